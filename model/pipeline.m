-- Descriptor pipeline of the partition

const
  RINGS: 2;
  THREADS: 2;
  BLOCK: 2;
  BLOCKS: 2;
  CAPACITY: BLOCK * BLOCKS;
  MOST: 2;

  -- Variant, set by the make rules
  SCOREBOARD: 2;

type
  ring_id_t: 0..RINGS-1;
  thread_t: scalarset(THREADS);
  size_t: 0..BLOCKS;
  position_t: 0..CAPACITY-1;
  count_t: 0..CAPACITY;
  amount_t: 1..MOST;
  op_t: enum { OP_PUT, OP_GET, OP_GET_NOWAIT, OP_WRITE_THRESHOLD, OP_WRITE_CONFIG, OP_READ };
  source_t: enum { FROM_FILE, FROM_PREVIOUS, FROM_BEFORE };

  descriptor_t: record
    size: size_t;
    threshold: count_t;
    head: position_t;
    count: count_t;
    waiter_valid: boolean;
    waiter: thread_t;
  end;

  command_t: record
    valid: boolean;
    op: op_t;
    ring: ring_id_t;
    thread: thread_t;
    amount: amount_t;
    value: count_t;
  end;

  step_t: record
    word: descriptor_t;
    write: boolean;
  end;

  update_t: record
    command: command_t;
    source: source_t;
    word: descriptor_t;
  end;

  written_t: record
    valid: boolean;
    ring: ring_id_t;
    word: descriptor_t;
    write: boolean;
  end;

var
  p_rd: command_t;
  p_upd: update_t;
  p_adr: written_t;
  before: written_t;
  file: array [ring_id_t] of descriptor_t;
  reference: array [ring_id_t] of descriptor_t;

-- Threshold limit of a ring, 8 x size - 7 scaled to the model's block
function limited(value: count_t; size: size_t): count_t;
begin
  if size != 0 & value > size * BLOCK - (MOST - 1) then
    return size * BLOCK - (MOST - 1);
  end;
  return value;
end;

-- One command on one descriptor word, with the write enable
-- Full puts, empty nowait gets and reads leave the word and do not write it.
function apply(d: descriptor_t; c: command_t): step_t;
var
  s: step_t;
  reached: boolean;
begin
  s.word := d;
  s.write := false;
  reached := false;

  switch c.op
  case OP_PUT:
    if d.count + c.amount <= d.size * BLOCK then
      s.word.count := d.count + c.amount;
      reached := s.word.count >= d.threshold;
      s.write := true;
    end;
  case OP_GET, OP_GET_NOWAIT:
    if d.count < c.amount then
      if c.op = OP_GET then
        s.word.waiter_valid := true;
        s.word.waiter := c.thread;
        s.write := true;
      end;
    else
      s.word.head := (d.head + c.amount) % (d.size * BLOCK);
      s.word.count := d.count - c.amount;
      s.write := true;
    end;
  case OP_WRITE_THRESHOLD:
    s.word.threshold := limited(c.value, d.size);
    reached := d.count >= s.word.threshold;
    s.write := true;
  case OP_WRITE_CONFIG:
    s.word.size := c.value;
    s.word.threshold := limited(d.threshold, c.value);
    s.word.head := 0;
    s.word.count := 0;
    reached := true;
    s.write := true;
  end;

  -- wake the ring's waiters
  if reached & d.waiter_valid then
    s.word.waiter_valid := false;
    undefine s.word.waiter;
  end;
  return s;
end;

function same_word(a: descriptor_t; b: descriptor_t): boolean;
begin
  if a.size != b.size | a.threshold != b.threshold | a.head != b.head | a.count != b.count then
    return false;
  end;
  if a.waiter_valid != b.waiter_valid then
    return false;
  end;
  return !a.waiter_valid | a.waiter = b.waiter;
end;

-- One clock edge, with the command that P_in holds
-- P_in reads no table, so the model keeps no register for it.
procedure clock(p_in: command_t);
var
  word: descriptor_t;
  done: step_t;
  read: descriptor_t;
  source: source_t;
begin
  -- P_upd: forward select, check and update
  -- The response, the park and wake events and the new word all follow from the
  -- selected word, so that word is checked against the reference descriptor.
  if p_upd.command.valid then
    switch p_upd.source
    case FROM_FILE:
      word := p_upd.word;
    case FROM_PREVIOUS:
      word := p_adr.word;
    case FROM_BEFORE:
      word := before.word;
    end;
    assert same_word(word, reference[p_upd.command.ring]) "P_upd works on a stale descriptor";
    done := apply(word, p_upd.command);
    reference[p_upd.command.ring] := done.word;
  end;

  -- P_rd: register file read and scoreboard compare
  -- The read returns the old word when P_adr writes the same word on this edge.
  undefine read;
  source := FROM_FILE;
  if p_rd.valid then
    read := file[p_rd.ring];
    if p_upd.command.valid & p_upd.command.ring = p_rd.ring then
      source := FROM_PREVIOUS;
    elsif SCOREBOARD = 2 & p_adr.valid & p_adr.ring = p_rd.ring then
      source := FROM_BEFORE;
    end;
  end;

  -- P_adr: descriptor write-back
  if p_adr.valid & p_adr.write then
    file[p_adr.ring] := p_adr.word;
  end;

  -- advance the stages and keep only the words that a later stage reads
  if p_rd.valid & source = FROM_BEFORE then
    before := p_adr;
  else
    undefine before;
    before.valid := false;
  end;

  undefine p_adr;
  p_adr.valid := p_upd.command.valid;
  if p_upd.command.valid then
    p_adr.ring := p_upd.command.ring;
    p_adr.word := done.word;
    p_adr.write := done.write;
  end;

  undefine p_upd;
  p_upd.command := p_rd;
  if p_rd.valid then
    p_upd.source := source;
    if source = FROM_FILE then
      p_upd.word := read;
    end;
  end;

  p_rd := p_in;
end;

-- Commands
-- Ring 0 takes every command. Ring 1 has one block and takes 1-entry puts and
-- nowait gets only, which change its word and make the scoreboard compare miss.
ruleset r: ring_id_t; n: amount_t do
  rule "put"
    r = 0 | n = 1
  ==>
  var c: command_t;
  begin
    undefine c;
    c.valid := true;
    c.op := OP_PUT;
    c.ring := r;
    c.amount := n;
    clock(c);
  end;

  rule "get nowait"
    r = 0 | n = 1
  ==>
  var c: command_t;
  begin
    undefine c;
    c.valid := true;
    c.op := OP_GET_NOWAIT;
    c.ring := r;
    c.amount := n;
    clock(c);
  end;
end;

ruleset r: ring_id_t; t: thread_t; n: amount_t do
  rule "get"
    r = 0
  ==>
  var c: command_t;
  begin
    undefine c;
    c.valid := true;
    c.op := OP_GET;
    c.ring := r;
    c.thread := t;
    c.amount := n;
    clock(c);
  end;
end;

-- Write 0 and a value above the limit
ruleset r: ring_id_t; v: count_t do
  rule "threshold write"
    r = 0 & (v = 0 | v = CAPACITY)
  ==>
  var c: command_t;
  begin
    undefine c;
    c.valid := true;
    c.op := OP_WRITE_THRESHOLD;
    c.ring := r;
    c.value := v;
    clock(c);
  end;
end;

ruleset r: ring_id_t do
  rule "config write"
    r = 0
  ==>
  var c: command_t;
  begin
    undefine c;
    c.valid := true;
    c.op := OP_WRITE_CONFIG;
    c.ring := r;
    c.value := BLOCKS;
    clock(c);
  end;
end;

ruleset r: ring_id_t do
  rule "read"
    r = 0
  ==>
  var c: command_t;
  begin
    undefine c;
    c.valid := true;
    c.op := OP_READ;
    c.ring := r;
    clock(c);
  end;
end;

rule "idle"
var c: command_t;
begin
  undefine c;
  c.valid := false;
  clock(c);
end;

startstate
begin
  undefine p_rd;
  p_rd.valid := false;
  undefine p_upd;
  p_upd.command.valid := false;
  undefine p_adr;
  p_adr.valid := false;
  undefine before;
  before.valid := false;
  for r: ring_id_t do
    file[r].size := r = 0 ? BLOCKS : 1;
    file[r].threshold := 1;
    file[r].head := 0;
    file[r].count := 0;
    file[r].waiter_valid := false;
    undefine file[r].waiter;
    reference[r] := file[r];
  end;
end;

invariant "the register file holds the reference once the pipeline is empty"
  (!p_rd.valid & !p_upd.command.valid & !p_adr.valid)
  -> forall r: ring_id_t do same_word(file[r], reference[r]) end;
