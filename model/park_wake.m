-- Park and wake-up protocol

const
  THREADS: 3;
  HALF_A: 2;
  CAPACITY: 4;
  MOST: 2;
  RINGS: 1;
  LIMIT: CAPACITY - MOST + 1;

  -- Variants, set by the make rules
  WAKE_DELAY: 1;
  OWN_BUSY_CLEAR: true;
  THRESHOLD_LIMIT: true;

type
  thread_t: 0..THREADS-1;
  ring_id_t: 0..RINGS-1;
  pick_t: 0..THREADS;
  choice_t: 0..HALF_A;
  half_t: 0..1;
  count_t: 0..CAPACITY;
  amount_t: 1..MOST;
  routes_t: 0..(RINGS+THREADS+7)*(THREADS+1);
  op_t: enum { OP_PUT, OP_GET, OP_GET_NOWAIT, OP_WRITE_THRESHOLD, OP_WRITE_CONFIG };
  status_t: enum { ST_OK, ST_FULL, ST_EMPTY, ST_PARKED, ST_ERROR };

  link_t: record
    valid: boolean;
    thread: thread_t;
  end;

  command_t: record
    valid: boolean;
    op: op_t;
    ring: ring_id_t;
    thread: thread_t;
    amount: amount_t;
    value: count_t;
    owner: boolean;
  end;

  result_t: record
    valid: boolean;
    op: op_t;
    thread: thread_t;
    status: status_t;
    owner: boolean;
    park: boolean;
    prev: link_t;
    wake: boolean;
    head: thread_t;
  end;

  event_t: record
    park: boolean;
    thread: thread_t;
    prev: link_t;
    wake: boolean;
    head: thread_t;
  end;

  write_t: record
    valid: boolean;
    thread: thread_t;
    link: link_t;
  end;

  walker_t: record
    reading: boolean;
    thread: thread_t;
    link: link_t;
  end;

  ring_t: record
    configured: boolean;
    count: count_t;
    threshold: count_t;
    waiter: link_t;
  end;

var
  -- partition
  rings: array [ring_id_t] of ring_t;
  result: result_t;

  -- top
  busy: array [thread_t] of boolean;
  arrival: event_t;
  delayed: link_t;
  park_write: write_t;
  entry: array [thread_t] of link_t;
  pending: array [thread_t] of boolean;
  walker: array [half_t] of walker_t;
  restore: boolean;
  tested: boolean;

  -- threads
  parked: array [thread_t] of boolean;

function half(t: thread_t): half_t;
begin
  return t < HALF_A ? 0 : 1;
end;

function no_link(): link_t;
var l: link_t;
begin
  l.valid := false;
  undefine l.thread;
  return l;
end;

-- Wake event as the walkers see it
function incoming(): link_t;
var l: link_t;
begin
  if WAKE_DELAY = 0 then
    l.valid := arrival.wake;
    if arrival.wake then
      l.thread := arrival.head;
    else
      undefine l.thread;
    end;
    return l;
  end;
  return delayed;
end;

function is_candidate(h: half_t; x: thread_t): boolean;
var l: link_t;
begin
  if half(x) != h then
    return false;
  end;
  if pending[x] then
    return true;
  end;
  l := incoming();
  return l.valid & l.thread = x;
end;

-- Walker choice, free among the candidates of half A and lowest first in half B
function choice_ok(a: choice_t): boolean;
begin
  if walker[0].reading | !(exists x: thread_t do is_candidate(0, x) end) then
    return a = HALF_A;
  end;
  return a != HALF_A & is_candidate(0, a);
end;

function pick(h: half_t; a: choice_t): pick_t;
begin
  if walker[h].reading then
    return THREADS;
  end;
  if h = 0 then
    return a = HALF_A ? THREADS : a;
  end;
  for x: thread_t do
    if is_candidate(h, x) then
      return x;
    end;
  end;
  return THREADS;
end;

function limited(v: count_t): count_t;
begin
  if THRESHOLD_LIMIT & v > LIMIT then
    return LIMIT;
  end;
  return v;
end;

-- Deliver a wake-up to a thread
procedure wake_up(t: thread_t);
begin
  assert parked[t] "wake-up to a thread that is not parked";
  assert busy[t] "wake-up to a thread whose busy bit is clear";
  parked[t] := false;
  busy[t] := false;
end;

procedure set_pending(t: thread_t);
begin
  assert busy[t] "wake route to a thread whose busy bit is clear";
  assert !pending[t] "second wake route to one thread";
  pending[t] := true;
end;

-- Partition: one command, in order, as one step
function apply(c: command_t): result_t;
var
  r: result_t;
  ring: ring_t;
begin
  ring := rings[c.ring];
  r.valid := true;
  r.op := c.op;
  r.owner := c.owner;
  r.park := false;
  r.wake := false;
  undefine r.prev;
  undefine r.head;
  if c.op = OP_WRITE_THRESHOLD | c.op = OP_WRITE_CONFIG then
    undefine r.thread;
  else
    r.thread := c.thread;
  end;

  -- refused by the top, or ring not configured
  if (c.op = OP_GET | c.op = OP_GET_NOWAIT) & !c.owner then
    r.status := ST_ERROR;
    return r;
  end;
  if !ring.configured & c.op != OP_WRITE_THRESHOLD & c.op != OP_WRITE_CONFIG then
    r.status := ST_ERROR;
    return r;
  end;

  r.status := ST_OK;
  switch c.op
  case OP_PUT:
    if ring.count + c.amount > CAPACITY then
      r.status := ST_FULL;
    else
      ring.count := ring.count + c.amount;
      r.wake := ring.waiter.valid & ring.count >= ring.threshold;
    end;
  case OP_GET:
    if ring.count < c.amount then
      r.status := ST_PARKED;
      r.park := true;
      r.prev := ring.waiter;
      ring.waiter.valid := true;
      ring.waiter.thread := c.thread;
    else
      ring.count := ring.count - c.amount;
    end;
  case OP_GET_NOWAIT:
    if ring.count < c.amount then
      r.status := ST_EMPTY;
    else
      ring.count := ring.count - c.amount;
    end;
  case OP_WRITE_THRESHOLD:
    ring.threshold := ring.configured ? limited(c.value) : c.value;
    r.wake := ring.waiter.valid & ring.count >= ring.threshold;
  case OP_WRITE_CONFIG:
    ring.configured := true;
    ring.count := 0;
    ring.threshold := limited(ring.threshold);
    r.wake := ring.waiter.valid;
  end;

  if r.wake then
    r.head := ring.waiter.thread;
    ring.waiter := no_link();
  end;
  rings[c.ring] := ring;
  return r;
end;

-- One clock edge
procedure clock(input: command_t; choice: choice_t);
var
  was_busy: array [thread_t] of boolean;
  wake: link_t;
  p: pick_t;
  pick_a: pick_t;
  pick_b: pick_t;
  x: thread_t;
  w: walker_t;
  command: command_t;
begin
  pick_a := pick(0, choice);
  pick_b := pick(1, choice);
  was_busy := busy;
  wake := incoming();

  -- walkers
  for h: half_t do
    p := h = 0 ? pick_a : pick_b;
    w := walker[h];
    if w.reading then
      wake_up(w.thread);
      if w.link.valid then
        set_pending(w.link.thread);
      end;
      walker[h].reading := false;
      undefine walker[h].thread;
      undefine walker[h].link;
    elsif p != THREADS then
      x := p;
      pending[x] := false;
      if restore then
        wake_up(x);
      else
        assert !isundefined(entry[x].valid) "walker read a wait-list entry before its park write landed";
        walker[h].reading := true;
        walker[h].thread := x;
        walker[h].link := entry[x];
        undefine entry[x];
      end;
    end;
  end;

  -- set the pending bit of a head that no walker took
  if wake.valid then
    if !(half(wake.thread) = 0 & pick_a = wake.thread) & !(half(wake.thread) = 1 & pick_b = wake.thread) then
      set_pending(wake.thread);
    end;
  end;

  -- park write lands
  if park_write.valid then
    assert was_busy[park_write.thread] "park write for a thread whose busy bit is clear";
    entry[park_write.thread] := park_write.link;
  end;
  park_write.valid := arrival.park;
  if arrival.park then
    park_write.thread := arrival.thread;
    park_write.link := arrival.prev;
  else
    undefine park_write.thread;
    undefine park_write.link;
  end;

  -- wake delay stage
  if WAKE_DELAY = 1 then
    delayed.valid := arrival.wake;
    if arrival.wake then
      delayed.thread := arrival.head;
    else
      undefine delayed.thread;
    end;
  end;

  -- events and response reach the top
  arrival.park := result.valid & result.park;
  arrival.wake := result.valid & result.wake;
  undefine arrival.thread;
  undefine arrival.prev;
  undefine arrival.head;
  if arrival.park then
    assert was_busy[result.thread] "park event for a thread whose busy bit is clear";
    arrival.thread := result.thread;
    arrival.prev := result.prev;
  end;
  if arrival.wake then
    assert was_busy[result.head] "wake event for a thread whose busy bit is clear";
    arrival.head := result.head;
  end;
  if result.valid & result.op != OP_WRITE_THRESHOLD & result.op != OP_WRITE_CONFIG then
    x := result.thread;
    if result.owner then
      assert !parked[x] "get response to a parked thread";
    end;
    if result.status = ST_PARKED then
      parked[x] := true;
    elsif OWN_BUSY_CLEAR then
      if result.owner then
        busy[x] := false;
      end;
    else
      busy[x] := false;
    end;
  end;

  -- command accepted at the port and carried out by the partition
  command := input;
  if input.valid & (input.op = OP_GET | input.op = OP_GET_NOWAIT) then
    command.owner := !was_busy[input.thread];
    if command.owner then
      busy[input.thread] := true;
    end;
  end;
  if command.valid then
    result := apply(command);
  else
    undefine result;
    result.valid := false;
  end;

  -- restore ends with its last wake-up
  if restore & !(exists t: thread_t do pending[t] end) then
    restore := false;
  end;
end;

-- Commands
ruleset r: ring_id_t; t: thread_t; n: amount_t; a: choice_t do
  rule "put"
    !restore & choice_ok(a)
  ==>
  var c: command_t;
  begin
    c.valid := true;
    c.ring := r;
    c.op := OP_PUT;
    c.thread := t;
    c.amount := n;
    undefine c.value;
    c.owner := false;
    clock(c, a);
  end;
end;

ruleset r: ring_id_t; t: thread_t; n: amount_t; nowait: boolean; a: choice_t do
  rule "get"
    !restore & choice_ok(a)
  ==>
  var c: command_t;
  begin
    c.valid := true;
    c.ring := r;
    c.op := nowait ? OP_GET_NOWAIT : OP_GET;
    c.thread := t;
    c.amount := n;
    undefine c.value;
    c.owner := false;
    clock(c, a);
  end;
end;

ruleset r: ring_id_t; v: count_t; a: choice_t do
  rule "threshold write"
    !restore & choice_ok(a)
  ==>
  var c: command_t;
  begin
    c.valid := true;
    c.ring := r;
    c.op := OP_WRITE_THRESHOLD;
    undefine c.thread;
    undefine c.amount;
    c.value := v;
    c.owner := false;
    clock(c, a);
  end;
end;

ruleset r: ring_id_t; a: choice_t do
  rule "config write"
    !restore & choice_ok(a)
  ==>
  var c: command_t;
  begin
    c.valid := true;
    c.ring := r;
    c.op := OP_WRITE_CONFIG;
    undefine c.thread;
    undefine c.amount;
    undefine c.value;
    c.owner := false;
    clock(c, a);
  end;
end;

ruleset a: choice_t do
  rule "idle"
    choice_ok(a)
  ==>
  var c: command_t;
  begin
    undefine c;
    c.valid := false;
    clock(c, a);
  end;
end;

-- Memory BIST and restore, once the pipelines, event paths and walkers are empty
-- Run it only once, because a restore wakes every thread and would hide a lost
-- wake-up from the liveness check.
rule "bist"
  !tested & !restore & !result.valid & !arrival.park & !arrival.wake
  & !delayed.valid & !park_write.valid
  & (forall h: half_t do !walker[h].reading end)
  & (forall t: thread_t do !pending[t] end)
==>
begin
  for r: ring_id_t do
    rings[r].configured := false;
    rings[r].count := 0;
    rings[r].threshold := 0;
    rings[r].waiter := no_link();
  end;
  for t: thread_t do
    undefine entry[t];
    pending[t] := busy[t];
  end;
  restore := exists t: thread_t do busy[t] end;
  tested := true;
end;

startstate
begin
  for r: ring_id_t do
    rings[r].configured := true;
    rings[r].count := 0;
    rings[r].threshold := 1;
    rings[r].waiter := no_link();
  end;
  undefine result;
  result.valid := false;
  undefine arrival;
  arrival.park := false;
  arrival.wake := false;
  delayed := no_link();
  undefine park_write;
  park_write.valid := false;
  for t: thread_t do
    busy[t] := false;
    undefine entry[t];
    pending[t] := false;
    parked[t] := false;
  end;
  for h: half_t do
    undefine walker[h];
    walker[h].reading := false;
  end;
  restore := false;
  tested := false;
end;

-- Where a thread's link is while its park is on the way to the wait list
function link_of(t: thread_t): link_t;
begin
  if park_write.valid & park_write.thread = t then
    return park_write.link;
  end;
  if arrival.park & arrival.thread = t then
    return arrival.prev;
  end;
  if result.valid & result.park & result.thread = t then
    return result.prev;
  end;
  if isundefined(entry[t].valid) then
    return no_link();
  end;
  return entry[t];
end;

-- Times that thread t appears on the chain that starts at s
function visits(s: thread_t; t: thread_t): routes_t;
var
  n: routes_t;
  x: thread_t;
  l: link_t;
begin
  n := 0;
  x := s;
  for i: 0..THREADS do
    if x = t then
      n := n + 1;
    end;
    l := link_of(x);
    if !l.valid then
      return n;
    end;
    x := l.thread;
  end;
  return n;
end;

function routes(t: thread_t): routes_t;
var
  n: routes_t;
  l: link_t;
begin
  n := 0;
  for r: ring_id_t do
    if rings[r].waiter.valid then
      n := n + visits(rings[r].waiter.thread, t);
    end;
  end;
  for x: thread_t do
    if pending[x] then
      n := n + visits(x, t);
    end;
  end;
  if result.valid & result.wake then
    n := n + visits(result.head, t);
  end;
  if arrival.wake then
    n := n + visits(arrival.head, t);
  end;
  if delayed.valid then
    n := n + visits(delayed.thread, t);
  end;
  for h: half_t do
    if walker[h].reading then
      if walker[h].thread = t then
        n := n + 1;
      end;
      l := walker[h].link;
      if l.valid then
        n := n + visits(l.thread, t);
      end;
    end;
  end;
  return n;
end;

function waiting(t: thread_t): boolean;
begin
  return parked[t] | (result.valid & result.status = ST_PARKED & result.thread = t);
end;

function get_in_flight(t: thread_t): boolean;
begin
  return result.valid & (result.op = OP_GET | result.op = OP_GET_NOWAIT)
         & result.owner & result.thread = t & result.status != ST_PARKED;
end;

invariant "a thread never has two gets in flight"
  forall t: thread_t do
    !(get_in_flight(t) & waiting(t))
  end;

invariant "every parked thread has exactly one wake route"
  forall t: thread_t do
    routes(t) = (waiting(t) ? 1 : 0)
  end;

invariant "a count below the threshold leaves room for the largest put"
  forall r: ring_id_t do
    rings[r].configured & rings[r].count < rings[r].threshold -> rings[r].count + MOST <= CAPACITY
  end;

liveness "every parked thread is woken"
  forall t: thread_t do
    !parked[t]
  end;
