// Top smoke test

`timescale 1ns/1ps

module olivine_rm_smoke_tb #(
    parameter LANES = 8
);

    localparam LATENCY = (LANES < 8) ? 10 : 9;
    localparam BEATS = (LANES < 8) ? 2 : 1;

    localparam [2:0] OK = 3'd0;
    localparam [2:0] FULL = 3'd1;
    localparam [2:0] EMPTY = 3'd2;
    localparam [2:0] PARKED = 3'd3;
    localparam [2:0] ERROR = 3'd4;

    // Clocks
    reg clk = 1'b0;
    reg reg_clk = 1'b0;
    reg tck = 1'b0;

    always #0.625 clk = !clk;
    always #5 reg_clk = !reg_clk;
    always #10 tck = !tck;

    reg rst_n = 1'b0;
    reg reg_rst_n = 1'b0;
    reg trst_n = 1'b0;

    // Ports
    reg          cmda_valid = 1'b0;
    wire         cmda_ready;
    reg  [9:0]   cmda_ring = 10'd0;
    reg  [1:0]   cmda_op = 2'd0;
    reg  [3:0]   cmda_count = 4'd0;
    reg  [7:0]   cmda_thread = 8'd0;
    reg  [511:0] cmda_data = 512'd0;
    wire         rspa_valid;
    wire [7:0]   rspa_thread;
    wire [2:0]   rspa_status;
    wire [511:0] rspa_data;
    wire         wakea_valid;
    wire [7:0]   wakea_thread;

    reg          cmdb_valid = 1'b0;
    wire         cmdb_ready;
    reg  [9:0]   cmdb_ring = 10'd0;
    reg  [1:0]   cmdb_op = 2'd0;
    reg  [3:0]   cmdb_count = 4'd0;
    reg  [7:0]   cmdb_thread = 8'd0;
    reg  [511:0] cmdb_data = 512'd0;
    wire         rspb_valid;
    wire [7:0]   rspb_thread;
    wire [2:0]   rspb_status;
    wire [511:0] rspb_data;
    wire         wakeb_valid;
    wire [7:0]   wakeb_thread;

    reg          reg_req = 1'b0;
    reg          reg_we = 1'b0;
    reg  [15:0]  reg_addr = 16'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire         reg_ack;
    wire [31:0]  reg_rdata;

    reg          tms = 1'b1;
    reg          tdi = 1'b0;
    wire         tdo;

    wire [13:0]  scan_out;

    olivine_rm #(.LANES(LANES)) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .cmda_valid   (cmda_valid),
        .cmda_ready   (cmda_ready),
        .cmda_ring    (cmda_ring),
        .cmda_op      (cmda_op),
        .cmda_count   (cmda_count),
        .cmda_thread  (cmda_thread),
        .cmda_data    (cmda_data),
        .rspa_valid   (rspa_valid),
        .rspa_thread  (rspa_thread),
        .rspa_status  (rspa_status),
        .rspa_data    (rspa_data),
        .wakea_valid  (wakea_valid),
        .wakea_thread (wakea_thread),
        .cmdb_valid   (cmdb_valid),
        .cmdb_ready   (cmdb_ready),
        .cmdb_ring    (cmdb_ring),
        .cmdb_op      (cmdb_op),
        .cmdb_count   (cmdb_count),
        .cmdb_thread  (cmdb_thread),
        .cmdb_data    (cmdb_data),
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
        .scan_en      (1'b0),
        .scan_in      (14'd0),
        .scan_out     (scan_out)
    );

    // ------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------
    integer cycle = 0;
    integer errors = 0;
    integer checks = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string what);
        begin
            errors = errors + 1;
            $display("FAIL at cycle %0d: %s", cycle, what);
        end
    endtask

    task automatic check(input bit condition, input string what);
        begin
            checks = checks + 1;
            if (!condition) begin
                fail(what);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Command drivers and response checkers, one per port
    // ------------------------------------------------------------------
    typedef struct packed {
        reg [9:0]   ring;
        reg [1:0]   op;
        reg [3:0]   count;
        reg [7:0]   thread;
        reg [511:0] data;
        reg [2:0]   status;
        reg [511:0] expected;
        reg         timed;
    } command_t;

    typedef struct packed {
        integer     transfer;
        reg [7:0]   thread;
        reg [2:0]   status;
        reg [511:0] expected;
        reg         timed;
    } pending_t;

    command_t to_send [0:1][$];
    pending_t in_flight [0:1][$];
    integer   last_transfer [0:1] = '{0, 0};
    integer   responses [0:1] = '{0, 0};
    reg [7:0] wake_seen [$];
    bit       moved [0:1];

    // Present queued commands back to back
    always @(negedge clk) begin
        if (!cmda_valid || moved[0]) begin
            moved[0] = 1'b0;
            if (to_send[0].size() > 0) begin
                cmda_valid <= 1'b1;
                cmda_ring <= to_send[0][0].ring;
                cmda_op <= to_send[0][0].op;
                cmda_count <= to_send[0][0].count;
                cmda_thread <= to_send[0][0].thread;
                cmda_data <= to_send[0][0].data;
            end else begin
                cmda_valid <= 1'b0;
            end
        end
        if (!cmdb_valid || moved[1]) begin
            moved[1] = 1'b0;
            if (to_send[1].size() > 0) begin
                cmdb_valid <= 1'b1;
                cmdb_ring <= to_send[1][0].ring;
                cmdb_op <= to_send[1][0].op;
                cmdb_count <= to_send[1][0].count;
                cmdb_thread <= to_send[1][0].thread;
                cmdb_data <= to_send[1][0].data;
            end else begin
                cmdb_valid <= 1'b0;
            end
        end
    end

    task automatic transferred(input integer port);
        pending_t entry;
        begin
            entry.transfer = cycle;
            entry.thread = to_send[port][0].thread;
            entry.status = to_send[port][0].status;
            entry.expected = to_send[port][0].expected;
            entry.timed = to_send[port][0].timed;
            in_flight[port].push_back(entry);
            last_transfer[port] = cycle;
            moved[port] = 1'b1;
            void'(to_send[port].pop_front());
        end
    endtask

    task automatic responded(input integer port, input [7:0] thread, input [2:0] status, input [511:0] data);
        pending_t entry;
        begin
            responses[port] = responses[port] + 1;
            if (in_flight[port].size() == 0) begin
                fail($sformatf("port %0d: response for thread %0d without a command", port, thread));
            end else begin
                entry = in_flight[port].pop_front();
                if (entry.timed) begin
                    check(cycle - entry.transfer == LATENCY,
                          $sformatf("port %0d thread %0d: latency %0d", port, thread, cycle - entry.transfer));
                end
                check(thread == entry.thread,
                      $sformatf("port %0d: thread %0d, expected %0d", port, thread, entry.thread));
                check(status == entry.status,
                      $sformatf("port %0d thread %0d: status %0d, expected %0d", port, thread, status, entry.status));
                check(data == entry.expected, $sformatf("port %0d thread %0d: data", port, thread));
            end
        end
    endtask

    always @(posedge clk) begin
        if (cmda_valid && cmda_ready) begin
            transferred(0);
        end
        if (cmdb_valid && cmdb_ready) begin
            transferred(1);
        end
        if (rspa_valid) begin
            responded(0, rspa_thread, rspa_status, rspa_data);
        end
        if (rspb_valid) begin
            responded(1, rspb_thread, rspb_status, rspb_data);
        end
        if (wakea_valid) begin
            wake_seen.push_back(wakea_thread);
        end
        if (wakeb_valid) begin
            wake_seen.push_back(wakeb_thread);
        end
    end

    function automatic [511:0] pattern(input integer ring, input integer first, input integer count);
        integer i;
        begin
            pattern = 512'd0;
            for (i = 0; i < count; i = i + 1) begin
                pattern[64*i +: 64] = {16'hA5A5, 16'(ring), 32'(first + i)};
            end
        end
    endfunction

    task automatic queue_command(input integer port, input [9:0] ring, input [1:0] op, input [3:0] count,
                                 input [7:0] thread, input [511:0] data, input [2:0] status,
                                 input [511:0] expected, input bit timed);
        command_t entry;
        begin
            entry.ring = ring;
            entry.op = op;
            entry.count = count;
            entry.thread = thread;
            entry.data = data;
            entry.status = status;
            entry.expected = expected;
            entry.timed = timed;
            to_send[port].push_back(entry);
        end
    endtask

    // Wait until every queued command has its response
    task automatic drain;
        integer waited;
        begin
            waited = 0;
            while ((to_send[0].size() + to_send[1].size() + in_flight[0].size() + in_flight[1].size()) > 0 && waited < 2000) begin
                @(posedge clk);
                waited = waited + 1;
            end
            check(waited < 2000, "all commands answered");
            @(posedge clk);
        end
    endtask

    // One command, waited for
    task automatic command(input integer port, input [9:0] ring, input [1:0] op, input [3:0] count,
                           input [7:0] thread, input [511:0] data, input [2:0] status,
                           input [511:0] expected, input string what);
        begin
            $display("smoke:   %s", what);
            queue_command(port, ring, op, count, thread, data, status, expected, 1'b1);
            drain();
        end
    endtask

    // Send one command so that it is transferred in a given cycle
    task automatic command_at(input integer port, input integer at, input [9:0] ring, input [1:0] op,
                              input [3:0] count, input [7:0] thread, input [2:0] status);
        begin
            while (cycle < at - 1) begin
                @(posedge clk);
            end
            queue_command(port, ring, op, count, thread, 512'd0, status, 512'd0, 1'b1);
        end
    endtask

    // ------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------
    task automatic reg_access(input bit write, input [15:0] addr, input [31:0] wdata, output [31:0] rdata);
        integer waited;
        begin
            @(negedge reg_clk);
            reg_we = write;
            reg_addr = addr;
            reg_wdata = wdata;
            reg_req = 1'b1;
            waited = 0;
            while (!reg_ack && waited < 2000) begin
                @(posedge reg_clk);
                waited = waited + 1;
            end
            if (!reg_ack) begin
                fail($sformatf("register access 0x%04h: no acknowledge", addr));
            end
            rdata = reg_rdata;
            @(negedge reg_clk);
            reg_req = 1'b0;
            while (reg_ack) begin
                @(posedge reg_clk);
            end
        end
    endtask

    task automatic reg_write(input [15:0] addr, input [31:0] wdata);
        reg [31:0] unused;
        begin
            reg_access(1'b1, addr, wdata, unused);
        end
    endtask

    task automatic reg_expect(input [15:0] addr, input [31:0] expected, input string what);
        reg [31:0] value;
        begin
            reg_access(1'b0, addr, 32'd0, value);
            check(value == expected, $sformatf("%s: read 0x%08h, expected 0x%08h", what, value, expected));
        end
    endtask

    // ------------------------------------------------------------------
    // TAP
    // ------------------------------------------------------------------
    task automatic tap_step(input bit mode, input bit data, output bit out);
        begin
            @(negedge tck);
            tms = mode;
            tdi = data;
            @(posedge tck);
            out = tdo;
        end
    endtask

    task automatic tap_reset;
        bit unused;
        integer i;
        begin
            for (i = 0; i < 6; i = i + 1) begin
                tap_step(1'b1, 1'b0, unused);
            end
            tap_step(1'b0, 1'b0, unused);
        end
    endtask

    // From Run-Test/Idle back to Run-Test/Idle
    task automatic tap_shift(input bit instruction, input integer length, input [31:0] value, output [31:0] result);
        bit out;
        integer i;
        begin
            result = 32'd0;
            tap_step(1'b1, 1'b0, out);
            if (instruction) begin
                tap_step(1'b1, 1'b0, out);
            end
            tap_step(1'b0, 1'b0, out);
            tap_step(1'b0, 1'b0, out);
            for (i = 0; i < length; i = i + 1) begin
                tap_step(i == length - 1, value[i], out);
                result[i] = out;
            end
            tap_step(1'b1, 1'b0, out);
            tap_step(1'b0, 1'b0, out);
        end
    endtask

    // ------------------------------------------------------------------
    // Test
    // ------------------------------------------------------------------
    integer t0;
    integer t1;
    integer i;
    reg [31:0] value;
    reg [31:0] status;
    bit woke_a;
    bit woke_b;

    initial begin
        // Resets
        $display("smoke: reset");
        repeat (8) @(posedge clk);
        rst_n = 1'b1;
        #30;
        reg_rst_n = 1'b1;
        trst_n = 1'b1;

        i = 0;
        while (!cmda_ready && i < 400) begin
            @(posedge clk);
            i = i + 1;
        end
        check(cmda_ready && cmdb_ready, "ports open after reset");
        check(!$isunknown({cmda_ready, cmdb_ready, rspa_valid, rspb_valid, wakea_valid, wakeb_valid, reg_ack, tdo}),
              "control outputs known after reset");
        $display("smoke: ports open %0d cycles after reset", i);

        // Configure rings 5 and 9 (partition 1), 6 and 10 (partition 2)
        $display("smoke: register writes");
        reg_write(16'h0050, {7'd0, 9'd2, 8'd0, 8'd0});
        reg_write(16'h0060, {7'd0, 9'd1, 8'd0, 8'd0});
        reg_write(16'h0090, {7'd0, 9'd2, 8'd0, 8'd4});
        reg_write(16'h00A0, {7'd0, 9'd1, 8'd0, 8'd8});
        reg_write(16'h0094, 32'd4);
        reg_expect(16'h0050, {7'd0, 9'd2, 8'd0, 8'd0}, "ring 5 config");
        reg_expect(16'h0094, 32'd4, "ring 9 threshold");
        reg_expect(16'h4000, {16'h524D, 8'(LANES), 8'h01}, "block id");
        reg_expect(16'h8000, 32'd0, "unused address");

        // PUT then GET on two rings, one per port
        $display("smoke: put and get");
        command(0, 10'd5, 2'd0, 4'd3, 8'd1, pattern(5, 0, 3), OK, 512'd0, "put A ring 5");
        command(1, 10'd6, 2'd0, 4'd8, 8'd129, pattern(6, 0, 8), OK, 512'd0, "put B ring 6");
        command(0, 10'd5, 2'd1, 4'd2, 8'd2, 512'd0, OK, pattern(5, 0, 2), "get A ring 5");
        command(1, 10'd6, 2'd2, 4'd8, 8'd130, 512'd0, OK, pattern(6, 0, 8), "get B ring 6");
        command(1, 10'd6, 2'd2, 4'd1, 8'd130, 512'd0, EMPTY, 512'd0, "get-nowait B ring 6 empty");
        command(0, 10'd5, 2'd0, 4'd8, 8'd1, pattern(5, 3, 8), OK, 512'd0, "put A ring 5 wraps");
        command(0, 10'd5, 2'd1, 4'd8, 8'd2, 512'd0, OK, pattern(5, 2, 8), "get A ring 5 across the wrap");
        command(0, 10'd5, 2'd0, 4'd8, 8'd1, pattern(5, 0, 8), OK, 512'd0, "put A ring 5");
        command(0, 10'd5, 2'd0, 4'd8, 8'd1, pattern(5, 0, 8), FULL, 512'd0, "put A ring 5 full");
        command(0, 10'd5, 2'd0, 4'd1, 8'd129, pattern(5, 0, 1), ERROR, 512'd0, "wrong half on A");
        command(1, 10'd7, 2'd0, 4'd1, 8'd129, pattern(7, 0, 1), ERROR, 512'd0, "unconfigured ring");

        // Both ports at full rate, one ring each, with ready held high
        $display("smoke: full rate");
        reg_write(16'h0010, {7'd0, 9'd32, 8'd0, 8'd16});
        reg_write(16'h0020, {7'd0, 9'd32, 8'd0, 8'd16});
        for (i = 0; i < 8; i = i + 1) begin
            queue_command(0, 10'd1, 2'd0, 4'd8, 8'd20, pattern(1, 8*i, 8), OK, 512'd0, 1'b1);
            queue_command(1, 10'd2, 2'd0, 4'd8, 8'd150, pattern(2, 8*i, 8), OK, 512'd0, 1'b1);
        end
        for (i = 0; i < 8; i = i + 1) begin
            queue_command(0, 10'd1, 2'd1, 4'd8, 8'd20 + i, 512'd0, OK, pattern(1, 8*i, 8), 1'b1);
            queue_command(1, 10'd2, 2'd2, 4'd8, 8'd150 + i, 512'd0, OK, pattern(2, 8*i, 8), 1'b1);
        end
        t0 = cycle;
        drain();
        check(last_transfer[0] - t0 <= 16 * BEATS + 1 && last_transfer[1] - t0 <= 16 * BEATS + 1,
              $sformatf("16 commands a port in 16 cycles (%0d, %0d)", last_transfer[0] - t0, last_transfer[1] - t0));

        // Both ports into one partition in the same cycle: one waits a cycle
        $display("smoke: contention");
        queue_command(0, 10'd6, 2'd0, 4'd2, 8'd5, pattern(6, 100, 2), OK, 512'd0, 1'b0);
        queue_command(1, 10'd6, 2'd0, 4'd2, 8'd133, pattern(6, 200, 2), OK, 512'd0, 1'b0);
        t0 = responses[0];
        t1 = responses[1];
        drain();
        check(responses[0] == t0 + 1 && responses[1] == t1 + 1, "one response on each port");

        // A duplicate get is refused up to the cycle before the first get's response
        $display("smoke: duplicate get");
        command(1, 10'd6, 2'd1, 4'd4, 8'd134, 512'd0, OK, pattern(6, 100, 2) | (pattern(6, 200, 2) << 128), "get B ring 6");
        queue_command(0, 10'd2, 2'd2, 4'd2, 8'd7, 512'd0, EMPTY, 512'd0, 1'b1);
        @(posedge clk);
        @(posedge clk);
        t0 = last_transfer[0];
        command_at(0, t0 + LATENCY - 1, 10'd2, 2'd2, 4'd2, 8'd7, ERROR);
        command_at(0, t0 + LATENCY, 10'd2, 2'd2, 4'd2, 8'd7, EMPTY);
        drain();
        check(last_transfer[0] == t0 + LATENCY, "duplicate gets sent back to back");

        // Park two threads, refuse a duplicate get, then wake both
        $display("smoke: park and wake");
        command(0, 10'd9, 2'd1, 4'd1, 8'd3, 512'd0, PARKED, 512'd0, "get A ring 9 parks");
        command(1, 10'd9, 2'd1, 4'd2, 8'd131, 512'd0, PARKED, 512'd0, "get B ring 9 parks");
        command(0, 10'd9, 2'd1, 4'd1, 8'd3, 512'd0, ERROR, 512'd0, "duplicate get while parked");
        reg_expect(16'h009C, {1'b1, 23'd0, 8'd131}, "ring 9 waiter");
        wake_seen.delete();
        command(0, 10'd9, 2'd0, 4'd4, 8'd4, pattern(9, 0, 4), OK, 512'd0, "put A ring 9 reaches threshold");
        repeat (20) @(posedge clk);
        woke_a = 1'b0;
        woke_b = 1'b0;
        for (i = 0; i < wake_seen.size(); i = i + 1) begin
            if (wake_seen[i] == 8'd3) woke_a = 1'b1;
            if (wake_seen[i] == 8'd131) woke_b = 1'b1;
        end
        check(wake_seen.size() == 2 && woke_a && woke_b, $sformatf("two wake-ups (seen %0d)", wake_seen.size()));
        command(0, 10'd9, 2'd1, 4'd1, 8'd3, 512'd0, OK, pattern(9, 0, 1), "get A ring 9 after wake-up");
        command(1, 10'd9, 2'd1, 4'd2, 8'd131, 512'd0, OK, pattern(9, 1, 2), "get B ring 9 after wake-up");
        reg_expect(16'h0098, {4'd0, 12'd1, 5'd0, 11'd3}, "ring 9 state");
        reg_expect(16'h009C, {1'b0, 23'd0, 8'd131}, "ring 9 without waiter");

        // Park a thread that the memory test must wake
        command(0, 10'd10, 2'd1, 4'd8, 8'd10, 512'd0, PARKED, 512'd0, "get A ring 10 parks before the test");

        // TAP identification
        $display("smoke: TAP");
        tap_reset();
        tap_shift(1'b0, 32, 32'd0, value);
        check(value == 32'h10001001, $sformatf("IDCODE 0x%08h", value));
        tap_shift(1'b1, 4, 32'hF, value);
        check(value[3:0] == 4'b0001, "instruction capture");
        tap_shift(1'b0, 2, 32'd0, value);
        check(value[0] == 1'b0, "bypass captures 0");

        // Memory test
        $display("smoke: memory test");
        wake_seen.delete();
        tap_shift(1'b1, 4, 32'b1000, value);
        t0 = cycle;
        status = 32'd0;
        while (!status[0] && cycle - t0 < 20000) begin
            repeat (10) @(posedge tck);
            tap_shift(1'b0, 6, 32'd0, status);
        end
        check(status[0] == 1'b1, "memory test done");
        check(status[5:1] == 5'd0, $sformatf("memory test fail bits %b", status[5:1]));
        $display("smoke: memory test done after %0d cycles, status %b", cycle - t0, status[5:0]);
        check(cmda_ready == 1'b0, "ports stay closed while MBIST is held");
        check(wake_seen.size() == 1 && wake_seen[0] == 8'd10, "parked thread woken after the test");

        tap_shift(1'b1, 4, 32'b0010, value);
        i = 0;
        while (!cmda_ready && i < 400) begin
            @(posedge clk);
            i = i + 1;
        end
        check(cmda_ready, "ports open after the test");
        reg_expect(16'h0050, 32'd0, "rings cleared by the test");
        reg_write(16'h0050, {7'd0, 9'd2, 8'd0, 8'd0});
        command(0, 10'd5, 2'd0, 4'd1, 8'd10, pattern(5, 0, 1), OK, 512'd0, "put after the test");
        command(0, 10'd5, 2'd1, 4'd1, 8'd10, 512'd0, OK, pattern(5, 0, 1), "get after the test");

        // Abort a memory test with a TAP reset; the parked thread still gets its wake-up
        $display("smoke: memory test aborted by trst_n");
        reg_write(16'h00A0, {7'd0, 9'd1, 8'd0, 8'd8});
        command(0, 10'd10, 2'd1, 4'd8, 8'd11, 512'd0, PARKED, 512'd0, "get A ring 10 parks before the test");
        wake_seen.delete();
        tap_shift(1'b1, 4, 32'b1000, value);
        repeat (800) @(posedge clk);
        check(wake_seen.size() == 0, "no wake-up while the test runs");
        @(negedge tck);
        trst_n = 1'b0;
        repeat (4) @(posedge tck);
        trst_n = 1'b1;
        tms = 1'b1;
        tap_reset();
        i = 0;
        while (!cmda_ready && i < 1000) begin
            @(posedge clk);
            i = i + 1;
        end
        check(cmda_ready, "ports open after the aborted test");
        check(wake_seen.size() == 1 && wake_seen[0] == 8'd11, "parked thread woken after the abort");
        tap_shift(1'b1, 4, 32'b1000, value);
        tap_shift(1'b0, 6, 32'd0, status);
        check(status[0] == 1'b0, "aborted test reports no done");
        tap_shift(1'b1, 4, 32'b0010, value);
        i = 0;
        while (!cmda_ready && i < 4000) begin
            @(posedge clk);
            i = i + 1;
        end

        // Register port reset alone; the first request after it is served
        $display("smoke: register port reset");
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (4) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        check(reg_ack == 1'b0 && reg_rdata == 32'd0, "acknowledge low in register reset");
        reg_expect(16'h4000, {16'h524D, 8'(LANES), 8'h01}, "block id after register reset");

        // Core reset in mid-traffic: every command taken before ready falls is answered
        $display("smoke: core reset in traffic");
        reg_write(16'h0010, {7'd0, 9'd32, 8'd0, 8'd16});
        reg_write(16'h0020, {7'd0, 9'd32, 8'd0, 8'd16});
        for (i = 0; i < 40; i = i + 1) begin
            queue_command(0, 10'd1, 2'd0, 4'd1, 8'd30, pattern(1, i, 1), OK, 512'd0, 1'b1);
            queue_command(1, 10'd2, 2'd0, 4'd1, 8'd160, pattern(2, i, 1), OK, 512'd0, 1'b1);
        end
        repeat (12) @(posedge clk);
        #0.3;
        rst_n = 1'b0;
        t0 = cycle;
        while (cmda_ready || cmdb_ready) begin
            @(posedge clk);
        end
        check(cycle - t0 <= 3, $sformatf("ready falls %0d edges after rst_n", cycle - t0));
        to_send[0].delete();
        to_send[1].delete();
        @(negedge clk);
        cmda_valid = 1'b0;
        cmdb_valid = 1'b0;
        repeat (30) @(posedge clk);
        check(in_flight[0].size() == 0 && in_flight[1].size() == 0,
              $sformatf("commands taken before the reset answered (%0d, %0d left)", in_flight[0].size(), in_flight[1].size()));
        in_flight[0].delete();
        in_flight[1].delete();
        rst_n = 1'b1;

        // A command offered before the ports open is taken in their first cycle
        queue_command(0, 10'd1, 2'd0, 4'd1, 8'd30, pattern(1, 0, 1), ERROR, 512'd0, 1'b1);
        t0 = cycle;
        while (!cmda_ready) begin
            @(posedge clk);
        end
        check(cycle - t0 < 200, $sformatf("ports open %0d cycles after rst_n rises", cycle - t0));
        @(posedge clk);
        check(last_transfer[0] == cycle - 1, "command taken in the first open cycle");
        drain();
        reg_expect(16'h0010, 32'd0, "rings cleared by the core reset");

        $display("smoke: %0d checks, %0d failed", checks, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #200000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
