// Ring manager testbench
`timescale 1ns/1ps

module olivine_rm_tb;
  import rm_ref::*;
  import rm_env_pkg::*;

  localparam int MODE_IDLE = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_WORKLOAD = 2;

  localparam bit [3:0] IR_IDCODE = 4'b0010;
  localparam bit [3:0] IR_SCAN = 4'b0100;
  localparam bit [3:0] IR_MBIST = 4'b1000;
  localparam bit [3:0] IR_BYPASS = 4'b1111;
  localparam bit [31:0] IDCODE_VALUE = 32'h1000_1001;

  localparam int DELAY_CLOSE = 0;
  localparam int DELAY_OPEN = 1;

  // Clocks: reg_clk and tck drift against clk on purpose
  real clk_period;
  bit  clk;
  bit  reg_clk;
  bit  tck;
  real tck_half = 10.055;
  real tck_stretch = 0.0;
  real tck_wait;

  initial begin
    clk_period = 1.25;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #3.71;
    forever #5.035 reg_clk = ~reg_clk;
  end

  // A stretch lengthens one half period of tck, which moves its later edges against clk
  initial begin
    tck = 1'b0;
    #7.29;
    forever begin
      tck_wait = tck_half + tck_stretch;
      tck_stretch = 0.0;
      #(tck_wait);
      tck = ~tck;
    end
  end

  // Device ports
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         drive_valid [2];
  logic [9:0]   drive_ring [2];
  logic [1:0]   drive_op [2];
  logic [3:0]   drive_count [2];
  logic [7:0]   drive_thread [2];
  logic [511:0] drive_data [2];
  wire          cmda_ready;
  wire          cmdb_ready;
  wire          rspa_valid;
  wire          rspb_valid;
  wire [7:0]    rspa_thread;
  wire [7:0]    rspb_thread;
  wire [2:0]    rspa_status;
  wire [2:0]    rspb_status;
  wire [511:0]  rspa_data;
  wire [511:0]  rspb_data;
  wire          wakea_valid;
  wire          wakeb_valid;
  wire [7:0]    wakea_thread;
  wire [7:0]    wakeb_thread;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          tdo;
  logic         scan_en = 1'b0;
  logic [13:0]  scan_in = '0;
  wire  [13:0]  scan_out;

  olivine_rm dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cmda_valid   (drive_valid[0]),
    .cmda_ready   (cmda_ready),
    .cmda_ring    (drive_ring[0]),
    .cmda_op      (drive_op[0]),
    .cmda_count   (drive_count[0]),
    .cmda_thread  (drive_thread[0]),
    .cmda_data    (drive_data[0]),
    .rspa_valid   (rspa_valid),
    .rspa_thread  (rspa_thread),
    .rspa_status  (rspa_status),
    .rspa_data    (rspa_data),
    .wakea_valid  (wakea_valid),
    .wakea_thread (wakea_thread),
    .cmdb_valid   (drive_valid[1]),
    .cmdb_ready   (cmdb_ready),
    .cmdb_ring    (drive_ring[1]),
    .cmdb_op      (drive_op[1]),
    .cmdb_count   (drive_count[1]),
    .cmdb_thread  (drive_thread[1]),
    .cmdb_data    (drive_data[1]),
    .rspb_valid   (rspb_valid),
    .rspb_thread  (rspb_thread),
    .rspb_status  (rspb_status),
    .rspb_data    (rspb_data),
    .wakeb_valid  (wakeb_valid),
    .wakeb_thread (wakeb_thread),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run state
  string        test_name;
  rm_env        env;
  int           seed;
  longint       cyc = 0;
  bit           armed;
  bit           reg_armed;
  int           lanes;
  int           latency;

  // Port state
  rm_command    offers [2][$];
  rm_command    held [2];
  rm_command    pending [2][$];
  int           mode [2];
  int           xfer_ring_now [2];
  int           latency_errors;
  longint       two_beat_xfer [2];

  // Thread state as the ports show it
  int           inflight [256];
  longint       inflight_xfer [256];
  longint       last_response [256];
  bit           parked [256];
  int           wakes_seen [256];
  longint       wake_cycle [256];
  int           status_count [8];

  // Rings used by the generators
  int           outstanding [1024];
  bit           locked [1024];
  int           ring_pool [$];
  int           dead_rings [$];
  int           ring_base [1024];
  int           ring_blocks [1024];
  int           put_share [1024];
  longint       share_until [1024];
  bit           part_allowed [2][4];
  int           load [2];
  int           thread_base [2];
  int           thread_count [2];
  int           busy_share;
  int           collide_share;
  bit           reflex_on;
  int           reflex_ring;
  int           reflex_count;
  longint       reflex_cycle [longint];
  int           ready_drops;

  // Workload
  int           work_ring [2];
  bit           work_put [2];
  int           work_thread [2];
  bit           window_on;
  longint       window_cycles;
  longint       window_entries;
  real          window_from_ns;
  real          window_to_ns;

  // Figures
  int           get_latency_max;
  int           get_latency_seen;
  int           bist_cycles;
  bit           bist_done_seen;
  bit [5:1]     fail_expected;

  // Core closing by reset or memory BIST
  bit           core_closed;
  int           reset_stage;
  longint       reset_fall_cycle;
  longint       reset_rise_cycle;
  int           bist_stage;
  int           bist_reopened;
  longint       bist_load_cycle;
  longint       bist_abort_cycle;
  longint       ready_rise_cycle;
  bit           restore_load;

  // Register port
  bit           reg_traffic_on;
  bit           reg_traffic_done;
  bit           reg_ack_before;
  bit           held_write_done;

  // Test access port
  bit [3:0]     ir_loaded;
  realtime      last_clk_rise;
  longint       update_fall_cycle;
  realtime      update_fall_time;
  real          update_fall_phase;
  longint       capture_cycle;
  realtime      capture_time;
  int           capture_parked;
  longint       reg_req_cycle;
  longint       reg_ack_cycle;

  // Status runs and port delays after an Update-IR, delays indexed by DELAY_CLOSE and DELAY_OPEN
  rm_command    ring_puts [8];
  int           parked_at_done;
  bit           port_delays_on;
  bit           port_delay_lines;
  int           delay_watch;
  int           port_edges [2];
  real          port_ns [2];
  int           delay_edges_min [2];
  int           delay_edges_max [2];
  real          delay_periods_min [2];
  real          delay_periods_max [2];
  int           delay_loads [2];

  function automatic void fail(string text);
    env.fail(text);
  endfunction

  function automatic bit [7:0] port_name(int port);
    return port == 0 ? "A" : "B";
  endfunction

  // Sampled outputs of one port
  function automatic bit port_ready(int port);
    return port == 0 ? cmda_ready : cmdb_ready;
  endfunction

  function automatic logic rsp_valid(int port);
    return port == 0 ? rspa_valid : rspb_valid;
  endfunction

  function automatic logic [7:0] rsp_thread(int port);
    return port == 0 ? rspa_thread : rspb_thread;
  endfunction

  function automatic logic [2:0] rsp_status(int port);
    return port == 0 ? rspa_status : rspb_status;
  endfunction

  function automatic logic [511:0] rsp_data(int port);
    return port == 0 ? rspa_data : rspb_data;
  endfunction

  function automatic logic wake_valid(int port);
    return port == 0 ? wakea_valid : wakeb_valid;
  endfunction

  function automatic logic [7:0] wake_thread(int port);
    return port == 0 ? wakea_thread : wakeb_thread;
  endfunction

  function automatic bit is_get(int op);
    return op == OP_GET || op == OP_GET_NOWAIT;
  endfunction

  // Count rising edges of clk
  always @(posedge clk) begin
    cyc <= cyc + 1;
    if (env != null) env.cycle = cyc + 1;
    last_clk_rise = $realtime;
  end

  // Port work once a cycle, at the falling edge before rising edge k, where
  // every output is settled and every input is driven for edge k
  always @(negedge clk) begin
    if (armed) begin
      cycle_step();
    end else begin
      drive_idle(0);
      drive_idle(1);
    end
  end

  function automatic void drive_idle(int port);
    drive_valid[port] = 1'b0;
    drive_ring[port] = 10'(env.rnd.next());
    drive_op[port] = 2'(env.rnd.next());
    drive_count[port] = 4'(env.rnd.next());
    drive_thread[port] = 8'(env.rnd.next());
    drive_data[port] = env.junk();
  endfunction

  function automatic void cycle_step();
    longint k;
    rm_response seen [$];
    k = cyc + 1;
    env.cycle = k;

    // Take wake-ups first: a thread is free from the cycle of its wake-up
    for (int p = 0; p < 2; p++) begin
      if (wake_valid(p) === 1'b1) check_wake(p, int'(wake_thread(p)), k);
      else if (wake_valid(p) !== 1'b0) fail($sformatf("wake%s_valid is unknown", port_name(p)));
    end

    // Responses
    for (int p = 0; p < 2; p++) begin
      if (rsp_valid(p) === 1'b1) begin
        rm_response r = take_response(p, k);
        if (r != null) seen.push_back(r);
      end else if (rsp_valid(p) !== 1'b0) begin
        fail($sformatf("rsp%s_valid is unknown", port_name(p)));
      end
    end
    env.sb.respond(seen, k);
    window_step(seen);

    // Late responses
    for (int p = 0; p < 2; p++) begin
      if (pending[p].size() > 0 && k - pending[p][0].xfer > latency + 40) begin
        rm_command c = pending[p].pop_front();
        fail($sformatf("no response to %s transferred in cycle %0d", c.text(), c.xfer));
        env.status_of[c.id] = -1;
        settle_command(c, -1, k);
      end
    end
    env.sb.reg_tick(k);
    env.sb.settle(k);

    // Resets and memory BIST seen at the ports
    closing_step(k);
    ready_step(k);

    // Transfers at edge k
    xfer_ring_now[0] = -1;
    xfer_ring_now[1] = -1;
    drive_port(0, k);
    drive_port(1, k);
  endfunction

  // Check ready after a command of two beats and count other drops
  function automatic void ready_step(longint k);
    bit dropped;
    dropped = 0;
    for (int p = 0; p < 2; p++) begin
      if (two_beat_xfer[p] == k - 1) begin
        if (port_ready(p)) fail($sformatf("cmd%s_ready high in the cycle after a command of two beats", p ? "b" : "a"));
      end else if (port_ready(p) !== 1'b1) begin
        dropped = 1;
      end
    end
    if (!core_closed && dropped) ready_drops++;
  endfunction

  function automatic void check_wake(int port, int thread, longint k);
    if (thread[7] != port[0]) fail($sformatf("wake-up of thread 0x%02h on port %s", thread, port_name(port)));
    if (!parked[thread]) begin
      fail($sformatf("wake-up of thread 0x%02h, which is not parked", thread));
    end else begin
      parked[thread] = 0;
    end
    wakes_seen[thread]++;
    wake_cycle[thread] = k;
    env.sb.wake_seen(thread, k);
    if (reflex_on && inflight[thread] == 0) begin
      rm_command c = env.make(port, reflex_ring, OP_GET, 1, thread);
      offers[port].push_front(c);
      outstanding[c.ring]++;
      reflex_cycle[c.id] = k;
    end
  endfunction

  function automatic rm_response take_response(int port, longint k);
    rm_response r;
    rm_command c;
    int status;
    if (pending[port].size() == 0) begin
      fail($sformatf("response on port %s without a command: thread 0x%02h, status %0d, lane 0 0x%016h", port_name(port),
                     rsp_thread(port), rsp_status(port), rsp_data(port) & 512'hffff_ffff_ffff_ffff));
      return null;
    end
    c = pending[port].pop_front();
    if (env.verbose)
      $display("cycle %0d: response to %s, status %0d, after %0d cycles", k, c.text(), rsp_status(port), k - c.xfer);
    r = new();
    r.command = c;
    status = int'(rsp_status(port));
    r.status = status;
    r.data = rsp_data(port);
    r.cycle = k;
    if (rsp_thread(port) !== 8'(c.thread))
      fail($sformatf("response thread 0x%02h for %s", rsp_thread(port), c.text()));
    begin
      string late;
      late = env.slots.issue(c, k);
      if (late != "") begin
        latency_errors++;
        if (latency_errors <= 5) fail(late);
      end
    end
    if (status > ST_ERROR || $isunknown(rsp_status(port)))
      fail($sformatf("status code %0d for %s", status, c.text()));
    env.status_of[c.id] = status;
    status_count[status & 7]++;
    settle_command(c, status, k);
    return r;
  endfunction

  function automatic void settle_command(rm_command c, int status, longint k);
    int t;
    t = c.thread;
    outstanding[c.ring]--;
    if (is_get(c.op) && !c.top_error) begin
      inflight[t]--;
      last_response[t] = k;
      if (status == ST_PARKED && c.op == OP_GET) parked[t] = 1;
    end
    if (status == ST_OK && is_get(c.op) && c.waited == 0 && c.count >= 1 && c.count <= 8) begin
      get_latency_seen++;
      if (k - c.xfer > get_latency_max) get_latency_max = int'(k - c.xfer);
    end
  endfunction

  function automatic void window_step(rm_response seen [$]);
    if (!window_on) return;
    window_cycles++;
    foreach (seen[i]) begin
      if (seen[i].status == ST_OK && seen[i].command.op != OP_RESERVED) window_entries += seen[i].command.count;
    end
    if (lanes == 8) begin
      for (int p = 0; p < 2; p++) begin
        if (rsp_valid(p) !== 1'b1) fail($sformatf("no response on port %s in a cycle of the window", port_name(p)));
      end
    end
  endfunction

  function automatic void drive_port(int port, longint k);
    rm_command c;
    c = held[port];
    if (c == null) c = next_offer(port, k);
    if (c == null) begin
      drive_idle(port);
      return;
    end
    drive_valid[port] = 1'b1;
    drive_ring[port] = 10'(c.ring);
    drive_op[port] = 2'(c.op);
    drive_count[port] = 4'(c.count);
    drive_thread[port] = 8'(c.thread);
    drive_data[port] = c.data;
    if (port_ready(port)) begin
      held[port] = null;
      transfer(c, k);
    end else begin
      held[port] = c;
    end
  endfunction

  function automatic void transfer(rm_command c, longint k);
    bit wrong_half;
    bit busy;
    int t;
    t = c.thread;
    c.xfer = k;
    if (env.verbose) $display("cycle %0d: transfer %s", k, c.text());
    wrong_half = (t >= 128) != (c.port == 1);
    busy = is_get(c.op) && !wrong_half && (inflight[t] > 0 || parked[t]);
    c.top_error = wrong_half || busy;
    if (is_get(c.op) && !c.top_error) begin
      inflight[t]++;
      inflight_xfer[t] = k;
    end
    if (env.slots.beats(c) == 2) two_beat_xfer[c.port] = k;
    pending[c.port].push_back(c);
    xfer_ring_now[c.port] = c.ring;
    if (reflex_cycle.exists(c.id) && reflex_cycle[c.id] == k) reflex_count++;
  endfunction

  function automatic rm_command next_offer(int port, longint k);
    rm_command c;
    c = null;
    if (offers[port].size() > 0) begin
      c = offers[port].pop_front();
    end else if (mode[port] == MODE_WORKLOAD && port_ready(port)) begin
      c = workload_command(port);
      outstanding[c.ring]++;
    end else if (mode[port] == MODE_RANDOM && port_ready(port)) begin
      c = random_command(port, k);
      if (c != null) outstanding[c.ring]++;
    end
    return c;
  endfunction

  // Peak workload: alternating 8-entry PUT and GET on one ring per port
  function automatic rm_command workload_command(int port);
    rm_command c;
    if (work_put[port]) begin
      c = env.make(port, work_ring[port], OP_PUT, 8, thread_base[port] + 64);
    end else begin
      c = env.make(port, work_ring[port], OP_GET, 8, thread_base[port] + work_thread[port]);
      work_thread[port] = (work_thread[port] + 1) % 8;
    end
    work_put[port] = !work_put[port];
    return c;
  endfunction

  // Random traffic
  function automatic int pick_ring(int port);
    for (int tries = 0; tries < 8; tries++) begin
      int r;
      if (dead_rings.size() > 0 && env.rnd.chance(4)) r = dead_rings[env.rnd.below(dead_rings.size())];
      else r = ring_pool[env.rnd.below(ring_pool.size())];
      if (!part_allowed[port][r % 4] || locked[r]) continue;
      if (port == 1 && xfer_ring_now[0] == r && !(env.sb.states.size() == 1 && env.rnd.chance(collide_share))) continue;
      return r;
    end
    return -1;
  endfunction

  function automatic int pick_thread(int port, int op, longint k);
    int low;
    int n;
    low = thread_base[port];
    n = thread_count[port];
    if (env.rnd.chance(3)) return port == 0 ? 128 + env.rnd.below(128) : env.rnd.below(128);
    if (!is_get(op)) return low + env.rnd.below(n);
    if (env.rnd.chance(busy_share)) begin
      for (int tries = 0; tries < n; tries++) begin
        int t = low + env.rnd.below(n);
        if ((parked[t] || (inflight[t] > 0 && inflight_xfer[t] + latency > k)) && last_response[t] != k) return t;
      end
    end
    for (int tries = 0; tries < 2 * n; tries++) begin
      int t = low + env.rnd.below(n);
      if (!parked[t] && inflight[t] == 0 && last_response[t] != k) return t;
    end
    return -1;
  endfunction

  function automatic rm_command random_command(int port, longint k);
    int r;
    int op;
    int count;
    int t;
    int draw;
    if (!env.rnd.chance(load[port])) return null;
    r = pick_ring(port);
    if (r < 0) return null;
    if (k >= share_until[r]) begin
      put_share[r] = env.rnd.range(25, 75);
      share_until[r] = k + env.rnd.range(200, 700);
    end
    draw = env.rnd.below(100);
    if (draw < 2) op = OP_RESERVED;
    else if (draw < 2 + put_share[r]) op = OP_PUT;
    else if (env.rnd.chance(70)) op = OP_GET;
    else op = OP_GET_NOWAIT;
    if (env.rnd.chance(5)) count = env.rnd.chance(25) ? 0 : env.rnd.range(9, 15);
    else if (env.rnd.chance(25)) count = 8;
    else count = env.rnd.range(1, 8);
    t = pick_thread(port, op, k);
    if (t < 0) begin
      op = OP_PUT;
      t = pick_thread(port, op, k);
    end
    return env.make(port, r, op, count, t);
  endfunction

  // Reset and BIST tracking at the command ports
  function automatic void closing_step(longint k);
    bit ready_a;
    bit ready_b;
    ready_a = cmda_ready;
    ready_b = cmdb_ready;

    // Core reset: ports close by the fourth edge, responses drain. After a
    // reset during BIST they stay closed until MBIST is left.
    if (reset_stage == 1) begin
      if ((ready_a || ready_b) && k - 1 - reset_fall_cycle >= 4)
        fail("command ports still ready four edges after rst_n fell");
      if (!ready_a && !ready_b && k - 1 - reset_fall_cycle >= 3) reset_stage = 2;
    end
    if (reset_stage >= 2 && (ready_a || ready_b)) begin
      if (!(ready_a && ready_b)) fail("command ports opened in different cycles after reset");
      if (rst_n !== 1'b1) fail("command ports opened while rst_n is low");
      else if (k - 1 - reset_rise_cycle < 128) fail($sformatf("ports opened %0d cycles after rst_n rose, before the clear", k - 1 - reset_rise_cycle));
      else if (bist_stage != 0 && ir_loaded == IR_MBIST) fail("command ports opened after the reset while MBIST is loaded");
      else if (bist_stage == 0 && k - 1 - reset_rise_cycle > 200) fail($sformatf("ports opened %0d cycles after rst_n rose", k - 1 - reset_rise_cycle));
      if (bist_stage != 0) $display("cycle %0d: ports open %0d cycles after MBIST was left", k, k - 1 - env.update_ir_cycle);
      bist_stage = 0;
      for (int p = 0; p < 2; p++) begin
        if (pending[p].size() > 0) fail("command left without a response across the reset");
      end
      env.sb.core_reset_end();
      foreach (parked[t]) begin
        parked[t] = 0;
        inflight[t] = 0;
      end
      reset_stage = 0;
      note_reopen(k);
    end

    // Memory BIST: ports close, transferred commands drain, then the model
    // restores. Ready is low in the cycle after a command of two beats, and
    // back-pressure can hold both ports low while a transferred command is
    // unanswered, so ports that open again before the drain were not closed.
    if (bist_stage == 2 && (ready_a || ready_b)) begin
      bist_stage = 1;
      bist_reopened++;
    end
    if (bist_stage == 1 && !ready_a && !ready_b && two_beat_xfer[0] != k - 1 && two_beat_xfer[1] != k - 1)
      bist_stage = 2;
    // Count from the falling edge of tck in Update-IR, where the instruction
    // becomes current, and stop tracking a load that closed nothing
    if (bist_stage == 1 && update_fall_cycle > bist_load_cycle && k - 1 - update_fall_cycle > 64) begin
      fail("command ports still open 64 cycles after MBIST was loaded");
      bist_stage = 0;
      core_closed = 0;
    end
    if (bist_stage == 2 && pending[0].size() == 0 && pending[1].size() == 0) begin
      env.sb.bist_start();
      bist_stage = 3;
    end
    if (bist_stage == 3 && (ready_a || ready_b)) begin
      if (!(ready_a && ready_b)) fail("command ports opened in different cycles after BIST");
      if (ir_loaded == IR_MBIST) fail("command ports opened while MBIST is loaded");
      if (bist_abort_cycle >= 0 && k - 1 - bist_abort_cycle < 128)
        fail($sformatf("command ports opened %0d cycles after the abort, before the restore", k - 1 - bist_abort_cycle));
      if (env.sb.wakes_owed() > 0)
        fail($sformatf("command ports opened after BIST with %0d wake-ups of the restore still owed", env.sb.wakes_owed()));
      env.sb.bist_reopen(k);
      bist_stage = 0;
      restore_load = 0;
      note_reopen(k);
    end
  endfunction

  function automatic void note_reopen(longint k);
    core_closed = 0;
    ready_rise_cycle = k;
    $display("cycle %0d: command ports open", k);
  endfunction

  // Output checks between edges
  always @(cmda_ready or cmdb_ready) begin
    if (armed && $realtime != last_clk_rise) fail("cmd ready changed between rising edges of clk");
  end

  // Register port monitor
  always @(negedge reg_clk) begin
    if (reg_armed && reg_rst_n === 1'b1) begin
      if (reg_ack !== 1'b1 && reg_rdata !== 32'b0) fail($sformatf("reg_rdata 0x%08h while reg_ack is low", reg_rdata));
      if (reg_ack === 1'b1 && !reg_ack_before) begin
        if (!env.reg_busy) fail("reg_ack rose without a request");
        if (core_closed) fail("reg_ack rose while the core is closed");
      end
    end
    reg_ack_before = (reg_ack === 1'b1);
  end

  always @(posedge reg_req) reg_req_cycle = cyc;
  always @(posedge reg_ack) reg_ack_cycle = cyc;

  function automatic bit ports_busy();
    for (int p = 0; p < 2; p++) begin
      if (offers[p].size() > 0 || held[p] != null || pending[p].size() > 0) return 1;
    end
    return 0;
  endfunction

  function automatic int wakes_total();
    int n;
    n = 0;
    foreach (wakes_seen[t]) n += wakes_seen[t];
    return n;
  endfunction

  function automatic int parked_count();
    int n;
    n = 0;
    foreach (parked[t]) n += parked[t];
    return n;
  endfunction

  function automatic int parked_among(bit [255:0] threads);
    int n;
    n = 0;
    foreach (parked[t]) n += parked[t] & threads[t];
    return n;
  endfunction

  // Instruction change as the core sees it
  function automatic void note_ir(bit [3:0] instruction);
    bit [3:0] previous;
    previous = ir_loaded;
    ir_loaded = instruction;
    if (instruction == IR_MBIST && restore_load) begin
      $display("cycle %0d: MBIST loaded during the restore", env.update_ir_cycle);
    end else if (instruction == IR_MBIST) begin
      core_closed = 1;
      bist_stage = 1;
      bist_load_cycle = env.update_ir_cycle;
      bist_abort_cycle = -1;
      bist_done_seen = 0;
      $display("cycle %0d: MBIST loaded", env.update_ir_cycle);
    end else if (previous == IR_MBIST) begin
      if (!bist_done_seen && !restore_load) bist_abort_cycle = env.update_ir_cycle;
      $display("cycle %0d: MBIST left%s", env.update_ir_cycle, bist_done_seen ? "" : " before done");
    end
  endfunction

  // Falling edge of tck in Update-IR, where the new instruction becomes current
  function automatic void note_update_fall();
    update_fall_cycle = cyc;
    update_fall_time = $realtime;
    update_fall_phase = $realtime - last_clk_rise;
    delay_watch = -1;
    if (!port_delays_on) return;
    if (ir_loaded == IR_MBIST && bist_stage == 1 && cmda_ready && cmdb_ready) delay_watch = DELAY_CLOSE;
    else if (ir_loaded != IR_MBIST && bist_stage == 3 && bist_done_seen) delay_watch = DELAY_OPEN;
    port_edges[0] = -1;
    port_edges[1] = -1;
  endfunction

  // Port delays from that edge, counted in rising edges of clk
  always @(negedge clk) begin
    if (armed && delay_watch >= 0) port_delay_step();
  end

  function automatic string delay_name(int kind);
    if (kind == DELAY_OPEN) return "open";
    return "close";
  endfunction

  function automatic void port_delay_step();
    int kind;
    kind = delay_watch;
    for (int p = 0; p < 2; p++) begin
      if (port_edges[p] < 0 && port_ready(p) == (kind == DELAY_OPEN)) begin
        port_edges[p] = int'(cyc - update_fall_cycle);
        port_ns[p] = last_clk_rise - update_fall_time;
      end
    end
    if (port_edges[0] >= 0 && port_edges[1] >= 0) begin
      for (int p = 0; p < 2; p++) begin
        real periods;
        periods = port_ns[p] / clk_period;
        if (port_edges[p] < delay_edges_min[kind]) delay_edges_min[kind] = port_edges[p];
        if (port_edges[p] > delay_edges_max[kind]) delay_edges_max[kind] = port_edges[p];
        if (periods < delay_periods_min[kind]) delay_periods_min[kind] = periods;
        if (periods > delay_periods_max[kind]) delay_periods_max[kind] = periods;
      end
      delay_loads[kind]++;
      if (port_delay_lines)
        $display("cycle %0d: ports %s at clk edge %0d (port B %0d) after the Update-IR, %0.2f periods, tck %0.1f MHz, phase %0.3f ns",
                 cyc, delay_name(kind), port_edges[0], port_edges[1], port_ns[0] / clk_period,
                 500.0 / tck_half, update_fall_phase);
      delay_watch = -1;
    end else if (cyc - update_fall_cycle > 400) begin
      delay_watch = -1;
    end
  endfunction

  // Queue a command on a port
  function automatic void offer(rm_command c);
    outstanding[c.ring]++;
    offers[c.port].push_back(c);
  endfunction

  // Queue a cycle without a command
  function automatic void idle_slot(int port);
    offers[port].push_back(null);
  endfunction

  // Spacing of two transfers of a directed sequence
  function automatic void check_gap(rm_command first, rm_command second, int cycles, string what);
    if (second.xfer - first.xfer != cycles)
      fail($sformatf("%s: transfers %0d cycles apart, expected %0d", what, second.xfer - first.xfer, cycles));
  endfunction

  // One access, four phases
  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, input bit apply_now = 1, input int wait_limit = 64);
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    env.reg_request(write, address, wdata, apply_now);
    do @(negedge reg_clk); while (!env.reg_acknowledged(reg_ack, wait_limit));
    rdata = env.reg_complete(reg_ack, reg_rdata, wait_limit);
    reg_req = 1'b0;
    reg_we = 1'(env.rnd.next());
    reg_addr = 16'(env.rnd.next());
    reg_wdata = 32'(env.rnd.next());
    do @(negedge reg_clk); while (!env.reg_released(reg_ack));
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] wdata);
    bit [31:0] unused;
    reg_access(1, address, wdata, unused);
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] rdata);
    reg_access(0, address, 32'b0, rdata);
  endtask

  task automatic reg_expect(bit [15:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_access(0, address, 32'b0, value);
    env.reg_check(address, value, expected, what);
  endtask

  task automatic config_ring(int ring, int base, int blocks, int threshold);
    reg_write(env.ring_reg(ring, REG_CONFIG), env.config_value(base, blocks));
    reg_write(env.ring_reg(ring, REG_THRESHOLD), 32'(threshold));
    ring_base[ring] = base;
    ring_blocks[ring] = blocks;
  endtask

  // Lock a ring against commands while its registers are used
  task automatic lock_ring(int ring);
    int waited;
    locked[ring] = 1;
    waited = 0;
    while (outstanding[ring] != 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (outstanding[ring] != 0) fail($sformatf("ring %0d still busy after %0d cycles", ring, waited));
  endtask

  // Command helpers
  task automatic wait_response(rm_command c, int limit = 200);
    int waited;
    waited = 0;
    while (!env.responded(c) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!env.responded(c)) env.missing_response(c);
  endtask

  task automatic exec(int port, int ring, int op, int count, int thread, int expected);
    rm_command c;
    c = env.make(port, ring, op, count, thread);
    offer(c);
    wait_response(c);
    env.check_status(c, expected);
  endtask

  task automatic wait_quiet(int limit = 4000);
    int waited;
    waited = 0;
    while (ports_busy() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (ports_busy()) fail("ports did not become quiet");
  endtask

  task automatic clocks(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_wake(int thread, int limit = 700);
    int waited;
    waited = 0;
    while (parked[thread] && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (parked[thread]) fail($sformatf("thread 0x%02h not woken within %0d cycles", thread, limit));
  endtask

  task automatic wait_owed(int limit = 2600);
    int waited;
    waited = 0;
    while (env.sb.wakes_owed() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    if (env.tap_state == TAP_UPDATE_IR && trst_n === 1'b1) note_update_fall();
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    if (env.tap_state == TAP_CAPTURE_DR) begin
      capture_cycle = cyc;
      capture_time = $realtime;
      capture_parked = parked_count();
    end
    tdo_value = tdo;
    env.tap_clocked(tms_value, tdo, trst_n);
  endtask

  task automatic tap_idle(int n);
    bit unused;
    repeat (n) tap_step(0, 0, unused);
  endtask

  task automatic tap_reset_by_tms();
    bit unused;
    repeat (5) tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    if (env.tap_state != TAP_IDLE) fail("TAP not idle after five TMS ones");
    note_ir(IR_IDCODE);
  endtask

  // Shift an instruction in and stop in Update-IR
  task automatic tap_ir_update(bit [3:0] instruction);
    bit [3:0] captured;
    bit value;
    bit unused;
    if (env.tap_state == TAP_RESET) tap_step(0, 0, unused);
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], value);
      captured[i] = value;
    end
    tap_step(1, 0, unused);
    note_ir(instruction);
    if (captured != 4'b0001) fail($sformatf("IR captured 0b%04b, expected 0b0001", captured));
  endtask

  task automatic tap_ir(bit [3:0] instruction);
    bit unused;
    tap_ir_update(instruction);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_dr(int length, bit [63:0] data_in, output bit [63:0] data_out);
    bit value;
    bit unused;
    data_out = '0;
    if (env.tap_state == TAP_RESET) tap_step(0, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], value);
      data_out[i] = value;
    end
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_idcode(string when);
    bit [63:0] value;
    tap_dr(32, 64'h0, value);
    if (value[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE %s reads 0x%08h", when, value[31:0]));
  endtask

  // IDCODE read in two halves with a stop in Pause-DR
  task automatic tap_idcode_paused();
    bit value;
    bit [31:0] word;
    tap_step(1, 0, value);
    tap_step(0, 0, value);
    tap_step(0, 0, value);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 15 || i == 31, 0, value);
      word[i] = value;
      if (i == 15) begin
        tap_step(0, 0, value);
        tap_step(0, 0, value);
        tap_step(1, 0, value);
        tap_step(0, 0, value);
      end
    end
    tap_step(1, 0, value);
    tap_step(0, 0, value);
    if (word != IDCODE_VALUE) fail($sformatf("IDCODE read through Pause-DR gives 0x%08h", word));
  endtask

  task automatic tap_bypass_check();
    bit [63:0] value;
    tap_ir(IR_BYPASS);
    tap_dr(9, 64'h0ad, value);
    if (value[8:0] != {8'had, 1'b0}) fail($sformatf("BYPASS shifted out 0x%03h", value[8:0]));
    tap_ir(4'b0110);
    tap_dr(5, 64'h1b, value);
    if (value[4:0] != {4'hb, 1'b0}) fail($sformatf("unused instruction shifted out 0x%02h", value[4:0]));
  endtask

  // Poll the MBIST status until done; checks that fail bits are final
  task automatic bist_wait_done();
    bit [63:0] value;
    bit [5:0] status;
    bit [5:0] final_status;
    int polls;
    longint start;
    start = bist_load_cycle;
    polls = 0;
    do begin
      tap_dr(6, 64'h0, value);
      status = value[5:0];
      polls++;
    end while (!status[0] && cyc - start < 30000);
    if (!status[0]) begin
      fail("memory BIST not done within 30000 cycles");
      return;
    end
    bist_cycles = int'(cyc - start);
    bist_done_seen = 1;
    $display("cycle %0d: BIST done after %0d cycles, %0d polls, status 0b%06b", cyc, bist_cycles, polls, status);
    if (status[5:1] != fail_expected)
      fail($sformatf("memory BIST fail bits 0b%05b, expected 0b%05b", status[5:1], fail_expected));
    if (bist_cycles > 20000) fail($sformatf("memory BIST took %0d cycles", bist_cycles));
    final_status = status;
    repeat (3) begin
      tap_dr(6, 64'h3f, value);
      if (value[5:0] != final_status) fail($sformatf("BIST status changed from 0b%06b to 0b%06b after done", final_status, value[5:0]));
    end
  endtask

  // Memory BIST entry with a register write held across it
  task automatic hold_register_write(int ring, int base, int blocks);
    bit [31:0] unused;
    held_write_done = 0;
    reg_access(1, env.ring_reg(ring, REG_CONFIG), env.config_value(base, blocks), unused, 0, 40000);
    held_write_done = 1;
  endtask

  // Fail bits of the memories that +memory_fault names: u_wait is the top's, u_partN the partition's
  function automatic bit [5:1] faulty_memories();
    string names;
    bit [5:1] bits;
    bits = '0;
    if (!$value$plusargs("memory_fault=%s", names)) return bits;
    for (int i = 0; i + 6 <= names.len(); i++) begin
      if (names.substr(i, i + 5) == "u_wait") bits[1] = 1;
      if (names.substr(i, i + 5) == "u_part" && i + 6 < names.len() && names[i + 6] inside {"0", "1", "2", "3"})
        bits[2 + int'(names[i + 6] - "0")] = 1;
    end
    return bits;
  endfunction

  function automatic void init();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    armed = 0;
    reg_armed = 0;
    latency_errors = 0;
    for (int p = 0; p < 2; p++) begin
      held[p] = null;
      two_beat_xfer[p] = -10;
      mode[p] = MODE_IDLE;
      xfer_ring_now[p] = -1;
      load[p] = 0;
      work_put[p] = 1;
      work_thread[p] = 0;
      work_ring[p] = 0;
      for (int q = 0; q < 4; q++) part_allowed[p][q] = 1;
    end
    thread_base[0] = 0;
    thread_base[1] = 128;
    thread_count[0] = 20;
    thread_count[1] = 20;
    busy_share = 8;
    collide_share = 20;
    reflex_on = 0;
    reflex_ring = 22;
    reflex_count = 0;
    ready_drops = 0;
    bist_done_seen = 0;
    fail_expected = faulty_memories();
    foreach (status_count[i]) status_count[i] = 0;
    foreach (inflight[t]) begin
      inflight[t] = 0;
      inflight_xfer[t] = -1;
      last_response[t] = -1;
      parked[t] = 0;
      wakes_seen[t] = 0;
      wake_cycle[t] = -1;
    end
    foreach (outstanding[r]) begin
      outstanding[r] = 0;
      locked[r] = 0;
      ring_base[r] = 0;
      ring_blocks[r] = 0;
      put_share[r] = 50;
      share_until[r] = 0;
    end
    window_on = 0;
    window_cycles = 0;
    window_entries = 0;
    get_latency_max = 0;
    get_latency_seen = 0;
    bist_cycles = 0;
    core_closed = 1;
    reset_stage = 0;
    bist_stage = 0;
    bist_reopened = 0;
    bist_abort_cycle = -1;
    restore_load = 0;
    reg_traffic_on = 0;
    reg_traffic_done = 1;
    reg_ack_before = 0;
    held_write_done = 1;
    env.tap_state = TAP_RESET;
    ir_loaded = IR_IDCODE;
    env.update_ir_cycle = 0;
    last_clk_rise = 0;
    update_fall_cycle = -1;
    update_fall_time = 0;
    update_fall_phase = 0;
    capture_cycle = -1;
    capture_time = 0;
    capture_parked = 0;
    reg_req_cycle = -1;
    reg_ack_cycle = -1;
    parked_at_done = 0;
    port_delays_on = 0;
    port_delay_lines = 0;
    delay_watch = -1;
    for (int i = 0; i < 2; i++) begin
      delay_edges_min[i] = 1000;
      delay_edges_max[i] = 0;
      delay_periods_min[i] = 1000.0;
      delay_periods_max[i] = 0.0;
      delay_loads[i] = 0;
    end
  endfunction

  // Power-up reset of all three domains
  task automatic power_up();
    int waited;
    repeat (12) @(negedge clk);
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    reset_rise_cycle = cyc;
    waited = 0;
    while (!(cmda_ready === 1'b1 && cmdb_ready === 1'b1) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (!(cmda_ready === 1'b1 && cmdb_ready === 1'b1)) fail("command ports not ready after reset");
    else if (cyc - reset_rise_cycle > 200) fail($sformatf("ports opened %0d cycles after rst_n rose", cyc - reset_rise_cycle));
    armed = 1;
    reg_armed = 1;
    core_closed = 0;
    $display("cycle %0d: command ports open after power-up reset", cyc);
    tap_reset_by_tms();
  endtask

  task automatic read_block_id();
    bit [31:0] value;

    // Take the lane count from the block before the model checks the register
    env.reg_unchecked = 1;
    reg_read(BLOCK_ID_ADDR, value);
    if (value[31:16] != BLOCK_ID_TAG || value[7:0] != BLOCK_REVISION) fail($sformatf("BLOCK_ID reads 0x%08h", value));
    lanes = int'(value[15:8]);
    if (lanes < 4 || lanes > 8) begin
      fail($sformatf("BLOCK_ID gives %0d lanes", lanes));
      lanes = 8;
    end
    env.sb.set_lanes(lanes);
    latency = env.sb.latency;
    env.slots.set_lanes(lanes, latency);
    $display("BLOCK_ID 0x%08h: %0d lanes, response latency %0d", value, lanes, latency);
    reg_read(BLOCK_ID_ADDR, value);
  endtask

  // Rings for random traffic: blocks of one partition never overlap
  task automatic build_ring_pool(int per_partition, int max_blocks);
    int used [4];
    int taken [1024];
    foreach (taken[r]) taken[r] = 0;
    for (int q = 0; q < 4; q++) used[q] = env.rnd.range(0, 6);
    ring_pool.delete();
    dead_rings.delete();
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < per_partition; i++) begin
        int r;
        int blocks;
        do r = 4 * env.rnd.range(0, 255) + q; while (taken[r]);
        taken[r] = 1;
        blocks = env.rnd.chance(30) ? 1 : env.rnd.range(2, max_blocks);
        if (used[q] + blocks > 256) blocks = 256 - used[q];
        if (blocks <= 0) break;
        ring_pool.push_back(r);
        ring_base[r] = used[q];
        ring_blocks[r] = blocks;
        used[q] += blocks + env.rnd.range(0, 3);
      end
    end
    for (int i = 0; i < 6; i++) begin
      int r;
      do r = env.rnd.range(0, 1023); while (taken[r]);
      taken[r] = 1;
      dead_rings.push_back(r);
    end
    foreach (ring_pool[i]) begin
      int r = ring_pool[i];
      int threshold = env.rnd.chance(20) ? env.rnd.range(0, 4095) : env.rnd.range(0, 8 * ring_blocks[r]);
      config_ring(r, ring_base[r], ring_blocks[r], threshold);
    end
  endtask

  // Background register traffic against the rings in use
  task automatic reg_traffic();
    bit [31:0] value;
    reg_traffic_done = 0;
    while (reg_traffic_on) begin
      int draw;
      int r;
      repeat (env.rnd.range(0, 10)) @(negedge reg_clk);
      if (!reg_traffic_on) break;
      draw = env.rnd.below(100);
      r = ring_pool[env.rnd.below(ring_pool.size())];
      if (draw < 35) begin
        lock_ring(r);
        reg_read(env.ring_reg(r, 4 * env.rnd.below(4)), value);
        locked[r] = 0;
      end else if (draw < 58) begin
        int count_now = int'(env.sb.primary().count[r]);
        int threshold = env.rnd.chance(60) ? count_now + env.rnd.range(-4, 6) : env.rnd.range(0, 2100);
        if (threshold < 0) threshold = 0;
        lock_ring(r);
        reg_write(env.ring_reg(r, REG_THRESHOLD), 32'(threshold) | (env.rnd.chance(20) ? 32'hffff_f000 : 32'h0));
        locked[r] = 0;
      end else if (draw < 66) begin
        int blocks = env.rnd.chance(12) ? 0 : env.rnd.range(1, ring_blocks[r]);
        lock_ring(r);
        reg_write(env.ring_reg(r, REG_CONFIG), env.config_value(ring_base[r], blocks));
        locked[r] = 0;
      end else if (draw < 72) begin
        reg_read(BLOCK_ID_ADDR | 16'(env.rnd.below(4)), value);
      end else if (draw < 82) begin
        bit [15:0] address;
        address = 16'h4004 + 16'(4 * env.rnd.below(12287));
        if (env.rnd.chance(50)) reg_read(address, value);
        else reg_write(address, 32'(env.rnd.next()));
      end else if (draw < 92) begin
        lock_ring(r);
        reg_write(env.ring_reg(r, env.rnd.chance(50) ? REG_STATE : REG_WAITER), 32'(env.rnd.next()));
        locked[r] = 0;
        if (env.rnd.chance(30)) reg_write(BLOCK_ID_ADDR, 32'(env.rnd.next()));
      end else begin
        int d = dead_rings[env.rnd.below(dead_rings.size())];
        reg_read(env.ring_reg(d, 4 * env.rnd.below(4)), value);
      end
    end
    reg_traffic_done = 1;
    if (env.verbose) $display("cycle %0d: register traffic ends", cyc);
  endtask

  task automatic start_random(int load_a, int load_b, bit with_registers);
    load[0] = load_a;
    load[1] = load_b;
    mode[0] = MODE_RANDOM;
    mode[1] = MODE_RANDOM;
    if (with_registers) begin
      reg_traffic_on = 1;
      fork
        reg_traffic();
      join_none
    end
  endtask

  task automatic stop_random();
    int waited;
    mode[0] = MODE_IDLE;
    mode[1] = MODE_IDLE;
    reg_traffic_on = 0;
    waited = 0;
    while (!reg_traffic_done && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (!reg_traffic_done) fail("register traffic did not stop");
    if (env.verbose) $display("cycle %0d: random stopped, done %0d after %0d", cyc, reg_traffic_done, waited);
    wait_quiet();
  endtask

  // Read back every ring in use; the model checks the values
  task automatic read_back_pool();
    bit [31:0] value;
    foreach (ring_pool[i]) begin
      for (int offset = 0; offset < 16; offset += 4) reg_read(env.ring_reg(ring_pool[i], offset), value);
    end
  endtask

  // Wake every parked thread by dropping the thresholds
  task automatic release_parked();
    foreach (ring_pool[i]) begin
      if (env.sb.primary().waiting[ring_pool[i]] != 0) reg_write(env.ring_reg(ring_pool[i], REG_THRESHOLD), 32'h0);
    end
    wait_owed();
  endtask

  task automatic finish_run();
    wait_owed();
    if (env.sb.wakes_owed() > 0) fail($sformatf("%0d wake-ups never came", env.sb.wakes_owed()));
    if (latency_errors > 5) fail($sformatf("%0d responses in all with the wrong latency", latency_errors));
    if (env.slots.waits > 0)
      $display("%0d responses waited at the issue slot, up to %0d cycles", env.slots.waits, env.slots.wait_max);
    if (get_latency_seen > 0) $display("FIGURE get_latency_cycles %0d", get_latency_max);
    $display("commands %0d: ok %0d, full %0d, empty %0d, parked %0d, refused %0d; wake-ups %0d; register accesses %0d; order forks %0d",
             env.next_id - 1, status_count[ST_OK], status_count[ST_FULL], status_count[ST_EMPTY], status_count[ST_PARKED],
             status_count[ST_ERROR], wakes_total(), env.reg_count, env.sb.forks);
    if (env.sb.errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", env.sb.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Peak workload of the power analysis, with plain descriptors for its activity
  task automatic test_workload();
    real figure;
    real expected;
    bit [31:0] value;
    env.complements = 0;
    config_ring(4, 0, 4, 25);
    config_ring(5, 0, 4, 25);
    work_ring[0] = 4;
    work_ring[1] = 5;
    mode[0] = MODE_WORKLOAD;
    mode[1] = MODE_WORKLOAD;
    clocks(40);
    window_cycles = 0;
    window_entries = 0;
    window_from_ns = $realtime;
    window_on = 1;
    clocks(1000);
    window_on = 0;
    window_to_ns = $realtime;
    mode[0] = MODE_IDLE;
    mode[1] = MODE_IDLE;
    wait_quiet();
    figure = real'(window_entries) / real'(window_cycles);
    expected = (lanes == 8) ? 16.0 : 8.0;
    $display("window %0d cycles, %0d entries", window_cycles, window_entries);
    $display("FIGURE entries_per_cycle %0.2f", figure);
    $display("FIGURE workload_from_ns %0.1f", window_from_ns);
    $display("FIGURE workload_to_ns %0.1f", window_to_ns);
    if (figure < expected) fail($sformatf("%0.2f entries per cycle, expected %0.1f", figure, expected));
    reg_read(env.ring_reg(4, REG_STATE), value);
    reg_read(env.ring_reg(5, REG_STATE), value);
  endtask

  // Fixed response latency for every count and opcode
  task automatic test_latency();
    for (int r = 0; r < 8; r++) config_ring(r, 16 * (r / 4), 8, 57);

    $display("one command at a time");
    for (int n = 0; n <= 15; n++) begin
      for (int p = 0; p < 2; p++) begin
        int ring = (n + 2 * p) % 4;
        int t = thread_base[p] + n;
        bit legal = (n >= 1 && n <= 8);
        exec(p, ring, OP_PUT, n, t, legal ? ST_OK : ST_ERROR);
        exec(p, ring, OP_GET, n, t, legal ? ST_OK : ST_ERROR);
        exec(p, ring, OP_GET_NOWAIT, n, t, legal ? ST_EMPTY : ST_ERROR);
        exec(p, ring, OP_RESERVED, n, t, ST_ERROR);
      end
    end
    exec(0, 1, OP_GET, 8, 5, ST_PARKED);
    exec(1, 1, OP_GET, 8, 133, ST_PARKED);
    reg_write(env.ring_reg(1, REG_THRESHOLD), 0);
    wait_wake(5);
    wait_wake(133);

    $display("back-to-back on both ports, one partition each");
    for (int i = 0; i < 128; i++) begin
      int visit = i / 4;
      int op = (visit % 2 == 0) ? OP_PUT : OP_GET;
      int n = 1 + (visit / 2) % 8;
      offer(env.make(0, i % 4, op, n, thread_base[0] + 20 + i % 16));
      offer(env.make(1, 4 + (i + 2) % 4, op, n, thread_base[1] + 20 + i % 16));
    end
    wait_quiet();
    if (get_latency_seen == 0) fail("no GET latency measured");
    else if (get_latency_max != latency) fail($sformatf("GET latency %0d, expected %0d", get_latency_max, latency));
  endtask

  // Random traffic on both command ports and the register port
  task automatic test_random();
    int cycles;
    cycles = 12000;
    build_ring_pool(6, 24);
    start_random(75, 75, 1);
    clocks(cycles);
    stop_random();
    $display("random traffic stopped, %0d threads parked", parked_count());
    read_back_pool();
    release_parked();
    read_back_pool();
  endtask

  // Back-to-back commands, wrap, small and large rings, overlap, free order
  task automatic test_rings();
    bit [31:0] value;
    rm_command a;
    rm_command b;

    config_ring(8, 10, 4, 25);
    config_ring(12, 20, 1, 1);
    config_ring(16, 30, 2, 9);

    $display("back-to-back on one ring");
    for (int i = 0; i < 120; i++) offer(env.make(0, 8, (i % 3 == 1) ? OP_GET_NOWAIT : OP_PUT, 1 + env.rnd.below(8), i % 16));
    for (int i = 0; i < 120; i++) offer(env.make(0, 8, (i % 2 == 1) ? OP_GET_NOWAIT : OP_PUT, 1 + env.rnd.below(8), i % 16));
    wait_quiet();
    reg_read(env.ring_reg(8, REG_STATE), value);

    $display("back-to-back on alternating rings of one partition");
    for (int i = 0; i < 160; i++) begin
      int op = (i % 4 < 2) ? OP_PUT : OP_GET_NOWAIT;
      offer(env.make(0, (i % 2 == 1) ? 12 : 8, op, 1 + env.rnd.below(8), i % 16));
    end
    wait_quiet();

    $display("both ports on one partition");
    for (int i = 0; i < 120; i++) begin
      offer(env.make(0, 8, (i % 2 == 1) ? OP_GET_NOWAIT : OP_PUT, 1 + env.rnd.below(8), i % 16));
      offer(env.make(1, 16, (i % 3 == 2) ? OP_GET_NOWAIT : OP_PUT, 1 + env.rnd.below(8), 128 + i % 16));
    end
    wait_quiet();
    reg_read(env.ring_reg(8, REG_STATE), value);
    reg_read(env.ring_reg(16, REG_STATE), value);

    $display("both ports on one ring in one cycle");
    for (int pair = 0; pair < 8; pair++) begin
      int fill [8] = '{0, 4, 0, 0, 32, 24, 8, 0};
      int op_a [8] = '{OP_PUT, OP_GET, OP_GET_NOWAIT, OP_GET, OP_PUT, OP_PUT, OP_GET, OP_PUT};
      int op_b [8] = '{OP_PUT, OP_PUT, OP_PUT, OP_GET, OP_GET, OP_PUT, OP_GET_NOWAIT, OP_GET_NOWAIT};
      int n_a [8] = '{4, 4, 4, 2, 8, 8, 5, 3};
      int n_b [8] = '{4, 4, 4, 2, 8, 8, 5, 3};
      reg_write(env.ring_reg(8, REG_CONFIG), env.config_value(10, 4));
      reg_write(env.ring_reg(8, REG_THRESHOLD), pair == 3 ? 32'd30 : 32'd25);
      for (int i = 0; i < fill[pair]; i += 8) exec(0, 8, OP_PUT, (fill[pair] - i >= 8) ? 8 : fill[pair] - i, 40, ST_OK);
      a = env.make(0, 8, op_a[pair], n_a[pair], 3);
      b = env.make(1, 8, op_b[pair], n_b[pair], 131);
      offer(a);
      offer(b);
      wait_quiet();
      if (a.xfer != b.xfer) fail("pair not transferred in one cycle");
      reg_read(env.ring_reg(8, REG_WAITER), value);
      reg_read(env.ring_reg(8, REG_STATE), value);
      for (int i = 0; i < 5; i++) exec(0, 8, OP_GET_NOWAIT, 8, 41 + i, -1);
      exec(0, 8, OP_GET_NOWAIT, 1, 50, -1);
      if (parked[3] || parked[131]) begin
        reg_write(env.ring_reg(8, REG_THRESHOLD), 0);
        exec(0, 8, OP_PUT, 1, 40, ST_OK);
        wait_wake(3);
        wait_wake(131);
      end
    end
    $display("%0d order forks so far", env.sb.forks);

    $display("wrap at the programmed end");
    config_ring(20, 40, 3, 17);
    for (int i = 0; i < 96; i++) begin
      int n = 1 + (i * 5) % 8;
      offer(env.make(0, 20, OP_PUT, n, 60));
      offer(env.make(0, 20, OP_GET_NOWAIT, n, i % 16));
    end
    wait_quiet();
    reg_read(env.ring_reg(20, REG_STATE), value);

    $display("ring across the end of the bank rows");
    config_ring(24, 254, 4, 25);
    for (int i = 0; i < 4; i++) exec(1, 24, OP_PUT, 8, 140, ST_OK);
    exec(1, 24, OP_PUT, 1, 140, ST_FULL);
    for (int i = 0; i < 6; i++) begin
      offer(env.make(1, 24, OP_GET_NOWAIT, 3 + i, 128 + i));
      offer(env.make(1, 24, OP_PUT, 3 + i, 141));
    end
    wait_quiet();
    for (int i = 0; i < 5; i++) exec(1, 24, OP_GET_NOWAIT, 8, 150 + i, -1);

    $display("one-block rings");
    config_ring(28, 100, 1, 8);
    config_ring(30, 7, 1, 1);
    exec(0, 28, OP_PUT, 8, 0, ST_OK);
    exec(0, 28, OP_PUT, 1, 0, ST_FULL);
    exec(0, 28, OP_GET_NOWAIT, 8, 1, ST_OK);
    exec(0, 28, OP_GET_NOWAIT, 1, 2, ST_EMPTY);
    for (int i = 0; i < 40; i++) begin
      int n = 1 + (i * 3) % 8;
      offer(env.make(0, 28, OP_PUT, n, 0));
      offer(env.make(1, 30, OP_PUT, 9 - n, 129));
      offer(env.make(0, 28, OP_GET_NOWAIT, n, i % 16));
      offer(env.make(1, 30, OP_GET_NOWAIT, 9 - n, 130 + i % 16));
    end
    wait_quiet();

    $display("ring of 256 blocks");
    config_ring(3, 0, 256, 4095);
    reg_expect(env.ring_reg(3, REG_THRESHOLD), 2041, "threshold limit of 256 blocks");
    for (int i = 0; i < 256; i++) offer(env.make(1, 3, OP_PUT, 8, 200));
    wait_quiet();
    reg_expect(env.ring_reg(3, REG_STATE), {4'b0, 12'd2048, 16'd0}, "count of a full 256-block ring");
    exec(1, 3, OP_PUT, 1, 200, ST_FULL);
    for (int i = 0; i < 4; i++) exec(1, 3, OP_GET_NOWAIT, 7, 201 + i, ST_OK);
    for (int i = 0; i < 3; i++) exec(1, 3, OP_PUT, 8, 200, ST_OK);
    exec(1, 3, OP_PUT, 5, 200, ST_FULL);
    exec(1, 3, OP_PUT, 4, 200, ST_OK);
    reg_read(env.ring_reg(3, REG_STATE), value);
    for (int i = 0; i < 8; i++) exec(1, 3, OP_GET_NOWAIT, 8, 210 + i, ST_OK);

    $display("overlapping rings");
    config_ring(1, 10, 2, 9);
    config_ring(5, 11, 1, 1);
    exec(0, 1, OP_PUT, 8, 0, ST_OK);
    exec(0, 5, OP_PUT, 8, 0, ST_OK);
    exec(0, 1, OP_PUT, 8, 0, ST_OK);
    exec(0, 5, OP_GET_NOWAIT, 8, 1, ST_OK);
    exec(0, 1, OP_GET_NOWAIT, 8, 2, ST_OK);
    a = env.make(0, 1, OP_GET_NOWAIT, 8, 3);
    b = env.make(1, 5, OP_PUT, 8, 131);
    offer(a);
    offer(b);
    wait_quiet();
    exec(0, 5, OP_GET_NOWAIT, 8, 4, ST_OK);
    exec(0, 1, OP_PUT, 8, 0, ST_OK);
    exec(0, 5, OP_PUT, 8, 0, ST_OK);
    a = env.make(0, 1, OP_GET_NOWAIT, 8, 5);
    b = env.make(1, 5, OP_GET_NOWAIT, 8, 132);
    offer(a);
    offer(b);
    wait_quiet();

    $display("register access among commands to its ring");
    config_ring(9, 50, 2, 9);
    for (int step = 0; step < 4; step++) begin
      bit [15:0] address;
      bit [31:0] wdata;
      bit write;
      for (int i = 0; i < 40; i++) offer(env.make(0, 9, (i % 2 == 0) ? OP_PUT : OP_GET_NOWAIT, 1 + (i * 3 + step) % 8, i % 16));
      clocks(2 + 3 * step);
      case (step)
        0: begin write = 0; address = env.ring_reg(9, REG_STATE); wdata = 0; end
        1: begin write = 1; address = env.ring_reg(9, REG_THRESHOLD); wdata = 3; end
        2: begin write = 1; address = env.ring_reg(9, REG_CONFIG); wdata = env.config_value(50, 2); end
        default: begin write = 0; address = env.ring_reg(9, REG_STATE); wdata = 0; end
      endcase
      reg_access(write, address, wdata, value, 0);
      wait_quiet();
      clocks(20);
      reg_read(env.ring_reg(9, REG_STATE), value);
    end

    $display("register space");
    wait_quiet();
    reg_read(BLOCK_ID_ADDR, value);
    if (env.reg_last_wait > 12) fail($sformatf("register acknowledge after %0d cycles with the core idle", env.reg_last_wait));
    for (int i = 1; i < 4; i++) reg_expect(BLOCK_ID_ADDR + 16'(i), {BLOCK_ID_TAG, 8'(lanes), BLOCK_REVISION}, "BLOCK_ID byte address");
    reg_write(BLOCK_ID_ADDR, 32'hffff_ffff);
    reg_expect(BLOCK_ID_ADDR, {BLOCK_ID_TAG, 8'(lanes), BLOCK_REVISION}, "BLOCK_ID after a write");
    reg_expect(16'h4004, 0, "unused address");
    reg_expect(16'h8000, 0, "unused address");
    reg_expect(16'hfffc, 0, "unused address");
    reg_write(16'h8010, env.config_value(77, 3));
    reg_write(16'hc014, 32'h55);
    reg_expect(env.ring_reg(1, REG_CONFIG), env.config_value(10, 2), "ring register after a write to an unused address");
    reg_expect(16'h8010, 0, "unused address after a write");
    reg_write(env.ring_reg(40, REG_CONFIG), 32'hfe20_ff96);
    reg_expect(env.ring_reg(40, REG_CONFIG), env.config_value(150, 32), "unused bits of RING_CONFIG");
    reg_write(env.ring_reg(40, REG_THRESHOLD) + 16'd2, 32'hffff_f0a0);
    reg_expect(env.ring_reg(40, REG_THRESHOLD) + 16'd1, 32'h0a0, "threshold with unused bits, byte address");
    exec(0, 40, OP_PUT, 8, 0, ST_OK);
    reg_write(env.ring_reg(40, REG_STATE), 32'hffff_ffff);
    reg_write(env.ring_reg(40, REG_WAITER), 32'hffff_ffff);
    reg_expect(env.ring_reg(40, REG_STATE), {4'b0, 12'd8, 16'd0}, "RING_STATE after a write");
    reg_expect(env.ring_reg(40, REG_WAITER), 0, "RING_WAITER after a write");

    $display("forward from two commands back");
    forward_two_back();
    $display("RING_CONFIG size above 256");
    size_above_limit();
  endtask

  // Thresholds, parking, wake-ups and refused commands
  task automatic test_wake();
    bit [31:0] value;
    int threads [7] = '{3, 7, 77, 127, 130, 200, 255};

    $display("threshold above the limit of a one-block ring");
    config_ring(2, 0, 1, 8);
    reg_expect(env.ring_reg(2, REG_THRESHOLD), 1, "threshold of a one-block ring");
    exec(0, 2, OP_GET, 1, 10, ST_PARKED);
    exec(1, 2, OP_PUT, 4, 140, ST_OK);
    wait_wake(10);
    exec(1, 2, OP_PUT, 6, 140, ST_FULL);
    exec(0, 2, OP_GET, 4, 10, ST_OK);

    $display("threshold limits");
    config_ring(6, 10, 3, 4095);
    reg_expect(env.ring_reg(6, REG_THRESHOLD), 17, "threshold limit of 3 blocks");
    reg_write(env.ring_reg(6, REG_THRESHOLD), 17);
    reg_expect(env.ring_reg(6, REG_THRESHOLD), 17, "threshold at the limit");
    reg_write(env.ring_reg(6, REG_THRESHOLD), 18);
    reg_expect(env.ring_reg(6, REG_THRESHOLD), 17, "threshold one above the limit");
    reg_write(env.ring_reg(6, REG_THRESHOLD), 16);
    reg_expect(env.ring_reg(6, REG_THRESHOLD), 16, "threshold below the limit");
    config_ring(10, 20, 16, 120);
    reg_expect(env.ring_reg(10, REG_THRESHOLD), 120, "threshold of 16 blocks");
    reg_write(env.ring_reg(10, REG_CONFIG), env.config_value(20, 0));
    reg_expect(env.ring_reg(10, REG_THRESHOLD), 120, "threshold kept at size 0");
    reg_write(env.ring_reg(10, REG_THRESHOLD), 3000);
    reg_expect(env.ring_reg(10, REG_THRESHOLD), 3000, "threshold written at size 0");
    reg_write(env.ring_reg(10, REG_THRESHOLD), 120);
    reg_write(env.ring_reg(10, REG_CONFIG), env.config_value(20, 2));
    reg_expect(env.ring_reg(10, REG_THRESHOLD), 9, "threshold after a move from 16 to 0 to 2 blocks");
    reg_write(env.ring_reg(14, REG_THRESHOLD), 1000);
    reg_expect(env.ring_reg(14, REG_THRESHOLD), 1000, "threshold before size");
    reg_write(env.ring_reg(14, REG_CONFIG), env.config_value(40, 4));
    reg_expect(env.ring_reg(14, REG_THRESHOLD), 25, "threshold after the size");
    reg_write(env.ring_reg(14, REG_CONFIG), env.config_value(40, 8));
    reg_expect(env.ring_reg(14, REG_THRESHOLD), 25, "threshold after a larger size");

    $display("lowering a threshold wakes");
    config_ring(18, 60, 4, 16);
    exec(0, 18, OP_GET, 4, 11, ST_PARKED);
    exec(0, 18, OP_PUT, 8, 12, ST_OK);
    clocks(100);
    if (!parked[11]) fail("thread woken below the threshold");
    reg_write(env.ring_reg(18, REG_THRESHOLD), 12);
    clocks(100);
    if (!parked[11]) fail("thread woken by a threshold above the count");
    reg_write(env.ring_reg(18, REG_THRESHOLD), 4);
    wait_wake(11);
    exec(0, 18, OP_GET, 4, 11, ST_OK);
    reg_write(env.ring_reg(18, REG_THRESHOLD), 0);
    exec(1, 18, OP_GET, 8, 140, ST_PARKED);
    exec(0, 18, OP_PUT, 1, 12, ST_OK);
    wait_wake(140);

    $display("several threads of both halves on one ring");
    config_ring(22, 80, 8, 20);
    foreach (threads[i]) exec(threads[i] >= 128, 22, OP_GET, 8, threads[i], ST_PARKED);
    reg_expect(env.ring_reg(22, REG_WAITER), {1'b1, 23'b0, 8'd255}, "last waiter");
    exec(0, 22, OP_GET, 1, 3, ST_ERROR);
    exec(0, 22, OP_GET_NOWAIT, 1, 3, ST_ERROR);
    exec(0, 22, OP_PUT, 1, 3, ST_OK);
    exec(1, 22, OP_PUT, 8, 255, ST_OK);
    exec(0, 22, OP_PUT, 8, 30, ST_OK);
    clocks(60);
    foreach (threads[i]) if (!parked[threads[i]]) fail($sformatf("thread 0x%02h woken at count 17", threads[i]));
    exec(1, 22, OP_PUT, 3, 160, ST_OK);
    foreach (threads[i]) wait_wake(threads[i]);
    clocks(50);
    foreach (threads[i]) begin
      if (wakes_seen[threads[i]] != 1) fail($sformatf("thread 0x%02h woken %0d times", threads[i], wakes_seen[threads[i]]));
      offer(env.make(threads[i] >= 128, 22, OP_GET, 2, threads[i]));
    end
    wait_quiet();
    reg_expect(env.ring_reg(22, REG_WAITER), {1'b0, 23'b0, 8'd255}, "waiter after the wake-up");

    $display("a write of RING_CONFIG wakes");
    reg_write(env.ring_reg(22, REG_CONFIG), env.config_value(80, 8));
    exec(0, 22, OP_GET, 1, 20, ST_PARKED);
    exec(1, 22, OP_GET, 1, 150, ST_PARKED);
    exec(0, 22, OP_GET_NOWAIT, 1, 21, ST_EMPTY);
    reg_expect(env.ring_reg(22, REG_WAITER), {1'b1, 23'b0, 8'd150}, "waiter after GET_NOWAIT");
    reg_write(env.ring_reg(22, REG_CONFIG), env.config_value(80, 8));
    wait_wake(20);
    wait_wake(150);
    exec(0, 22, OP_GET, 1, 20, ST_PARKED);
    reg_write(env.ring_reg(22, REG_CONFIG), env.config_value(80, 0));
    wait_wake(20);
    exec(0, 22, OP_GET, 1, 20, ST_ERROR);
    reg_write(env.ring_reg(22, REG_CONFIG), env.config_value(80, 8));

    $display("a refused GET keeps the thread parked");
    exec(0, 22, OP_GET, 4, 40, ST_PARKED);
    exec(0, 22, OP_GET, 1, 40, ST_ERROR);
    exec(0, 23, OP_GET, 1, 40, ST_ERROR);
    reg_expect(env.ring_reg(22, REG_WAITER), {1'b1, 23'b0, 8'd40}, "waiter after a refused GET");
    reg_write(env.ring_reg(22, REG_THRESHOLD), 4);
    exec(0, 22, OP_PUT, 4, 40, ST_OK);
    wait_wake(40);
    clocks(40);
    if (wakes_seen[40] != 1) fail("thread 0x28 woken more than once");

    $display("GET while a GET is in flight");
    a_pair(0, 22, 41);
    a_pair(1, 22, 170);
    exec(0, 22, OP_GET_NOWAIT, 8, 41, -1);

    $display("refused commands");
    for (int op = 0; op < 4; op++) begin
      int counts [8] = '{0, 9, 10, 11, 12, 13, 14, 15};
      foreach (counts[i]) begin
        offer(env.make(0, 22, op, counts[i], 50));
        offer(env.make(1, 22, op, counts[i], 180));
      end
    end
    wait_quiet();
    for (int op = 0; op < 4; op++) begin
      exec(0, 23, op, 4, 51, ST_ERROR);
      exec(1, 27, op, 4, 181, ST_ERROR);
      exec(0, 22, op, 4, 8'h85, ST_ERROR);
      exec(1, 22, op, 4, 8'h05, ST_ERROR);
    end
    exec(0, 22, OP_RESERVED, 1, 52, ST_ERROR);
    exec(1, 22, OP_GET_NOWAIT, 1, 8'h85, -1);
    exec(0, 22, OP_GET_NOWAIT, 1, 8'h05, -1);
    reg_read(env.ring_reg(22, REG_STATE), value);
    reg_read(env.ring_reg(22, REG_WAITER), value);

    $display("wake-up and GET in one cycle");
    reg_write(env.ring_reg(22, REG_THRESHOLD), 1);
    for (int i = 0; i < 6; i++) exec(i % 2, 22, OP_GET, 8, (i % 2) ? 190 + i : 90 + i, -1);
    reflex_on = 1;
    exec(1, 22, OP_PUT, 8, 190, ST_OK);
    clocks(60);
    reflex_on = 0;
    wait_quiet();
    if (reflex_count == 0) fail("no GET issued in the cycle of its wake-up");

    $display("wake-up right after the park");
    wake_after_park();
    $display("busy bit of the parking GET");
    busy_owner();
    $display("an 8-entry PUT fits below the threshold");
    threshold_fit();
    $display("threshold across a move through size 0");
    threshold_moves();
  endtask

  // GET, PUT and a second GET of one thread, back to back
  task automatic a_pair(int port, int ring, int thread);
    rm_command first;
    rm_command second;
    first = env.make(port, ring, OP_GET, 2, thread);
    offer(first);
    offer(env.make(port, ring, OP_PUT, 2, thread));
    second = env.make(port, ring, OP_GET, 1, thread);
    offer(second);
    offer(env.make(port, ring, OP_PUT, 2, thread));
    wait_quiet();
    if (env.status_of[second.id] != ST_ERROR) fail("GET accepted while a GET of its thread was in flight");
  endtask

  // Core reset in mid-traffic
  task automatic core_reset_pulse(real fall_offset, real rise_offset, int hold_ring);
    rm_command first [2];
    for (int i = 0; i < 24; i++) begin
      for (int p = 0; p < 2; p++) begin
        int r = ring_pool[env.rnd.below(ring_pool.size())];
        rm_command c = env.make(p, r, env.rnd.chance(50) ? OP_PUT : OP_GET_NOWAIT, 1 + env.rnd.below(8), thread_base[p] + 40 + i);
        offer(c);
      end
    end
    clocks(6);
    #(fall_offset);
    rst_n = 1'b0;
    reset_fall_cycle = cyc;
    reset_stage = 1;
    core_closed = 1;
    env.sb.core_reset_start();
    $display("cycle %0d: rst_n falls", cyc);
    held_write_done = 0;
    fork
      hold_register_write(hold_ring, 9, 3);
    join_none
    clocks(12);
    first[0] = held[0];
    first[1] = held[1];
    if (first[0] == null || first[1] == null) fail("no command held on the ports during reset");
    #(rise_offset);
    rst_n = 1'b1;
    reset_rise_cycle = cyc;
    $display("cycle %0d: rst_n rises", cyc);
    for (int waited = 0; waited < 400 && reset_stage != 0; waited++) @(negedge clk);
    if (reset_stage != 0) fail("command ports did not open after reset");
    for (int p = 0; p < 2; p++) begin
      if (first[p] != null && first[p].xfer != ready_rise_cycle)
        fail($sformatf("held command on port %s not taken in the first cycle after reset", port_name(p)));
    end
    for (int waited = 0; waited < 2000 && !held_write_done; waited++) @(negedge clk);
    if (!held_write_done) fail("held register write not finished");
    reg_expect(env.ring_reg(hold_ring, REG_CONFIG), env.config_value(9, 3), "register written across the reset");
    mode[0] = MODE_IDLE;
    mode[1] = MODE_IDLE;
    wait_quiet();
    foreach (ring_pool[i]) reg_expect(env.ring_reg(ring_pool[i], REG_CONFIG), 0, "ring after reset");
  endtask

  // Core reset with no traffic after a PUT that woke its ring. The PUT is
  // the last command of its partition, so a command replayed when the
  // partition leaves reset would send the wake-up again.
  task automatic reset_after_wake();
    int ring;
    int thread;
    int earlier;
    ring = 1;
    while (ring inside {ring_pool} || ring inside {dead_rings}) ring += 4;
    thread = 140;
    config_ring(ring, 40, 1, 1);
    exec(1, ring, OP_GET, 1, thread, ST_PARKED);
    exec(0, ring, OP_PUT, 1, 10, ST_OK);
    wait_wake(thread);
    earlier = wakes_seen[thread];

    // Drop rst_n with the ports idle
    clocks(4);
    rst_n = 1'b0;
    reset_fall_cycle = cyc;
    reset_stage = 1;
    core_closed = 1;
    env.sb.core_reset_start();
    $display("cycle %0d: rst_n falls after the wake-up of thread 0x%02h on ring %0d", cyc, thread, ring);
    clocks(8);
    rst_n = 1'b1;
    reset_rise_cycle = cyc;
    $display("cycle %0d: rst_n rises", cyc);
    for (int waited = 0; waited < 400 && reset_stage != 0; waited++) @(negedge clk);
    if (reset_stage != 0) fail("command ports did not open after reset");

    // No wake-up crosses the reset
    clocks(100);
    if (wakes_seen[thread] != earlier)
      fail($sformatf("%0d wake-ups of thread 0x%02h after the core reset", wakes_seen[thread] - earlier, thread));
    reg_expect(env.ring_reg(ring, REG_WAITER), 0, "waiter after reset");
  endtask

  task automatic test_reset_core();
    build_ring_pool(4, 16);
    start_random(65, 65, 0);
    clocks(700);
    $display("%0d threads parked before the reset", parked_count());
    core_reset_pulse(0.2, 0.9, dead_rings[0]);
    stop_random();
    build_ring_pool(4, 16);
    start_random(65, 65, 0);
    clocks(600);
    $display("%0d threads parked before the reset", parked_count());
    core_reset_pulse(0.55, 0.1, dead_rings[1]);
    stop_random();
    build_ring_pool(4, 16);
    start_random(60, 60, 1);
    clocks(500);
    stop_random();
    read_back_pool();
    release_parked();
    reset_after_wake();
  endtask

  // Register reset in mid-access
  task automatic reg_reset_pulse(bit write, bit [15:0] address, bit [31:0] wdata, bit [31:0] after, int delay,
                                 real offset);
    bit [31:0] value;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    env.reg_busy = 1;
    env.slots.reg_open(address, cyc);
    env.sb.reg_start(write, address, wdata, cyc + 1, 0);
    repeat (delay) @(negedge reg_clk);
    #(offset);
    reg_rst_n = 1'b0;
    $display("cycle %0d: reg_rst_n falls, reg_ack %0d", cyc, reg_ack);
    env.sb.reg_abort(cyc + 1);
    repeat (4) @(posedge reg_clk);
    @(negedge reg_clk);
    if (reg_ack !== 1'b0) fail("reg_ack high four rising edges into the register reset");
    reg_req = 1'b0;
    repeat (4) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) fail("reg_ack high during the register reset");
    end
    #(offset);
    reg_rst_n = 1'b1;
    reg_ack_before = 0;
    reg_read(address, value);
    if (write) begin
      reg_write(address, after);
      reg_expect(address, after, "register written in the first access after the register reset");
    end
  endtask

  task automatic test_reset_reg();
    int r;
    build_ring_pool(4, 16);
    start_random(60, 60, 0);
    clocks(200);

    // Take a ring of two blocks or more, so that thresholds up to 9 are kept as written
    r = ring_pool[0];
    foreach (ring_pool[i]) if (ring_blocks[r] < 2) r = ring_pool[i];
    lock_ring(r);
    reg_reset_pulse(1, env.ring_reg(r, REG_THRESHOLD), 32'd3, 32'd5, 0, 2.3);
    reg_reset_pulse(1, env.ring_reg(r, REG_THRESHOLD), 32'd6, 32'd4, 3, 6.1);
    reg_reset_pulse(1, env.ring_reg(r, REG_THRESHOLD), 32'd1, 32'd2, 6, 1.0);
    reg_reset_pulse(1, env.ring_reg(r, REG_CONFIG), env.config_value(ring_base[r], 1), env.config_value(ring_base[r], 1), 2, 4.4);
    reg_reset_pulse(1, env.ring_reg(r, REG_CONFIG), env.config_value(ring_base[r], ring_blocks[r]),
                    env.config_value(ring_base[r], ring_blocks[r]), 12, 7.7);
    reg_reset_pulse(0, env.ring_reg(r, REG_STATE), 32'd0, 32'd0, 3, 3.3);
    locked[r] = 0;
    tap_idcode("after the register resets");
    clocks(300);
    stop_random();
    read_back_pool();
    release_parked();
  endtask

  // Park a few threads of both halves on two rings of the pool
  task automatic park_threads();
    int r1;
    int r2;
    r1 = ring_pool[0];
    r2 = ring_pool[ring_pool.size() - 1];
    foreach (ring_pool[i]) locked[ring_pool[i]] = 0;
    lock_ring(r1);
    lock_ring(r2);
    reg_write(env.ring_reg(r1, REG_CONFIG), env.config_value(ring_base[r1], ring_blocks[r1]));
    reg_write(env.ring_reg(r1, REG_THRESHOLD), 4095);
    reg_write(env.ring_reg(r2, REG_CONFIG), env.config_value(ring_base[r2], ring_blocks[r2]));
    reg_write(env.ring_reg(r2, REG_THRESHOLD), 4095);
    exec(0, r1, OP_GET, 8, 100, ST_PARKED);
    exec(1, r1, OP_GET, 8, 228, ST_PARKED);
    exec(0, r2, OP_GET, 8, 101, ST_PARKED);
    exec(1, r2, OP_GET, 8, 229, ST_PARKED);
    exec(0, r1, OP_PUT, 8, 102, ST_OK);
  endtask

  // After a BIST run: rings cleared, each parked thread woken once, traffic works
  task automatic after_bist(int hold_ring, rm_command first [2]);
    bit [31:0] value;
    for (int waited = 0; waited < 4000 && bist_stage != 0; waited++) @(negedge clk);
    if (bist_stage != 0) fail("command ports did not open after BIST");
    for (int p = 0; p < 2; p++) begin
      if (first[p] != null && first[p].xfer != ready_rise_cycle)
        fail($sformatf("held command on port %s not taken in the first cycle after BIST", port_name(p)));
    end
    for (int waited = 0; waited < 3000 && !held_write_done; waited++) @(negedge clk);
    if (!held_write_done) fail("held register write not finished after BIST");
    reg_expect(env.ring_reg(hold_ring, REG_CONFIG), env.config_value(9, 3), "register written across BIST");
    reg_write(env.ring_reg(hold_ring, REG_THRESHOLD), 11);
    reg_expect(env.ring_reg(hold_ring, REG_THRESHOLD), 11, "threshold after BIST");
    reg_write(env.ring_reg(hold_ring, REG_THRESHOLD), 2);
    wait_quiet();
    wait_owed();
    if (parked_count() != 0) fail($sformatf("%0d threads still parked after BIST", parked_count()));
    foreach (ring_pool[i]) begin
      reg_expect(env.ring_reg(ring_pool[i], REG_CONFIG), 0, "ring configuration after BIST");
      reg_expect(env.ring_reg(ring_pool[i], REG_STATE), 0, "ring state after BIST");
    end
    exec(0, hold_ring, OP_GET_NOWAIT, 1, 100, ST_EMPTY);
    exec(1, hold_ring, OP_GET, 1, 228, ST_PARKED);
    exec(0, hold_ring, OP_PUT, 3, 101, ST_OK);
    wait_wake(228);
    build_ring_pool(4, 16);
    start_random(60, 60, 1);
    clocks(400);
    stop_random();
    read_back_pool();
    release_parked();
  endtask

  // MBIST loaded in mid-traffic; commands held on both ports
  task automatic enter_bist(int hold_ring, int traffic, output rm_command first [2]);
    start_random(55, 55, 0);
    clocks(traffic);
    $display("%0d threads parked before BIST", parked_count());
    tap_ir(IR_MBIST);

    // Offer again on a port whose command was taken, if the ports were only back-pressured
    for (int tries = 0; tries < 4; tries++) begin
      int reopened;
      reopened = bist_reopened;
      for (int waited = 0; waited < 200 && bist_stage < 2; waited++) @(negedge clk);
      mode[0] = MODE_IDLE;
      mode[1] = MODE_IDLE;
      if (tries == 0 || held[0] == null) offer(env.make(0, ring_pool[1], OP_PUT, 2, 3));
      if (tries == 0 || held[1] == null) offer(env.make(1, ring_pool[1], OP_GET, 2, 131));
      clocks(3);
      if ((held[0] != null && held[1] != null) || bist_reopened == reopened) break;
      $display("cycle %0d: command ports open again after back-pressure", cyc);
    end
    first[0] = held[0];
    first[1] = held[1];
    if (first[0] == null || first[1] == null) fail("no command held on the ports during BIST");
    held_write_done = 0;
    fork
      hold_register_write(hold_ring, 9, 3);
    join_none
  endtask

  task automatic test_mbist();
    rm_command first [2];
    bit [63:0] value;
    tap_idcode("after reset");
    tap_idcode_paused();
    tap_bypass_check();
    tap_ir(IR_SCAN);
    tap_dr(4, 64'h6, value);
    if (value[3:0] != 4'hc) fail($sformatf("SCAN data register shifted out 0x%01h", value[3:0]));
    tap_ir(IR_IDCODE);
    tap_idcode("after SCAN");
    build_ring_pool(4, 16);
    park_threads();
    enter_bist(dead_rings[0], 200, first);
    bist_wait_done();
    $display("FIGURE bist_cycles %0d", bist_cycles);
    tap_ir(IR_IDCODE);
    after_bist(dead_rings[0], first);
    tap_idcode("after BIST");
  endtask

  // MBIST left while a long list of wake-ups drains, so that the run is
  // aborted before it starts, and loaded again during the restore that
  // follows. That load starts no run.
  task automatic reload_in_restore(int hold_ring, output rm_command first [2]);
    int ring;
    bit [255:0] listed;
    bit [63:0] value;
    bit out;
    longint loaded;
    int reads;

    // Park the free threads on one ring, then wake them with one PUT
    ring = free_ring();
    foreach (parked[t]) listed[t] = !parked[t];
    park_many(ring, 0);
    offer(env.make(0, ring, OP_PUT, 8, 102));
    enter_bist(hold_ring, 0, first);
    tap_ir(IR_IDCODE);
    if (parked_among(listed) == 0) fail("wake-ups drained before MBIST was left");
    $display("cycle %0d: %0d wake-ups of ring %0d still to send", cyc, parked_among(listed), ring);

    // Shift MBIST in and hold it in Pause-IR until the list is woken
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 4; i++) tap_step(i == 3, IR_MBIST[i], out);
    tap_step(0, 0, out);
    for (int waited = 0; waited < 200 && parked_among(listed) > 0; waited++) tap_step(0, 0, out);
    if (parked_among(listed) > 0) fail($sformatf("%0d threads of ring %0d never woken", parked_among(listed), ring));
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    restore_load = 1;
    note_ir(IR_MBIST);
    tap_step(0, 0, out);
    if (bist_stage != 3 || env.sb.wakes_owed() == 0) fail("MBIST loaded again after the restore had ended");

    // Poll the status for as long as a run may take
    loaded = env.update_ir_cycle;
    reads = 0;
    while (cyc - loaded < 20000) begin
      tap_dr(6, 64'h0, value);
      reads++;
      if (value[0]) begin
        fail($sformatf("BIST status 0b%06b after MBIST was loaded during the restore", value[5:0]));
        break;
      end
    end
    $display("cycle %0d: %0d status reads after the load", cyc, reads);
  endtask

  // Runs ended by another instruction, by done, by a core reset, and by
  // another instruction before the engines start
  task automatic test_mbist_abort();
    rm_command first [2];
    for (int run = 0; run < 4; run++) begin
      int hold_ring;
      if (run == 1) $display("a full run after the abort");
      if (run == 2) $display("core reset during a BIST run");
      if (run == 3) $display("MBIST left before the engines start, and loaded again during the restore");
      build_ring_pool(4, 16);
      park_threads();
      hold_ring = dead_rings[run % 2];
      if (run < 3) enter_bist(hold_ring, 200, first);
      case (run)
        0: begin
          tap_idle(60);
          if (cmda_ready || cmdb_ready) fail("command ports open in mid-run");
        end
        1: begin
          bist_wait_done();
          $display("FIGURE bist_cycles %0d", bist_cycles);
        end
        2: core_reset_in_bist();
        default: reload_in_restore(hold_ring, first);
      endcase
      tap_ir(run == 1 ? IR_BYPASS : IR_IDCODE);
      after_bist(hold_ring, first);
    end
  endtask

  // Instruction loads through Pause-IR, and scans that skip their shift
  task automatic tap_paths();
    bit [63:0] value;
    bit [3:0] captured;
    bit out;

    // Load IDCODE in two halves with stops in Pause-IR
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 1 || i == 3, IR_IDCODE[i], out);
      captured[i] = out;
      if (i == 1) begin
        tap_step(0, 0, out);
        tap_step(0, 0, out);
        tap_step(1, 0, out);
        tap_step(0, 0, out);
      end
    end
    tap_step(0, 0, out);
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    note_ir(IR_IDCODE);
    tap_step(0, 0, out);
    if (captured != 4'b0001) fail($sformatf("IR through Pause-IR captured 0b%04b", captured));
    if (env.tap_state != TAP_IDLE) fail("TAP not idle after the paused IR scan");
    tap_idcode("after an IR scan through Pause-IR");

    // Update-IR straight after Capture-IR loads the captured 0b0001, which selects BYPASS
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    note_ir(4'b0001);
    tap_step(0, 0, out);
    tap_dr(4, 64'h5, value);
    if (value[3:0] != 4'ha) fail($sformatf("instruction 0b0001 shifted out 0x%01h", value[3:0]));

    // Capture-DR straight to Update-DR leaves IDCODE in place
    tap_ir(IR_IDCODE);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    if (env.tap_state != TAP_IDLE) fail("TAP not idle after an empty DR scan");
    tap_idcode("after an empty DR scan");
  endtask

  // Ring of partition 3 outside the pool and the unconfigured rings
  function automatic int free_ring();
    int r;
    r = 1023;
    while (r inside {ring_pool} || r inside {dead_rings}) r -= 4;
    return r;
  endfunction

  // Park threads on one ring, then refuse a second GET of each. With
  // even_only set, only threads whose low three index bits have even parity
  // park, so a wake-up sent to a neighbour one index bit away finds it not
  // parked.
  task automatic park_many(int ring, bit even_only);
    rm_command first [256];
    int parked_before;
    int wanted;
    parked_before = parked_count();
    wanted = 0;
    config_ring(ring, 200, 1, 8);
    for (int t = 0; t < 256; t++) begin
      first[t] = null;
      if (even_only && ($countones(t[2:0]) % 2) == 1) continue;
      wanted++;
      if (!parked[t]) begin
        first[t] = env.make(t >= 128, ring, OP_GET, 8, t);
        offer(first[t]);
      end
    end
    wait_quiet();
    for (int t = 0; t < 256; t++) begin
      if (first[t] != null) env.check_status(first[t], ST_PARKED);
    end
    $display("cycle %0d: %0d threads parked, %0d of them before", cyc, parked_count(), parked_before);
    for (int t = 0; t < 256; t++) begin
      if (first[t] != null) offer(env.make(t >= 128, ring, (t % 3 == 0) ? OP_GET_NOWAIT : OP_GET, 1 + t % 8, t));
    end
    wait_quiet();
    if (parked_count() < wanted) fail($sformatf("%0d threads parked, expected %0d", parked_count(), wanted));
  endtask

  // Memory BIST with the stuck cells of +memory_fault, threads parked before it
  task automatic test_mbist_fail();
    rm_command first [2];
    int park_ring;
    $display("expected fail bits 0b%05b", fail_expected);
    tap_paths();

    $display("abort with every thread parked");
    build_ring_pool(4, 16);
    park_ring = free_ring();
    park_threads();
    park_many(park_ring, 0);
    enter_bist(dead_rings[0], 200, first);
    tap_idle(60);
    tap_ir(IR_IDCODE);
    after_bist(dead_rings[0], first);

    $display("full run with the threads of even index parity parked");
    build_ring_pool(4, 16);
    park_ring = free_ring();
    park_threads();
    park_many(park_ring, 1);
    enter_bist(dead_rings[1], 200, first);
    bist_wait_done();
    $display("FIGURE bist_cycles %0d", bist_cycles);
    tap_ir(IR_IDCODE);
    after_bist(dead_rings[1], first);
  endtask

  // TAP reset in mid-traffic, then during a BIST run
  task automatic test_reset_tap();
    rm_command first [2];
    bit value;
    build_ring_pool(4, 16);
    part_allowed[0][1] = 0;
    part_allowed[0][3] = 0;
    part_allowed[1][0] = 0;
    part_allowed[1][2] = 0;
    tap_idcode("before the TAP reset");
    start_random(70, 70, 0);
    clocks(100);
    tap_step(1, 0, value);
    tap_step(0, 0, value);
    tap_step(0, 0, value);
    for (int i = 0; i < 10; i++) tap_step(0, 0, value);
    ready_drops = 0;
    #3.3;
    trst_n = 1'b0;
    $display("cycle %0d: trst_n falls", cyc);
    repeat (5) @(negedge tck);
    #4.4;
    trst_n = 1'b1;
    env.tap_state = TAP_RESET;
    note_ir(IR_IDCODE);
    tap_idcode("in the first cycle after the TAP reset");
    clocks(100);
    if (ready_drops != 0) fail($sformatf("command ports not ready in %0d cycles around the TAP reset", ready_drops));
    mode[0] = MODE_IDLE;
    mode[1] = MODE_IDLE;
    wait_quiet();
    reg_write(env.ring_reg(dead_rings[2], REG_CONFIG), env.config_value(4, 2));
    reg_expect(env.ring_reg(dead_rings[2], REG_CONFIG), env.config_value(4, 2), "register after the TAP reset");
    for (int p = 0; p < 2; p++) for (int q = 0; q < 4; q++) part_allowed[p][q] = 1;

    $display("TAP reset during a BIST run");
    park_threads();
    enter_bist(dead_rings[0], 200, first);
    tap_idle(50);
    #2.2;
    trst_n = 1'b0;
    env.update_ir_cycle = cyc;
    $display("cycle %0d: trst_n falls during BIST", cyc);
    repeat (4) @(negedge tck);
    #1.7;
    trst_n = 1'b1;
    env.tap_state = TAP_RESET;
    note_ir(IR_IDCODE);
    after_bist(dead_rings[0], first);
    tap_idcode("after the aborted run");
  endtask

  // Two threads park on an empty ring just before the PUT that wakes it
  task automatic wake_after_park();
    rm_command first;
    rm_command second;
    rm_command put;
    config_ring(4, 0, 2, 1);
    for (int variant = 0; variant < 6; variant++) begin
      int delay = variant % 3;
      int port = variant / 3;
      int other = port ? 128 : 1;
      int earlier [2];
      earlier[0] = wakes_seen[0];
      earlier[1] = wakes_seen[other];
      first = env.make(0, 4, OP_GET, 1, 0);
      second = env.make(port, 4, OP_GET, 1, other);
      put = env.make(0, 4, OP_PUT, 1, 2);
      offer(first);
      if (port) begin
        idle_slot(0);
        idle_slot(1);
      end
      offer(second);
      repeat (delay) idle_slot(0);
      offer(put);
      wait_quiet();
      check_gap(first, second, 1, "GET of the second thread");
      check_gap(first, put, 2 + delay, "PUT after the parking GETs");
      env.check_status(first, ST_PARKED);
      env.check_status(second, ST_PARKED);
      env.check_status(put, ST_OK);
      foreach (earlier[i]) wait_wake(i ? other : 0, 600);
      clocks(40);
      foreach (earlier[i]) begin
        int t = i ? other : 0;
        if (wakes_seen[t] != earlier[i] + 1)
          fail($sformatf("thread 0x%02h woken %0d times after parking just before a PUT", t, wakes_seen[t] - earlier[i]));
        else if (wake_cycle[t] - put.xfer > 600)
          fail($sformatf("thread 0x%02h woken %0d cycles after the PUT", t, wake_cycle[t] - put.xfer));
      end
      exec(0, 4, OP_GET, 1, 0, ST_OK);
    end
  endtask

  // The busy bit belongs to the GET that set it: another command's response must not clear it
  task automatic busy_owner();
    int gaps [5] = '{0, 7, 8, 9, 12};
    rm_command first;
    rm_command middle;
    rm_command third;
    config_ring(8, 10, 2, 1);
    for (int variant = 0; variant < 10; variant++) begin
      int gap = gaps[variant % 5];
      bit second_get = variant >= 5;
      int earlier = wakes_seen[0];
      first = env.make(0, 4, OP_GET, 1, 0);
      middle = second_get ? env.make(0, 4, OP_GET, 1, 0) : env.make(0, 8, OP_PUT, 1, 0);
      third = env.make(0, 4, OP_GET, 1, 0);
      offer(first);
      offer(middle);
      repeat (gap) idle_slot(0);
      offer(third);
      wait_quiet();
      check_gap(first, middle, 1, "command after the parking GET");
      check_gap(middle, third, 1 + gap, "GET of a parked thread");
      env.check_status(first, ST_PARKED);
      env.check_status(middle, second_get ? ST_ERROR : ST_OK);
      env.check_status(third, ST_ERROR);
      if (!parked[0]) fail("thread 0x00 no longer parked after a refused GET");
      exec(0, 4, OP_PUT, 1, (variant % 2) ? 0 : 3, ST_OK);
      wait_wake(0, 600);
      clocks(40);
      if (wakes_seen[0] != earlier + 1) fail($sformatf("thread 0x00 woken %0d times", wakes_seen[0] - earlier));
      exec(0, 4, OP_GET, 1, 0, ST_OK);
    end
    for (int i = 0; i < 5; i++) exec(0, 8, OP_GET_NOWAIT, 1, 4, ST_OK);
  endtask

  // Below the threshold an 8-entry PUT always fits
  task automatic threshold_fit();
    int written [3] = '{8, 16, 4095};
    bit [31:0] threshold;
    for (int blocks = 1; blocks <= 3; blocks++) begin
      int count = 0;
      config_ring(4, 0, blocks, written[blocks - 1]);
      reg_read(env.ring_reg(4, REG_THRESHOLD), threshold);
      env.reg_check(env.ring_reg(4, REG_THRESHOLD), threshold, 8 * blocks - 7,
                    $sformatf("threshold %0d on %0d blocks", written[blocks - 1], blocks));
      do begin
        if (count < threshold) begin
          exec(1, 4, OP_PUT, 8, 140, ST_OK);
          exec(1, 4, OP_GET_NOWAIT, 8, 141, ST_OK);
        end
        exec(1, 4, OP_PUT, 1, 140, ST_OK);
        count++;
      end while (count < threshold);
    end
  endtask

  // A ring moved through size 0 keeps its threshold and its waiters are woken
  task automatic threshold_moves();
    localparam int WRITE = 0;
    localparam int READ = 1;
    localparam int COMMAND = 2;
    localparam int WOKEN = 3;
    localparam int STILL = 4;
    int waiters [2] = '{30, 160};
    int earlier [2];
    int steps [25][6];
    int wide = (16 << 16) | 100;
    int closed = 100;
    int moved_closed = 120;
    int moved = (2 << 16) | 120;

    // Steps: register offset and value, or port, opcode, count, thread and status
    steps = '{'{WRITE, REG_CONFIG, wide, 0, 0, 0},
              '{WRITE, REG_THRESHOLD, 100, 0, 0, 0},
              '{READ, REG_THRESHOLD, 100, 0, 0, 0},
              '{COMMAND, 0, OP_GET, 1, 30, ST_PARKED},
              '{COMMAND, 1, OP_GET, 4, 160, ST_PARKED},
              '{WRITE, REG_CONFIG, closed, 0, 0, 0},
              '{WOKEN, 0, 0, 0, 0, 0},
              '{READ, REG_THRESHOLD, 100, 0, 0, 0},
              '{COMMAND, 0, OP_GET, 1, 30, ST_ERROR},
              '{WRITE, REG_CONFIG, moved_closed, 0, 0, 0},
              '{WRITE, REG_THRESHOLD, 4000, 0, 0, 0},
              '{READ, REG_THRESHOLD, 4000, 0, 0, 0},
              '{WRITE, REG_THRESHOLD, 100, 0, 0, 0},
              '{WRITE, REG_CONFIG, moved, 0, 0, 0},
              '{READ, REG_CONFIG, moved, 0, 0, 0},
              '{READ, REG_THRESHOLD, 9, 0, 0, 0},
              '{COMMAND, 0, OP_GET, 1, 30, ST_PARKED},
              '{COMMAND, 1, OP_GET, 8, 160, ST_PARKED},
              '{COMMAND, 0, OP_PUT, 8, 31, ST_OK},
              '{STILL, 0, 0, 0, 0, 0},
              '{COMMAND, 0, OP_PUT, 1, 31, ST_OK},
              '{WOKEN, 0, 0, 0, 0, 0},
              '{COMMAND, 1, OP_GET, 8, 160, ST_OK},
              '{COMMAND, 0, OP_GET, 1, 30, ST_OK},
              '{STILL, 0, 0, 0, 0, 0}};
    foreach (waiters[i]) earlier[i] = wakes_seen[waiters[i]];
    foreach (steps[i]) begin
      case (steps[i][0])
        WRITE: reg_write(env.ring_reg(26, steps[i][1]), 32'(steps[i][2]));
        READ: reg_expect(env.ring_reg(26, steps[i][1]), 32'(steps[i][2]), $sformatf("step %0d of the move", i));
        COMMAND: exec(steps[i][1], 26, steps[i][2], steps[i][3], steps[i][4], steps[i][5]);
        WOKEN: foreach (waiters[t]) wait_wake(waiters[t], 600);
        default: begin
          clocks(100);
          foreach (waiters[t]) begin
            if (i < 20 && !parked[waiters[t]]) fail($sformatf("thread 0x%02h woken at count 8 of threshold 9", waiters[t]));
            if (i > 20 && wakes_seen[waiters[t]] != earlier[t] + 2)
              fail($sformatf("thread 0x%02h woken %0d times, expected 2", waiters[t], wakes_seen[waiters[t]] - earlier[t]));
          end
        end
      endcase
    end
  endtask

  // GET_NOWAIT two cycles after the PUT to its ring, with another ring, a bubble or another partition between
  task automatic forward_two_back();
    int first_ring [8] = '{4, 4, 4, 4, 8, 8, 12, 4};
    int middle_ring [8] = '{8, 12, -1, 17, 12, 16, 8, 8};
    rm_command put;
    rm_command middle;
    rm_command get;
    int rings [5] = '{4, 8, 12, 16, 17};
    foreach (rings[i]) config_ring(rings[i], 200 + 2 * i, 2, 9);
    for (int variant = 0; variant < 16; variant++) begin
      int first = first_ring[variant % 8];
      int other = middle_ring[variant % 8];
      int port = (variant % 8 == 7) ? 1 : 0;
      int op = (variant < 8) ? OP_PUT : OP_GET_NOWAIT;
      put = env.make(0, first, OP_PUT, 1, 4);
      get = env.make(0, first, OP_GET_NOWAIT, 1, 6);
      offer(put);
      if (other < 0) begin
        idle_slot(0);
      end else begin
        if (port) begin
          idle_slot(0);
          idle_slot(1);
        end
        middle = env.make(port, other, op, 1, port ? 133 : 5);
        offer(middle);
      end
      offer(get);
      wait_quiet();
      check_gap(put, get, 2, "GET_NOWAIT after its PUT");
      if (other >= 0) check_gap(put, middle, 1, "command between PUT and GET_NOWAIT");
      env.check_status(put, ST_OK);
      env.check_status(get, ST_OK);
      if (other >= 0 && op == OP_PUT) exec(0, other, OP_GET_NOWAIT, 1, 7, ST_OK);
    end
  endtask

  // RING_CONFIG sizes above 256 are stored as 256
  task automatic size_above_limit();
    int writes [3][3] = '{'{REG_CONFIG, (300 << 16) | 5, (256 << 16) | 5},
                          '{REG_CONFIG, (511 << 16) | 5, (256 << 16) | 5},
                          '{REG_THRESHOLD, 4095, 2041}};
    foreach (writes[i]) begin
      reg_write(env.ring_reg(3, writes[i][0]), 32'(writes[i][1]));
      reg_expect(env.ring_reg(3, writes[i][0]), 32'(writes[i][2]), $sformatf("register 0x%01h written with 0x%08h", writes[i][0], writes[i][1]));
    end

    // Fill all 2,048 entries, then take them back
    for (int phase = 0; phase < 2; phase++) begin
      for (int i = 0; i < 256; i++) offer(env.make(1, 3, phase ? OP_GET_NOWAIT : OP_PUT, 8, phase ? 201 + i % 32 : 200));
      wait_quiet();
      exec(1, 3, phase ? OP_GET_NOWAIT : OP_PUT, 1, 200, phase ? ST_EMPTY : ST_FULL);
    end
  endtask

  // Core reset in the middle of a BIST run: no done, no fail, ports closed while MBIST is loaded
  task automatic core_reset_in_bist();
    bit [63:0] value;
    for (int waited = 0; waited < 2000 && bist_stage < 3; waited++) @(negedge clk);
    for (int poll = 0; cyc - bist_load_cycle < 25000; poll++) begin
      tap_idle(poll == 0 ? 20 : 200);
      tap_dr(6, 64'h0, value);
      if (value[5:0] != 0) fail($sformatf("BIST status 0b%06b %0s the core reset", value[5:0], poll == 0 ? "before" : "after"));
      if (cmda_ready || cmdb_ready) fail("command ports open while MBIST is loaded");

      // Drop rst_n between edges while the engines run
      if (poll == 0) begin
        @(negedge clk);
        #0.3;
        rst_n = 1'b0;
        reset_fall_cycle = cyc;
        reset_stage = 1;
        env.sb.core_reset_start();
        $display("cycle %0d: rst_n falls during BIST", cyc);
        clocks(12);
        #0.4;
        rst_n = 1'b1;
        reset_rise_cycle = cyc;
        $display("cycle %0d: rst_n rises", cyc);
      end
    end
    if (held_write_done) fail("register write acknowledged while MBIST is loaded");
  endtask

  // Wait for the command ports after a BIST run or a TAP reset
  task automatic wait_ports_open(int limit = 4000);
    int waited;
    waited = 0;
    while (!(bist_stage == 0 && cmda_ready === 1'b1 && cmdb_ready === 1'b1) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (bist_stage != 0 || cmda_ready !== 1'b1 || cmdb_ready !== 1'b1) begin
      fail($sformatf("command ports still closed %0d cycles after the run", limit));
      bist_stage = 0;
      core_closed = 0;
    end
  endtask

  // Stretch tck once so that the falling edge in the next Update-IR, 19 half
  // periods after this rising edge, comes phase_ns after a rising edge of clk.
  // The TAP must be in Run-Test/Idle, where the extra edge keeps it.
  task automatic tck_phase(real phase_ns);
    real offset;
    @(posedge tck);
    offset = $realtime + 19.0 * tck_half - last_clk_rise;
    offset -= clk_period * $floor(offset / clk_period);
    tck_stretch = phase_ns - offset;
    if (tck_stretch < 0.0) tck_stretch += clk_period;
  endtask

  // Read the status of a new run until done. The first capture comes
  // 3.5 tck periods after the Update-IR, plus idle_steps periods.
  task automatic status_until_done(int idle_steps);
    bit [63:0] value;
    int polls;
    real periods;
    tap_idle(idle_steps);
    polls = 0;
    do begin
      tap_dr(6, 64'h0, value);
      polls++;
      if (polls == 1) begin
        periods = (capture_time - update_fall_time) / (2.0 * tck_half);
        $display("cycle %0d: first capture, %0.1f tck periods after the Update-IR, reads 0b%06b with %0d wake-ups to come",
                 capture_cycle, periods, value[5:0], capture_parked);
        if (value[0])
          fail($sformatf("status 0b%06b in the first capture of a new run, %0d cycles after the Update-IR",
                         value[5:0], capture_cycle - update_fall_cycle));
      end
    end while ((!value[0] || polls == 1) && cyc - update_fall_cycle < 30000);
    parked_at_done = capture_parked;
    if (!value[0]) begin
      fail("memory BIST not done within 30000 cycles");
      return;
    end
    bist_done_seen = 1;
    $display("cycle %0d: done in capture %0d, %0d cycles after the Update-IR, status 0b%06b", capture_cycle, polls,
             capture_cycle - update_fall_cycle, value[5:0]);
    if (value[5:1] != fail_expected) fail($sformatf("memory BIST fail bits 0b%05b, expected 0b%05b", value[5:1], fail_expected));
  endtask

  task automatic put_rings_later(real delay_ns);
    #(delay_ns);
    for (int r = 0; r < 8; r++) begin
      ring_puts[r] = env.make(r / 4, r, OP_PUT, 8, 128 * (r / 4) + r);
      offer(ring_puts[r]);
    end
  endtask

  // Every thread parks on one of rings 0 to 7, and a PUT to each ring makes
  // all 256 wake-ups due as MBIST is loaded again
  task automatic status_after_wakes(int idle_steps);
    rm_command gets [256];
    int earlier [256];
    int wrong;

    // Park 32 threads on each ring
    for (int r = 0; r < 8; r++) config_ring(r, r, 1, 8);
    for (int t = 0; t < 256; t++) begin
      earlier[t] = wakes_seen[t];
      gets[t] = env.make(t / 128, t % 8, OP_GET, 8, t);
      offer(gets[t]);
    end
    wait_quiet();
    foreach (gets[t]) env.check_status(gets[t], ST_PARKED);
    if (parked_count() != 256) fail($sformatf("%0d threads parked, expected 256", parked_count()));

    // Offer the PUTs 31 cycles ahead of the falling edge in Update-IR, 19 half
    // periods after this edge, so that they transfer about 30 cycles ahead
    @(posedge tck);
    fork
      put_rings_later(19.0 * tck_half - 31.0 * clk_period);
    join_none
    tap_ir(IR_MBIST);
    $display("cycle %0d: PUTs transferred %0d to %0d cycles before the Update-IR, %0d wake-ups to come", cyc,
             update_fall_cycle - ring_puts[0].xfer, update_fall_cycle - ring_puts[7].xfer, parked_count());
    if (parked_count() == 0) fail("every wake-up was sent before MBIST was loaded");

    // Read the status, then leave MBIST
    status_until_done(idle_steps);
    if (parked_at_done > 0)
      fail($sformatf("done read with %0d of the wake-ups due before the run still to come", parked_at_done));
    tap_ir(IR_BYPASS);
    wait_ports_open();
    wait_owed();
    clocks(100);

    // Check every response and wake-up
    foreach (ring_puts[r]) env.check_status(ring_puts[r], ST_OK);
    wrong = 0;
    for (int t = 0; t < 256; t++) begin
      if (wakes_seen[t] != earlier[t] + 1) begin
        wrong++;
        if (wrong <= 4) fail($sformatf("thread 0x%02h woken %0d times", t, wakes_seen[t] - earlier[t]));
      end
    end
    $display("cycle %0d: %0d of 256 threads woken once", cyc, 256 - wrong);
  endtask

  // Captures of a new run must not show the done bit of the run before
  task automatic test_mbist_status();
    int idle_steps [6] = '{0, 2, 4, 6, 8, 10};
    $display("complete run before the status runs");
    tap_ir(IR_MBIST);
    status_until_done(0);
    tap_ir(IR_BYPASS);
    wait_ports_open();
    foreach (idle_steps[i]) begin
      $display("status run %0d, first capture %0d.5 tck periods after the Update-IR", i + 1, 3 + idle_steps[i]);
      status_after_wakes(idle_steps[i]);
    end
  endtask

  // TAP reset while exactly d rising edges of clk have seen MBIST, counted
  // from the falling edge of tck in Update-IR
  task automatic reset_after_update(int d);
    bit [31:0] ring_config;
    bit [31:0] ring_state;
    int earlier;

    // Fill ring 0 with 5 entries and park thread 0x05 on empty ring 1
    config_ring(0, 0, 2, 9);
    exec(0, 0, OP_PUT, 5, 16, ST_OK);
    config_ring(1, 2, 1, 1);
    if (parked[5]) wait_wake(5);
    exec(0, 1, OP_GET, 8, 5, ST_PARKED);
    earlier = wakes_seen[5];

    // Load MBIST, then hold trst_n low for 4 tck cycles
    tap_ir_update(IR_MBIST);
    @(negedge tck);
    note_update_fall();
    tms = 1'b0;
    repeat (d) @(posedge clk);
    @(negedge clk);
    trst_n = 1'b0;
    tms = 1'b1;
    env.tap_state = TAP_RESET;
    env.update_ir_cycle = cyc;
    note_ir(IR_IDCODE);
    repeat (4) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;

    // Check the restore
    wait_ports_open();
    wait_owed();
    clocks(20);
    reg_read(env.ring_reg(0, REG_CONFIG), ring_config);
    reg_read(env.ring_reg(0, REG_STATE), ring_state);
    $display("d %0d: ring 0 reads 0x%08h and 0x%08h, %0d wake-ups of thread 0x05", d, ring_config, ring_state,
             wakes_seen[5] - earlier);
    if (ring_config != 0 || ring_state != 0 || wakes_seen[5] != earlier + 1)
      fail($sformatf("core not restored after a TAP reset %0d clk edges after the Update-IR that loads MBIST", d));
  endtask

  task automatic write_after_update();
    bit [31:0] unused;
    @(negedge tck);
    repeat (12) @(posedge clk);
    reg_access(1, env.ring_reg(5, REG_CONFIG), env.config_value(0, 2), unused, 0, 4000);
    held_write_done = 1;
  endtask

  // Register write raised 12 clk cycles after the Update-IR that loads MBIST,
  // with tck at 5 MHz: it must wait for the ports to open after the restore
  task automatic write_in_slow_update();
    bit unused;
    bit [31:0] value;
    longint loaded;
    tck_half = 100.0;
    tap_idle(2);
    config_ring(5, 0, 1, 1);
    held_write_done = 0;
    tap_ir_update(IR_MBIST);
    fork
      write_after_update();
    join_none
    tap_step(0, 0, unused);
    loaded = update_fall_cycle;
    $display("cycle %0d: write of RING_CONFIG of ring 5 requested %0d cycles after the Update-IR", reg_req_cycle,
             reg_req_cycle - loaded);
    status_until_done(0);
    tap_ir(IR_BYPASS);
    wait_ports_open();
    if (reg_ack_cycle > reg_req_cycle && reg_ack_cycle < ready_rise_cycle)
      fail($sformatf("register write requested while MBIST was loaded acknowledged in cycle %0d, before the ports opened in cycle %0d",
                     reg_ack_cycle, ready_rise_cycle));
    for (int waited = 0; waited < 3000 && !held_write_done; waited++) @(negedge clk);
    if (!held_write_done) fail("held register write not finished after the ports opened");
    reg_read(env.ring_reg(5, REG_CONFIG), value);
    $display("cycle %0d: RING_CONFIG of ring 5 reads 0x%08h", cyc, value);
    env.reg_check(env.ring_reg(5, REG_CONFIG), value, env.config_value(0, 2), "RING_CONFIG of ring 5 written while MBIST was loaded");
  endtask

  // Complete runs with the Update-IRs at spread phases of tck against clk
  task automatic port_delays(real half_ns, int phases);
    tck_half = half_ns;
    tap_idle(2);
    for (int i = 0; i < phases; i++) begin
      tck_phase(clk_period * (real'(i) + 0.5) / real'(phases));
      tap_ir(IR_MBIST);
      status_until_done(0);
      tck_phase(clk_period * (real'((i + phases / 2) % phases) + 0.5) / real'(phases));
      tap_ir(IR_BYPASS);
      wait_ports_open();
    end
  endtask

  // A new instruction is current from the falling edge of tck in Update-IR
  task automatic test_tap_update();
    // Close by the 4th rising edge of clk and open by the 5th; every load is measured
    int edge_limit [2] = '{4, 5};
    int loads [2] = '{30 + 1 + 8 + 4, 1 + 8 + 4};
    port_delays_on = 1;
    $display("TAP reset after the Update-IR that loads MBIST, tck at 50 MHz");
    for (int d = 1; d <= 30; d++) reset_after_update(d);
    port_delay_lines = 1;
    $display("register write after the Update-IR that loads MBIST, tck at 5 MHz");
    write_in_slow_update();
    $display("port delays, tck at 50 MHz");
    port_delays(10.055, 8);
    $display("port delays, tck at 5 MHz");
    port_delays(100.0, 4);
    tck_half = 10.055;

    // Report the delays from the falling edge of tck in Update-IR
    for (int kind = 0; kind < 2; kind++) begin
      $display("ports %s at clk edges %0d to %0d after the Update-IR, %0.2f to %0.2f clk periods, %0d loads",
               delay_name(kind), delay_edges_min[kind], delay_edges_max[kind],
               delay_periods_min[kind], delay_periods_max[kind], delay_loads[kind]);
      if (delay_loads[kind] != loads[kind])
        fail($sformatf("%0d port delays measured, expected %0d", delay_loads[kind], loads[kind]));
      if (delay_edges_max[kind] > edge_limit[kind])
        fail($sformatf("ports %s %0d clk edges after the Update-IR, limit %0d", delay_name(kind),
                       delay_edges_max[kind], edge_limit[kind]));
    end
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "rings": test_rings();
      "wake": test_wake();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_tap": test_reset_tap();
      "mbist": test_mbist();
      "mbist_abort": test_mbist_abort();
      "mbist_fail": test_mbist_fail();
      "mbist_status": test_mbist_status();
      "tap_update": test_tap_update();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Watchdog
  initial begin
    #2ms;
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    test_name = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    env = new(seed);
    env.verbose = $test$plusargs("verbose");
    init();
    $display("test %s, seed %0d", test_name, seed);
    power_up();
    read_block_id();
    run_test(test_name);
    finish_run();
  end

endmodule
