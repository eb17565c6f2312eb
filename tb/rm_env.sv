// Testbench state shared by the steps

package rm_env_pkg;
  import rm_ref::*;

  localparam int TAP_RESET = 0;
  localparam int TAP_IDLE = 1;
  localparam int TAP_SELECT_DR = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR = 4;
  localparam int TAP_EXIT1_DR = 5;
  localparam int TAP_PAUSE_DR = 6;
  localparam int TAP_EXIT2_DR = 7;
  localparam int TAP_UPDATE_DR = 8;
  localparam int TAP_SELECT_IR = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR = 11;
  localparam int TAP_EXIT1_IR = 12;
  localparam int TAP_PAUSE_IR = 13;
  localparam int TAP_EXIT2_IR = 14;
  localparam int TAP_UPDATE_IR = 15;

  localparam int SLOT_HISTORY = 128;

  // Register access that may hold its ring's partition for one issue cycle
  class rm_reg_window;
    int     part;
    longint from;
    longint to;
    longint slot;
  endclass

  // Issue slots of the partitions, rebuilt from the response cycles. Cycles
  // are counted as transfer cycles, so a command that finds its slot free
  // issues in the cycle of its transfer and is answered one latency later.
  class rm_issue_slots;
    int           lanes;
    int           latency;
    longint       slot_cycle [4][SLOT_HISTORY];
    longint       slot_owner [4][SLOT_HISTORY];
    longint       port_end [2];
    rm_reg_window windows [$];
    int           waits;
    int           wait_max;

    function new();
      lanes = 8;
      latency = 9;
      foreach (slot_cycle[q, i]) begin
        slot_cycle[q][i] = -1;
        slot_owner[q][i] = 0;
      end
      port_end[0] = -1;
      port_end[1] = -1;
      waits = 0;
      wait_max = 0;
    endfunction

    function void set_lanes(int value, int cycles);
      lanes = value;
      latency = cycles;
    endfunction

    function int beats(rm_command c);
      return (lanes < 8 && c.count > lanes) ? 2 : 1;
    endfunction

    // Open the window of a register access, which ends at its acknowledge. It
    // starts a latency early because cycles here are transfer cycles.
    function void reg_open(bit [15:0] address, longint cycle);
      rm_reg_window w;
      rm_reg_window kept [$];
      reg_close(cycle);
      foreach (windows[i]) if (windows[i].to >= cycle - 4 * SLOT_HISTORY) kept.push_back(windows[i]);
      windows = kept;
      w = new();
      w.part = (address[15:14] == 2'b00) ? int'(address[13:4]) % 4 : -1;
      w.from = cycle - latency;
      w.to = NEVER;
      w.slot = -1;
      windows.push_back(w);
    endfunction

    function void reg_close(longint cycle);
      if (windows.size() > 0 && windows[$].to == NEVER) windows[$].to = cycle;
    endfunction

    // Take cycle t as held by a register access, at most one cycle for each access
    function bit reg_held(int part, longint t);
      rm_reg_window best;
      best = null;
      foreach (windows[i]) begin
        if (windows[i].part == part && windows[i].slot == t) return 1;
      end
      foreach (windows[i]) begin
        rm_reg_window w = windows[i];
        if (w.part == part && w.slot < 0 && w.from <= t && t <= w.to && (best == null || w.to < best.to)) best = w;
      end
      if (best == null) return 0;
      best.slot = t;
      return 1;
    endfunction

    // Place a command answered in cycle k and find a cause for every cycle it waited
    function string issue(rm_command c, longint k);
      longint start;
      int part;
      string text;
      part = c.ring % 4;
      start = k - latency;
      text = "";
      if (start < c.xfer) return $sformatf("response to %s after %0d cycles, expected %0d", c.text(), k - c.xfer, latency);

      // Take one cycle of the slot, two for a command of two beats
      for (int b = 0; b < beats(c); b++) begin
        int i = int'((start + b) % SLOT_HISTORY);
        if (slot_cycle[part][i] == start + b && text == "")
          text = $sformatf("response to %s after %0d cycles: the issue slot of partition %0d was already taken by #%0d",
                           c.text(), k - c.xfer, part, slot_owner[part][i]);
        slot_cycle[part][i] = start + b;
        slot_owner[part][i] = c.id;
      end

      // Wait behind the port's previous command, another command or a register access
      c.waited = 0;
      for (longint t = c.xfer; t < start && text == ""; t++) begin
        bit cause;
        cause = t <= port_end[c.port] || slot_cycle[part][t % SLOT_HISTORY] == t;
        if (!cause) cause = reg_held(part, t);
        if (cause) c.waited++;
        else text = $sformatf("response to %s after %0d cycles, expected %0d", c.text(), k - c.xfer, latency + c.waited);
      end
      port_end[c.port] = start + beats(c) - 1;
      if (c.waited > 0) begin
        waits++;
        if (c.waited > wait_max) wait_max = c.waited;
      end
      return text;
    endfunction
  endclass

  // Helpers that many steps call. They live in a class so that the simulator
  // compiles each of them once instead of copying it into every caller.
  class rm_env;
    rm_scoreboard sb;
    rm_issue_slots slots;
    rm_random     rnd;
    int unsigned  serial;
    longint       next_id;
    longint       cycle;
    bit           verbose;
    bit           complements;
    int           status_of [longint];
    bit           reg_busy;
    int           reg_wait;
    int           reg_last_wait;
    longint       reg_count;
    bit           reg_write;
    bit [15:0]    reg_address;
    bit [31:0]    reg_wdata;
    bit           reg_unchecked;
    int           tap_state;
    longint       update_ir_cycle;

    function new(int seed);
      sb = new();
      slots = new();
      rnd = new(longint'(seed) * 7919 + 17);
      serial = 1;
      next_id = 1;
      cycle = 0;
      verbose = 0;
      complements = 1;
      reg_busy = 0;
      reg_unchecked = 0;
      reg_wait = 0;
      reg_last_wait = 0;
      reg_count = 0;
      tap_state = TAP_RESET;
      update_ir_cycle = 0;
    endfunction

    function void fail(string text);
      sb.error($sformatf("cycle %0d: %s", cycle, text));
    endfunction

    function logic [511:0] junk();
      logic [511:0] value;
      for (int i = 0; i < 8; i++) value[64 * i +: 64] = rnd.next();
      return value;
    endfunction

    // Entries for lanes below the count, other lanes filled with noise. With
    // complements on, odd serials give the complement, so that every bit of
    // a lane takes both values. The two sets of pointers never meet.
    function logic [511:0] put_data(int count);
      logic [511:0] value;
      for (int i = 0; i < 8; i++) begin
        if (i < count || count > 8) begin
          value[64 * i +: 64] = (complements && serial[0]) ? ~rxbd(serial) : rxbd(serial);
          serial++;
        end else begin
          value[64 * i +: 64] = rnd.next();
        end
      end
      return value;
    endfunction

    function rm_command make(int port, int ring, int op, int count, int thread);
      rm_command c = new();
      c.port = port;
      c.ring = ring;
      c.op = op;
      c.count = count;
      c.thread = thread;
      c.data = (op == OP_PUT) ? put_data(count) : junk();
      c.top_error = 0;
      c.waited = 0;
      c.xfer = -1;
      c.id = next_id;
      next_id++;
      return c;
    endfunction

    function bit responded(rm_command c);
      return status_of.exists(c.id);
    endfunction

    function void missing_response(rm_command c);
      fail($sformatf("no response to %s", c.text()));
      status_of[c.id] = -1;
    endfunction

    function void check_status(rm_command c, int expected);
      if (expected >= 0 && status_of[c.id] != expected)
        fail($sformatf("%s answered %s, expected %s", c.text(), status_name(status_of[c.id]), status_name(expected)));
    endfunction

    // Register access bookkeeping; the steps drive the pins
    function void reg_request(bit write, bit [15:0] address, bit [31:0] wdata, bit apply_now);
      reg_write = write;
      reg_address = address;
      reg_wdata = wdata;
      reg_busy = 1;
      reg_wait = 0;
      slots.reg_open(address, cycle);
      if (!reg_unchecked) sb.reg_start(write, address, wdata, cycle + 1, apply_now);
    endfunction

    function bit reg_acknowledged(logic ack, int wait_limit);
      reg_wait++;
      return ack === 1'b1 || reg_wait >= wait_limit;
    endfunction

    function bit [31:0] reg_complete(logic ack, logic [31:0] rdata, int wait_limit);
      reg_last_wait = reg_wait;
      slots.reg_close(cycle);
      if (verbose || reg_wait > 64)
        $display("cycle %0d: register %0s 0x%04h 0x%08h acknowledged after %0d register cycles", cycle,
                 reg_write ? "write" : "read", reg_address, reg_write ? reg_wdata : rdata, reg_wait);
      if (ack !== 1'b1) begin
        fail($sformatf("no acknowledge of register 0x%04h within %0d cycles", reg_address, wait_limit));
        if (!reg_unchecked) sb.reg_abort(cycle + 1);
      end else begin
        if (reg_write && rdata !== 32'b0) fail($sformatf("reg_rdata 0x%08h after a write", rdata));
        if (!reg_unchecked) sb.reg_finish(rdata, cycle + 1);
      end
      reg_unchecked = 0;
      reg_wait = 0;
      return rdata;
    endfunction

    function bit reg_released(logic ack);
      reg_wait++;
      if (ack === 1'b1 && reg_wait < 64) return 0;
      if (ack === 1'b1) fail("reg_ack stays high after the request fell");
      reg_busy = 0;
      reg_count++;
      return 1;
    endfunction

    function void reg_check(bit [15:0] address, bit [31:0] value, bit [31:0] expected, string what);
      if (value != expected)
        fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    endfunction
    function int tap_next(int state, bit tms_value);
      case (state)
        TAP_RESET: return tms_value ? TAP_RESET : TAP_IDLE;
        TAP_IDLE: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_DR: return tms_value ? TAP_SELECT_IR : TAP_CAPTURE_DR;
        TAP_CAPTURE_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_SHIFT_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_EXIT1_DR: return tms_value ? TAP_UPDATE_DR : TAP_PAUSE_DR;
        TAP_PAUSE_DR: return tms_value ? TAP_EXIT2_DR : TAP_PAUSE_DR;
        TAP_EXIT2_DR: return tms_value ? TAP_UPDATE_DR : TAP_SHIFT_DR;
        TAP_UPDATE_DR: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_IR: return tms_value ? TAP_RESET : TAP_CAPTURE_IR;
        TAP_CAPTURE_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_SHIFT_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_EXIT1_IR: return tms_value ? TAP_UPDATE_IR : TAP_PAUSE_IR;
        TAP_PAUSE_IR: return tms_value ? TAP_EXIT2_IR : TAP_PAUSE_IR;
        TAP_EXIT2_IR: return tms_value ? TAP_UPDATE_IR : TAP_SHIFT_IR;
        default: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      endcase
    endfunction


    // One rising edge of tck: tdo is 0 outside the shift states
    function void tap_clocked(bit tms_value, logic tdo, logic trst_n);
      if (trst_n !== 1'b1) return;
      if (tdo !== 1'b0 && tdo !== 1'b1) fail("tdo is not driven");
      if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0) fail("tdo is not 0 outside the shift states");
      tap_state = tap_next(tap_state, tms_value);
      if (tap_state == TAP_UPDATE_IR) update_ir_cycle = cycle;
    endfunction

    function bit [15:0] ring_reg(int ring, int offset);
      return 16'(16 * ring + offset);
    endfunction

    function bit [31:0] config_value(int base, int blocks);
      return {7'b0, 9'(blocks), 8'b0, 8'(base)};
    endfunction
  endclass

endpackage
