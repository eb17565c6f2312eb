// Ring manager reference model

`timescale 1ns/1ps

package rm_ref;

  localparam int RINGS = 1024;
  localparam int PARTS = 4;
  localparam int THREADS = 256;
  localparam int PART_ENTRIES = 2048;
  localparam int WAKE_LIMIT = 600;

  // A wake-up may be seen before the response of the command that caused
  // it, because the model moves at response time. Allow it this many cycles.
  localparam int EARLY_WAKE_LIMIT = 64;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  localparam int OP_PUT = 0;
  localparam int OP_GET = 1;
  localparam int OP_GET_NOWAIT = 2;
  localparam int OP_RESERVED = 3;

  localparam int ST_OK = 0;
  localparam int ST_FULL = 1;
  localparam int ST_EMPTY = 2;
  localparam int ST_PARKED = 3;
  localparam int ST_ERROR = 4;

  localparam int REG_CONFIG = 0;
  localparam int REG_THRESHOLD = 4;
  localparam int REG_STATE = 8;
  localparam int REG_WAITER = 12;
  localparam bit [15:0] BLOCK_ID_ADDR = 16'h4000;
  localparam bit [15:0] BLOCK_ID_TAG = 16'h524D;
  localparam bit [7:0] BLOCK_REVISION = 8'h01;

  // RxBD flag bits as section 2.1 of "MPC8544E eTSEC driver development: RxBD
  // descriptors and MII/GMII/RGMII interface configuration" numbers them, bit 0
  // being the MSB of the 16-bit field
  localparam bit [15:0] RXBD_E = 16'h8000;
  localparam bit [15:0] RXBD_RO1 = 16'h4000;
  localparam bit [15:0] RXBD_W = 16'h2000;
  localparam bit [15:0] RXBD_I = 16'h1000;
  localparam bit [15:0] RXBD_L = 16'h0800;
  localparam bit [15:0] RXBD_F = 16'h0400;
  localparam bit [15:0] RXBD_BC = 16'h0080;
  localparam bit [15:0] RXBD_MC = 16'h0040;
  localparam bit [15:0] RXBD_CR = 16'h0004;
  localparam bit [15:0] RXBD_OV = 16'h0002;

  function automatic string op_name(int op);
    case (op)
      OP_PUT: return "PUT";
      OP_GET: return "GET";
      OP_GET_NOWAIT: return "GET_NOWAIT";
      default: return "RESERVED";
    endcase
  endfunction

  function automatic string status_name(int status);
    case (status)
      ST_OK: return "OK";
      ST_FULL: return "FULL";
      ST_EMPTY: return "EMPTY";
      ST_PARKED: return "PARKED";
      ST_ERROR: return "ERROR";
      default: return $sformatf("code%0d", status);
    endcase
  endfunction

  // Build a receive buffer descriptor from a serial number. Every serial
  // gives a different buffer pointer, so a misrouted lane always shows.
  function automatic bit [63:0] rxbd(int unsigned serial);
    bit [15:0] flags;
    bit [15:0] length;
    bit [31:0] pointer;
    flags = 16'h0000;
    if (serial[0]) flags |= RXBD_E;
    if (serial[3:0] == 4'hf) flags |= RXBD_W;
    if (serial[1:0] == 2'b11) flags |= RXBD_I;
    if (!serial[0]) begin
      if (serial[2:1] != 2'b01) flags |= RXBD_L;
      if (serial[2:1] != 2'b10) flags |= RXBD_F;
      if (serial[5:3] == 3'd5) flags |= RXBD_BC;
      if (serial[5:3] == 3'd6) flags |= RXBD_MC;
      if (serial[8:6] == 3'd7) flags |= RXBD_CR;
      if (serial[8:6] == 3'd3) flags |= RXBD_OV;
    end
    if (serial[4]) flags |= RXBD_RO1;
    length = (flags & RXBD_L) != 0 ? 16'(64 + (serial * 37) % 1455) : 16'd1536;
    pointer = 32'h0800_0000 + {serial[25:0], 6'b0};
    return {flags, length, pointer};
  endfunction

  // Deterministic generator, independent of the simulator's seeding
  class rm_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ seed;
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int n);
      bit [63:0] value;
      if (n <= 1) return 0;
      value = next();
      return int'(value[62:0] % n);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Command as transferred at a port
  class rm_command;
    int           port;
    int           ring;
    int           op;
    int           count;
    int           thread;
    logic [511:0] data;
    bit           top_error;
    int           waited;
    longint       xfer;
    longint       id;

    function string text();
      return $sformatf("#%0d port %s ring %0d %s count %0d thread 0x%02h", id,
                       port == 0 ? "A" : "B", ring, op_name(op), count, thread);
    endfunction
  endclass

  // Architectural state seen at the ports
  class rm_state;
    bit [7:0]   base [RINGS];
    bit [8:0]   size [RINGS];
    bit [11:0]  threshold [RINGS];
    bit [10:0]  head [RINGS];
    bit [11:0]  count [RINGS];
    bit [7:0]   waiter [RINGS];
    bit [255:0] waiting [RINGS];
    bit [63:0]  entry [PARTS * PART_ENTRIES];
    int         due [THREADS];
    longint     deadline [THREADS];
    longint     early [THREADS];
    int         due_total;
    int         early_total;
    bit         reg_done;
    bit [31:0]  reg_value;
    string      fault;

    function new();
      foreach (entry[i]) entry[i] = '0;
      clear_rings();
      foreach (due[t]) begin
        due[t] = 0;
        deadline[t] = NEVER;
        early[t] = -1;
      end
      due_total = 0;
      early_total = 0;
      reg_done = 0;
      reg_value = '0;
      fault = "";
    endfunction

    function void clear_rings();
      foreach (base[r]) begin
        base[r] = '0;
        size[r] = '0;
        threshold[r] = '0;
        head[r] = '0;
        count[r] = '0;
        waiter[r] = '0;
        waiting[r] = '0;
      end
    endfunction

    function rm_state copy();
      rm_state c = new();
      foreach (base[r]) begin
        c.base[r] = base[r];
        c.size[r] = size[r];
        c.threshold[r] = threshold[r];
        c.head[r] = head[r];
        c.count[r] = count[r];
        c.waiter[r] = waiter[r];
        c.waiting[r] = waiting[r];
      end
      foreach (entry[i]) c.entry[i] = entry[i];
      foreach (due[t]) begin
        c.due[t] = due[t];
        c.deadline[t] = deadline[t];
        c.early[t] = early[t];
      end
      c.due_total = due_total;
      c.early_total = early_total;
      c.reg_done = reg_done;
      c.reg_value = reg_value;
      c.fault = fault;
      return c;
    endfunction

    // Deadlines are left out, so that orders differing only in time merge
    function bit same(rm_state o);
      if (due_total != o.due_total || early_total != o.early_total) return 0;
      if (reg_done != o.reg_done || reg_value != o.reg_value) return 0;
      foreach (base[r]) begin
        if (base[r] != o.base[r] || size[r] != o.size[r] || threshold[r] != o.threshold[r]) return 0;
        if (head[r] != o.head[r] || count[r] != o.count[r] || waiter[r] != o.waiter[r]) return 0;
        if (waiting[r] != o.waiting[r]) return 0;
      end
      foreach (due[t]) begin
        if (due[t] != o.due[t] || (early[t] >= 0) != (o.early[t] >= 0)) return 0;
      end
      foreach (entry[i]) begin
        if (entry[i] != o.entry[i]) return 0;
      end
      return 1;
    endfunction

    function int limit(int blocks, int value);
      if (blocks != 0 && value > 8 * blocks - 7) return 8 * blocks - 7;
      return value;
    endfunction

    function int slot(int ring, int position);
      int block;
      block = (int'(base[ring]) + position / 8) % 256;
      return (ring % PARTS) * PART_ENTRIES + block * 8 + position % 8;
    endfunction

    // Blocks of two configured rings of one partition meet
    function bit overlap(int ring_a, int ring_b);
      if (ring_a == ring_b) return 1;
      if (ring_a % PARTS != ring_b % PARTS) return 0;
      if (size[ring_a] == 0 || size[ring_b] == 0) return 0;
      for (int i = 0; i < size[ring_a]; i++) begin
        int block_a;
        block_a = (int'(base[ring_a]) + i) % 256;
        if ((block_a - int'(base[ring_b]) + 256) % 256 < size[ring_b]) return 1;
      end
      return 0;
    endfunction

    function void wake(int ring, longint limit_cycle);
      for (int t = 0; t < THREADS; t++) begin
        if (waiting[ring][t]) begin
          due[t]++;
          due_total++;
          if (limit_cycle < deadline[t] || due[t] == 1) deadline[t] = limit_cycle;
        end
      end
      waiting[ring] = '0;
    endfunction

    function void command(rm_command c, output int status, output logic [511:0] data);
      int r;
      int n;
      int capacity;
      r = c.ring;
      n = c.count;
      data = '0;
      if (c.top_error || n == 0 || n > 8 || c.op == OP_RESERVED || size[r] == 0) begin
        status = ST_ERROR;
        return;
      end
      capacity = 8 * size[r];

      // Store at the tail
      if (c.op == OP_PUT) begin
        if (capacity - int'(count[r]) < n) begin
          status = ST_FULL;
          return;
        end
        for (int i = 0; i < n; i++) begin
          entry[slot(r, (int'(head[r]) + int'(count[r]) + i) % capacity)] = c.data[64 * i +: 64];
        end
        count[r] += 12'(n);
        status = ST_OK;
        if (waiting[r] != 0 && count[r] >= threshold[r]) wake(r, c.xfer + WAKE_LIMIT);
        return;
      end

      // Take from the head, or park
      if (int'(count[r]) < n) begin
        if (c.op == OP_GET) begin
          status = ST_PARKED;
          waiting[r][c.thread] = 1'b1;
          waiter[r] = 8'(c.thread);
        end else begin
          status = ST_EMPTY;
        end
        return;
      end
      for (int i = 0; i < n; i++) begin
        data[64 * i +: 64] = entry[slot(r, (int'(head[r]) + i) % capacity)];
      end
      head[r] = 11'((int'(head[r]) + n) % capacity);
      count[r] -= 12'(n);
      status = ST_OK;
    endfunction

    function bit [31:0] register(bit write, bit [15:0] address, bit [31:0] wdata, int lanes,
                                 longint limit_cycle);
      bit [15:0] a;
      int r;
      a = {address[15:2], 2'b00};
      if (a[15:14] == 2'b00) begin
        r = int'(a[13:4]);
        case (int'(a[3:0]))
          REG_CONFIG: begin
            if (!write) return {7'b0, size[r], 8'b0, base[r]};
            base[r] = wdata[7:0];
            size[r] = (wdata[24:16] > 9'd256) ? 9'd256 : wdata[24:16];
            head[r] = '0;
            count[r] = '0;
            if (waiting[r] != 0) wake(r, limit_cycle);
            threshold[r] = 12'(limit(size[r], threshold[r]));
          end
          REG_THRESHOLD: begin
            if (!write) return {20'b0, threshold[r]};
            threshold[r] = 12'(limit(size[r], wdata[11:0]));
            if (waiting[r] != 0 && count[r] >= threshold[r]) wake(r, limit_cycle);
          end
          REG_STATE: begin
            if (!write) return {4'b0, count[r], 5'b0, head[r]};
          end
          default: begin
            if (!write) return {waiting[r] != 0, 23'b0, waiter[r]};
          end
        endcase
        return '0;
      end
      if (a == BLOCK_ID_ADDR && !write) return {BLOCK_ID_TAG, 8'(lanes), BLOCK_REVISION};
      return '0;
    endfunction

    // Ring of a register address, or -1
    function int register_ring(bit [15:0] address);
      if (address[15:14] != 2'b00) return -1;
      return int'(address[13:4]);
    endfunction

    function void reset();
      clear_rings();
      foreach (due[t]) begin
        due[t] = 0;
        deadline[t] = NEVER;
        early[t] = -1;
      end
      due_total = 0;
      early_total = 0;
    endfunction

    // Every parked thread is owed one wake-up, and every ring is cleared
    function void restore();
      for (int r = 0; r < RINGS; r++) begin
        if (waiting[r] != 0) wake(r, NEVER);
      end
      foreach (due[t]) deadline[t] = NEVER;
      clear_rings();
    endfunction

    function bit parked(int thread);
      for (int r = 0; r < RINGS; r++) begin
        if (waiting[r][thread]) return 1;
      end
      return 0;
    endfunction
  endclass

  // Response seen at a port, with its command
  class rm_response;
    rm_command    command;
    int           status;
    logic [511:0] data;
    longint       cycle;
  endclass

  // Set of states that the ports allow so far. Commands are applied in the
  // order of their responses, which is the order in which their partition took
  // them, because nothing waits after the issue slot. Where the order of two
  // requests at one partition is still free, each order is kept until a
  // response, a read or a wake-up rules it out.
  class rm_scoreboard;
    rm_state   states[$];
    int        lanes;
    int        latency;
    int        errors;
    int        error_limit;
    int        max_states;
    int        forks;
    bit        reset_phase;

    bit        reg_pending;
    bit        reg_optional;
    bit        reg_write;
    bit [15:0] reg_address;
    bit [31:0] reg_wdata;
    bit [31:0] reg_seen;
    bit        reg_seen_valid;
    longint    reg_start_cycle;
    longint    reg_end_cycle;

    function new();
      rm_state s = new();
      states.push_back(s);
      lanes = 8;
      latency = 9;
      errors = 0;
      error_limit = 20;
      max_states = 64;
      forks = 0;
      reset_phase = 0;
      reg_pending = 0;
      reg_optional = 0;
    endfunction

    function void error(string text);
      errors++;
      if (errors <= error_limit) $display("ERROR: %s", text);
    endfunction

    function rm_state primary();
      return states[0];
    endfunction

    function void set_lanes(int value);
      lanes = value;
      latency = (value < 8) ? 10 : 9;
    endfunction

    // Register access through the register port
    function void reg_start(bit write, bit [15:0] address, bit [31:0] wdata, longint cycle,
                            bit apply_now);
      if (reg_pending) reg_close(cycle);
      reg_pending = 1;
      reg_optional = 0;
      reg_write = write;
      reg_address = address;
      reg_wdata = wdata;
      reg_seen_valid = 0;
      reg_start_cycle = cycle;
      reg_end_cycle = -1;
      foreach (states[i]) states[i].reg_done = 0;
      if (apply_now) begin
        foreach (states[i]) apply_register(states[i], cycle + WAKE_LIMIT + 200);
      end
    endfunction

    function void apply_register(rm_state s, longint limit_cycle);
      s.reg_value = s.register(reg_write, reg_address, reg_wdata, lanes, limit_cycle);
      s.reg_done = 1;
    endfunction

    // Acknowledge seen, with its read data
    function void reg_finish(bit [31:0] rdata, longint cycle);
      rm_state kept[$];
      if (!reg_pending) begin
        error("register acknowledge without a pending access");
        return;
      end
      reg_seen = rdata;
      reg_seen_valid = 1;
      reg_end_cycle = cycle;
      foreach (states[i]) begin
        if (!states[i].reg_done || reg_write || states[i].reg_value == rdata) kept.push_back(states[i]);
      end
      if (kept.size() == 0) begin
        error($sformatf("register read 0x%04h gave 0x%08h, expected 0x%08h", reg_address, rdata,
                        states[0].reg_value));
        states[0].reg_value = rdata;
        kept.push_back(states[0]);
      end
      states = kept;
    endfunction

    // Access cut off by the register reset: it happened entirely or not at all
    function void reg_abort(longint cycle);
      if (!reg_pending) return;
      reg_optional = 1;
      reg_end_cycle = cycle;
    endfunction

    function void reg_close(longint cycle);
      rm_state more[$];
      rm_state kept[$];
      if (!reg_pending) return;
      foreach (states[i]) begin
        if (!states[i].reg_done) begin
          if (reg_optional) begin
            rm_state other = states[i].copy();
            apply_register(other, cycle + WAKE_LIMIT);
            more.push_back(other);
            forks++;
          end else begin
            apply_register(states[i], cycle + WAKE_LIMIT);
          end
        end
      end
      foreach (more[i]) states.push_back(more[i]);
      if (!reg_optional && !reg_write && reg_seen_valid) begin
        foreach (states[i]) begin
          if (states[i].reg_value == reg_seen) kept.push_back(states[i]);
        end
        if (kept.size() == 0) begin
          error($sformatf("register read 0x%04h gave 0x%08h, expected 0x%08h", reg_address, reg_seen,
                          states[0].reg_value));
          kept.push_back(states[0]);
        end
        states = kept;
      end
      foreach (states[i]) states[i].reg_done = 0;
      reg_pending = 0;
      reg_optional = 0;
      merge();
    endfunction

    // Close the access once no command that could come before it is left
    function void reg_tick(longint cycle);
      if (reg_pending && !reg_optional && reg_end_cycle >= 0 && cycle - (latency - 2) > reg_end_cycle + 1)
        reg_close(cycle);
    endfunction

    function bit reg_may_precede(rm_state s, rm_command c, longint cycle);
      longint arrival;
      int r;
      if (!reg_pending || reg_optional || s.reg_done) return 0;
      arrival = cycle - (latency - 2);
      if (arrival < reg_start_cycle - 1) return 0;
      r = s.register_ring(reg_address);
      return r == c.ring;
    endfunction

    function bit reg_must_precede(rm_state s, longint cycle);
      if (!reg_pending || reg_optional || s.reg_done || reg_end_cycle < 0) return 0;
      return cycle - (latency - 2) > reg_end_cycle + 1;
    endfunction

    // Responses seen in one cycle, at most one for each port
    function void respond(rm_response seen[$], longint cycle);
      rm_state next[$];
      rm_state fallback;
      string fallback_text;
      if (seen.size() == 0) return;
      fallback = null;
      foreach (states[h]) begin
        rm_state start = states[h];
        int orders;
        rm_state second;
        orders = 1;
        if (seen.size() == 2 && seen[0].command.ring % PARTS == seen[1].command.ring % PARTS &&
            start.overlap(seen[0].command.ring, seen[1].command.ring)) begin
          orders = 2;
          forks++;
        end
        second = (orders == 2) ? start.copy() : null;
        for (int o = 0; o < orders; o++) begin
          rm_state candidates[$];
          bit alive[$];
          candidates.push_back(o == 0 ? start : second);
          for (int k = 0; k < seen.size(); k++) begin
            rm_response r = seen[o == 0 ? k : seen.size() - 1 - k];
            int count_now = candidates.size();
            for (int j = 0; j < count_now; j++) begin
              if (reg_must_precede(candidates[j], cycle)) begin
                apply_register(candidates[j], cycle + WAKE_LIMIT);
              end else if (reg_may_precede(candidates[j], r.command, cycle)) begin
                rm_state other = candidates[j].copy();
                apply_register(other, cycle + WAKE_LIMIT);
                candidates.push_back(other);
                forks++;
              end
            end
            foreach (candidates[j]) begin
              int status;
              logic [511:0] data;
              if (candidates[j].fault != "") continue;
              candidates[j].command(r.command, status, data);
              if (status != r.status || data !== r.data) begin
                candidates[j].fault = mismatch_text(r, status, data);
              end else if (candidates[j].reg_done && reg_seen_valid && !reg_write &&
                           candidates[j].reg_value != reg_seen) begin
                candidates[j].fault = "register read does not fit";
              end
            end
          end
          foreach (candidates[j]) begin
            if (fallback == null) begin
              fallback = candidates[j];
              fallback_text = candidates[j].fault;
            end
            if (candidates[j].fault == "") next.push_back(candidates[j]);
          end
        end
      end
      if (next.size() == 0) begin
        error($sformatf("cycle %0d: %s", cycle, fallback_text));
        fallback.fault = "";
        next.push_back(fallback);
      end
      states = next;
      merge();
    endfunction

    function string mismatch_text(rm_response r, int status, logic [511:0] data);
      string text;
      text = $sformatf("%s: status %s, expected %s", r.command.text(), status_name(r.status),
                       status_name(status));
      for (int i = 0; i < 8; i++) begin
        if (r.data[64 * i +: 64] !== data[64 * i +: 64])
          text = {text, $sformatf("; lane %0d 0x%016h, expected 0x%016h", i, r.data[64 * i +: 64],
                                  data[64 * i +: 64])};
      end
      return text;
    endfunction

    function void merge();
      rm_state kept[$];
      foreach (states[i]) begin
        bit found;
        found = 0;
        foreach (kept[j]) begin
          if (!found && kept[j].same(states[i])) begin
            found = 1;
            for (int t = 0; t < THREADS; t++) begin
              if (states[i].deadline[t] > kept[j].deadline[t]) kept[j].deadline[t] = states[i].deadline[t];
            end
          end
        end
        if (!found) kept.push_back(states[i]);
      end
      if (kept.size() > max_states) begin
        error($sformatf("%0d orders still open; the stimulus must resolve them", kept.size()));
        while (kept.size() > max_states) kept.pop_back();
      end
      states = kept;
    endfunction

    // Wake-up seen at a port. A register write still in flight may be its
    // cause, so a state in which that write has already happened is kept too.
    function void wake_seen(int thread, longint cycle);
      rm_state more[$];
      foreach (states[h]) begin
        rm_state s = states[h];
        if (s.due[thread] > 0) begin
          s.due[thread]--;
          s.due_total--;
        end else if (reset_phase && s.parked(thread)) begin
          for (int r = 0; r < RINGS; r++) s.waiting[r][thread] = 1'b0;
        end else begin
          if (reg_pending && reg_write && !s.reg_done) begin
            rm_state other = s.copy();
            apply_register(other, cycle + WAKE_LIMIT);
            if (other.due[thread] > 0) begin
              other.due[thread]--;
              other.due_total--;
              more.push_back(other);
              forks++;
            end
          end
          if (s.early[thread] >= 0) begin
            s.fault = $sformatf("second wake-up of thread 0x%02h", thread);
          end else begin
            s.early[thread] = cycle;
            s.early_total++;
          end
        end
      end
      foreach (more[i]) states.push_back(more[i]);
      settle(cycle);
    endfunction

    // Match early wake-ups and check deadlines
    function void settle(longint cycle);
      rm_state kept[$];
      foreach (states[h]) begin
        rm_state s = states[h];
        if (s.early_total > 0) begin
          for (int t = 0; t < THREADS; t++) begin
            if (s.early[t] >= 0 && s.due[t] > 0) begin
              s.early[t] = -1;
              s.early_total--;
              s.due[t]--;
              s.due_total--;
            end else if (s.early[t] >= 0 && cycle - s.early[t] > EARLY_WAKE_LIMIT && s.fault == "") begin
              s.fault = $sformatf("wake-up of thread 0x%02h in cycle %0d has no cause", t, s.early[t]);
            end
          end
        end
        if (s.due_total > 0 && !reset_phase) begin
          for (int t = 0; t < THREADS; t++) begin
            if (s.due[t] > 0 && s.deadline[t] < cycle && s.fault == "")
              s.fault = $sformatf("no wake-up of thread 0x%02h by cycle %0d", t, s.deadline[t]);
          end
        end
        if (s.fault == "") kept.push_back(s);
      end
      if (kept.size() == 0) begin
        rm_state s = states[0];
        error($sformatf("cycle %0d: %s", cycle, s.fault));
        for (int t = 0; t < THREADS; t++) begin
          if (s.early[t] >= 0 && cycle - s.early[t] > EARLY_WAKE_LIMIT) begin
            s.early[t] = -1;
            s.early_total--;
          end
          if (s.due[t] > 0 && s.deadline[t] < cycle) begin
            s.due_total -= s.due[t];
            s.due[t] = 0;
          end
        end
        s.fault = "";
        kept.push_back(s);
      end
      states = kept;
      if (states.size() > 1) merge();
    endfunction

    function int wakes_owed();
      return states[0].due_total;
    endfunction

    function void core_reset_start();
      reset_phase = 1;
    endfunction

    function void core_reset_end();
      rm_state s = states[0];
      s.reset();
      s.fault = "";
      states.delete();
      states.push_back(s);
      reset_phase = 0;
    endfunction

    function void bist_start();
      foreach (states[h]) states[h].restore();
      merge();
    endfunction

    function void bist_reopen(longint cycle);
      foreach (states[h]) begin
        rm_state s = states[h];
        for (int t = 0; t < THREADS; t++) begin
          if (s.due[t] > 0) s.deadline[t] = cycle + 4 * WAKE_LIMIT;
        end
      end
    endfunction
  endclass

endpackage
