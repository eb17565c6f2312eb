// Reference model self-test
`timescale 1ns/1ps

module rm_ref_selftest;
  import rm_ref::*;

  int checks;
  int failures;
  longint next_id;
  int unsigned serial;

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL: %s", what);
    end
  endfunction

  function automatic rm_command command(int port, int ring, int op, int count, int thread, longint xfer);
    rm_command c = new();
    c.port = port;
    c.ring = ring;
    c.op = op;
    c.count = count;
    c.thread = thread;
    c.top_error = 0;
    c.xfer = xfer;
    c.id = next_id;
    next_id++;
    for (int i = 0; i < 8; i++) begin
      c.data[64 * i +: 64] = rxbd(serial);
      serial++;
    end
    return c;
  endfunction

  function automatic rm_response response(rm_command c, int status, logic [511:0] data, longint cycle);
    rm_response r = new();
    r.command = c;
    r.status = status;
    r.data = data;
    r.cycle = cycle;
    return r;
  endfunction

  function automatic bit [31:0] config_value(int base, int blocks);
    return {7'b0, 9'(blocks), 8'b0, 8'(base)};
  endfunction

  // Ring state on its own
  task automatic state_checks();
    rm_state s = new();
    rm_command put;
    rm_command get;
    int status;
    logic [511:0] data;
    bit [31:0] value;

    $display("ring across the end of the bank rows");
    void'(s.register(1, 16'(16 * 4), config_value(250, 8), 8, 0));
    check(s.register(0, 16'(16 * 4), 0, 8, 0) == config_value(250, 8), "RING_CONFIG read");
    for (int round = 0; round < 20; round++) begin
      int n = 1 + (round * 3) % 8;
      put = command(0, 4, OP_PUT, n, 1, 0);
      s.command(put, status, data);
      check(status == ST_OK && data == 0, "PUT answered OK with zero data");
      get = command(0, 4, OP_GET, n, 2, 0);
      s.command(get, status, data);
      check(status == ST_OK, "GET answered OK");
      for (int i = 0; i < 8; i++) begin
        check(data[64 * i +: 64] == (i < n ? put.data[64 * i +: 64] : 64'h0), $sformatf("lane %0d of GET %0d", i, n));
      end
    end
    check(s.slot(4, 63) == 0 * 2048 + 1 * 8 + 7, "slot of the last position wraps to block 1");

    $display("full, empty and park");
    for (int i = 0; i < 8; i++) begin
      put = command(1, 4, OP_PUT, 8, 1, 0);
      s.command(put, status, data);
      check(status == ST_OK, "fill");
    end
    put = command(1, 4, OP_PUT, 1, 1, 0);
    s.command(put, status, data);
    check(status == ST_FULL, "PUT on a full ring");
    value = s.register(0, 16'(16 * 4 + REG_STATE), 0, 8, 0);
    check(value[27:16] == 64, "count of a full ring");
    void'(s.register(1, 16'(16 * 4), config_value(250, 8), 8, 0));
    get = command(0, 4, OP_GET_NOWAIT, 1, 3, 0);
    s.command(get, status, data);
    check(status == ST_EMPTY, "GET_NOWAIT on an empty ring");
    get = command(0, 4, OP_GET, 1, 3, 0);
    s.command(get, status, data);
    check(status == ST_PARKED && s.waiting[4][3], "GET parks");
    check(s.register(0, 16'(16 * 4 + REG_WAITER), 0, 8, 0) == {1'b1, 23'b0, 8'd3}, "RING_WAITER");
    put = command(1, 4, OP_PUT, 1, 129, 100);
    s.command(put, status, data);
    check(s.due[3] == 1 && s.deadline[3] == 100 + WAKE_LIMIT && s.waiting[4] == 0, "PUT at threshold 0 wakes");

    $display("threshold limits");
    void'(s.register(1, 16'(16 * 8), config_value(0, 1), 8, 0));
    void'(s.register(1, 16'(16 * 8 + REG_THRESHOLD), 8, 8, 0));
    check(s.threshold[8] == 1, "one block limits the threshold to 1");
    void'(s.register(1, 16'(16 * 12), config_value(20, 16), 8, 0));
    void'(s.register(1, 16'(16 * 12 + REG_THRESHOLD), 120, 8, 0));
    void'(s.register(1, 16'(16 * 12), config_value(20, 0), 8, 0));
    check(s.threshold[12] == 120, "size 0 keeps the threshold");
    void'(s.register(1, 16'(16 * 12), config_value(20, 2), 8, 0));
    check(s.threshold[12] == 9, "size 2 limits the threshold to 9");
    void'(s.register(1, 16'(16 * 16 + REG_THRESHOLD), 3000, 8, 0));
    check(s.threshold[16] == 3000, "threshold before size");
    void'(s.register(1, 16'(16 * 1000), config_value(5, 300), 8, 0));
    check(s.register(0, 16'(16 * 1000), 0, 8, 0) == config_value(5, 256), "size above 256 stored as 256");

    $display("lowering a threshold wakes");
    void'(s.register(1, 16'(16 * 16), config_value(40, 4), 8, 0));
    void'(s.register(1, 16'(16 * 16 + REG_THRESHOLD), 16, 8, 0));
    get = command(0, 16, OP_GET, 4, 9, 0);
    s.command(get, status, data);
    put = command(0, 16, OP_PUT, 8, 10, 0);
    s.command(put, status, data);
    check(s.due[9] == 0, "no wake-up below the threshold");
    void'(s.register(1, 16'(16 * 16 + REG_THRESHOLD), 4, 8, 500));
    check(s.due[9] == 1 && s.deadline[9] == 500, "threshold write wakes");

    $display("refused commands");
    put = command(0, 16, OP_PUT, 9, 10, 0);
    s.command(put, status, data);
    check(status == ST_ERROR && s.count[16] == 8, "count 9 refused");
    put = command(0, 20, OP_PUT, 1, 10, 0);
    s.command(put, status, data);
    check(status == ST_ERROR, "unconfigured ring refused");
    put = command(0, 16, OP_RESERVED, 1, 10, 0);
    s.command(put, status, data);
    check(status == ST_ERROR, "opcode 3 refused");
    put = command(0, 16, OP_GET, 1, 10, 0);
    put.top_error = 1;
    s.command(put, status, data);
    check(status == ST_ERROR && s.count[16] == 8, "refused at the top");
    check(s.register(0, 16'h4000, 0, 6, 0) == 32'h524D_0601, "BLOCK_ID");
    check(s.register(0, 16'h4004, 0, 6, 0) == 0, "unused address");

    $display("restore after BIST");
    get = command(0, 16, OP_GET_NOWAIT, 8, 12, 0);
    s.command(get, status, data);
    check(status == ST_OK && s.count[16] == 0, "drain before the park");
    get = command(0, 16, OP_GET, 8, 11, 0);
    s.command(get, status, data);
    get = command(1, 16, OP_GET, 8, 140, 0);
    s.command(get, status, data);
    s.restore();
    check(s.due[11] == 1 && s.due[140] == 1 && s.size[16] == 0, "restore wakes and clears");
  endtask

  // Order freedom and detection of wrong outputs
  task automatic scoreboard_checks();
    rm_scoreboard sb = new();
    rm_command a;
    rm_command b;
    rm_command g;
    rm_response seen [$];
    int status;
    logic [511:0] data;
    int errors;

    sb.error_limit = 100;
    sb.reg_start(1, 16'(16 * 4), config_value(0, 2), 0, 1);
    sb.reg_finish(0, 5);
    sb.reg_tick(20);

    $display("two PUTs to one ring in one cycle");
    a = command(0, 4, OP_PUT, 4, 1, 30);
    b = command(1, 4, OP_PUT, 4, 129, 30);
    seen.push_back(response(a, ST_OK, 0, 39));
    seen.push_back(response(b, ST_OK, 0, 39));
    sb.respond(seen, 39);
    check(sb.states.size() == 2, "both orders kept");
    g = command(0, 4, OP_GET, 8, 2, 40);
    seen.delete();
    seen.push_back(response(g, ST_OK, {b.data[255:0], a.data[255:0]}, 49));
    sb.respond(seen, 49);
    check(sb.states.size() == 1 && sb.errors == 0, "B before A accepted and resolved");

    $display("wrong data is caught");
    a = command(0, 4, OP_PUT, 2, 1, 50);
    seen.delete();
    seen.push_back(response(a, ST_OK, 0, 59));
    sb.respond(seen, 59);
    g = command(0, 4, OP_GET, 2, 2, 60);
    seen.delete();
    seen.push_back(response(g, ST_OK, {a.data[127:64], a.data[63:0]} ^ 128'h1, 69));
    errors = sb.errors;
    sb.respond(seen, 69);
    check(sb.errors == errors + 1, "flipped bit reported");

    $display("missing wake-up is caught");
    g = command(0, 4, OP_GET, 1, 5, 70);
    seen.delete();
    seen.push_back(response(g, ST_PARKED, 0, 79));
    sb.respond(seen, 79);
    a = command(1, 4, OP_PUT, 1, 129, 80);
    seen.delete();
    seen.push_back(response(a, ST_OK, 0, 89));
    sb.respond(seen, 89);
    errors = sb.errors;
    sb.settle(80 + WAKE_LIMIT - 1);
    check(sb.errors == errors, "wake-up not yet late");
    sb.settle(80 + WAKE_LIMIT + 1);
    check(sb.errors == errors + 1, "late wake-up reported");

    $display("wake-up without cause is caught");
    errors = sb.errors;
    sb.wake_seen(77, 700);
    sb.settle(700 + EARLY_WAKE_LIMIT + 1);
    check(sb.errors == errors + 1, "wake-up without cause reported");

    $display("wake-up by a register write before its acknowledge");
    g = command(1, 4, OP_GET, 8, 140, 760);
    seen.delete();
    seen.push_back(response(g, ST_PARKED, 0, 769));
    sb.respond(seen, 769);
    errors = sb.errors;
    sb.reg_start(1, 16'(16 * 4 + REG_THRESHOLD), 0, 770, 0);
    sb.wake_seen(140, 780);
    sb.reg_finish(0, 790);
    sb.reg_tick(800);
    sb.settle(800);
    check(sb.errors == errors && sb.states.size() == 1 && sb.wakes_owed() == 0, "wake-up taken as caused by the write");

    $display("register read among commands to its ring");
    sb.reg_start(0, 16'(16 * 4 + REG_STATE), 0, 800, 0);
    for (int i = 0; i < 6; i++) begin
      a = command(0, 4, OP_PUT, 1, 1, 800 + i);
      seen.delete();
      seen.push_back(response(a, ST_OK, 0, 809 + i));
      sb.respond(seen, 809 + i);
    end
    check(sb.states.size() == 7, "one order for each position of the read");
    errors = sb.errors;
    sb.reg_finish({4'b0, 12'd3, 5'b0, 11'd10}, 812);
    sb.reg_tick(830);
    check(sb.errors == errors && sb.states.size() == 1, "read value picks one position");
  endtask

  initial begin
    checks = 0;
    failures = 0;
    next_id = 1;
    serial = 1;
    state_checks();
    scoreboard_checks();
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) $display("SELFTEST PASS");
    else $display("SELFTEST FAIL");
    $finish;
  end

endmodule
