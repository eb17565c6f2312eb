// Four-state reset check
`timescale 1ns/1ps

module olivine_rm_reset_tb;

  // Clocks at their interface rates, out of phase with each other
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;

  initial forever #0.625 clk = ~clk;

  initial begin
    #3.71;
    forever #5.0 reg_clk = ~reg_clk;
  end

  initial begin
    #7.29;
    forever #10.0 tck = ~tck;
  end

  // Inputs, idle from time 0; every register starts unknown
  logic         rst_n = 1'bx;
  logic         reg_rst_n = 1'bx;
  logic         trst_n = 1'bx;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic [13:0]  scan_in = '0;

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
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  wire          tdo;
  wire [13:0]   scan_out;

  olivine_rm dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cmda_valid   (1'b0),
    .cmda_ready   (cmda_ready),
    .cmda_ring    (10'd0),
    .cmda_op      (2'd0),
    .cmda_count   (4'd0),
    .cmda_thread  (8'd0),
    .cmda_data    (512'd0),
    .rspa_valid   (rspa_valid),
    .rspa_thread  (rspa_thread),
    .rspa_status  (rspa_status),
    .rspa_data    (rspa_data),
    .wakea_valid  (wakea_valid),
    .wakea_thread (wakea_thread),
    .cmdb_valid   (1'b0),
    .cmdb_ready   (cmdb_ready),
    .cmdb_ring    (10'd0),
    .cmdb_op      (2'd0),
    .cmdb_count   (4'd0),
    .cmdb_thread  (8'd128),
    .cmdb_data    (512'd0),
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

  // Resets to leave out, to see the check fail, and outputs not judged
  bit skip_core;
  bit skip_register;
  bit skip_tap;
  bit check_scan;
  int errors = 0;
  int reported [string];

  bit core_checked = 0;
  bit core_released = 0;
  bit register_released = 0;
  bit tap_checked = 0;
  longint core_release_cycle;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void known(string name, logic [31:0] value, int width = 1);
    string bits;
    if (!$isunknown(value)) return;
    errors++;
    if (!reported.exists(name)) reported[name] = 0;
    reported[name]++;
    bits = $sformatf("%b", value);
    if (reported[name] <= 3) $display("ERROR: %0.2f ns: %s is 0b%s", $realtime, name, bits.substr(32 - width, 31));
  endfunction

  // Sample each domain's outputs between its edges
  always @(negedge clk) begin
    if (core_checked) begin
      known("cmda_ready", cmda_ready);
      known("cmdb_ready", cmdb_ready);
    end
    if (core_released) begin
      known("rspa_valid", rspa_valid);
      known("rspb_valid", rspb_valid);
      known("wakea_valid", wakea_valid);
      known("wakeb_valid", wakeb_valid);
      if (check_scan) known("scan_out", scan_out, 14);
    end
  end

  always @(negedge reg_clk) begin
    if (register_released) begin
      known("reg_ack", reg_ack);
      if (reg_ack === 1'b0) known("reg_rdata while reg_ack is low", reg_rdata, 32);
    end
  end

  always @(posedge tck) begin
    if (tap_checked) known("tdo", tdo);
  end

  // Watchdog
  initial begin
    #20us;
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    string left_out;
    int core_cycles;
    left_out = "";
    core_cycles = 24;
    void'($value$plusargs("skip_reset=%s", left_out));
    void'($value$plusargs("core_reset_cycles=%d", core_cycles));
    skip_core = left_out == "rst_n";
    skip_register = left_out == "reg_rst_n";
    skip_tap = left_out == "trst_n";
    check_scan = !$test$plusargs("no_scan_out");
    $display("four-state reset check, rst_n held for %0d cycles%s%s", core_cycles,
             left_out == "" ? "" : ", reset left out: ", left_out);

    // Assert the resets from their unknown power-up level
    #0.1;
    rst_n = !skip_core ? 1'b0 : 1'b1;
    reg_rst_n = !skip_register ? 1'b0 : 1'b1;
    trst_n = !skip_tap ? 1'b0 : 1'b1;

    // Hold each reset for the least the interface allows: 24 cycles for
    // rst_n at power-up, 4 for the others. Command ready is judged from the
    // fourth edge on.
    fork
      begin
        repeat (4) @(posedge clk);
        core_checked = 1;
        repeat (core_cycles - 4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_released = 1;
        core_release_cycle = cycle;
        $display("%0.2f ns: rst_n released", $realtime);
      end
      begin
        repeat (4) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        register_released = 1;
        $display("%0.2f ns: reg_rst_n released", $realtime);
      end
      begin
        @(posedge tck);
        tap_checked = 1;
        repeat (4) @(posedge tck);
        @(negedge tck);
        trst_n = 1'b1;
        $display("%0.2f ns: trst_n released", $realtime);
      end
    join

    // Idle TAP in Test-Logic-Reset; wait for the command ports to open
    while (!(cmda_ready === 1'b1 && cmdb_ready === 1'b1) && cycle - core_release_cycle < 400) @(negedge clk);
    if (cmda_ready === 1'b1 && cmdb_ready === 1'b1)
      $display("%0.2f ns: command ports open %0d cycles after rst_n rose", $realtime, cycle - core_release_cycle);
    else begin
      errors++;
      $display("ERROR: command ports not open 400 cycles after rst_n rose");
    end
    repeat (100) @(negedge clk);
    if (reg_ack !== 1'b0) begin
      errors++;
      $display("ERROR: reg_ack is %b with no request", reg_ack);
    end
    if (tdo !== 1'b0) begin
      errors++;
      $display("ERROR: tdo is %b in Test-Logic-Reset", tdo);
    end

    foreach (reported[name]) $display("%s unknown at %0d samples", name, reported[name]);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
