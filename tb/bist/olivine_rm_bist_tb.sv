// Memory BIST through the TAP
`timescale 1ns/1ps

module olivine_rm_bist_tb;

  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [31:0] IDCODE_VALUE = 32'h1000_1001;
  localparam int BIST_LIMIT = 20000;
  localparam int POLL_LIMIT = 30000;
  localparam int RESTORE_LIMIT = 2000;
  localparam real CLK_PERIOD = 1.25;

  // Clocks at the testbench's rates, drifting against each other
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.71;
    forever #5.035 reg_clk = ~reg_clk;
  end

  initial begin
    #7.29;
    forever #10.055 tck = ~tck;
  end

  // Inputs idle, resets asserted from the start
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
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
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (32'd0),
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
  longint cycle = 0;
  longint update_ir_cycle = -1;
  longint load_cycle = -1;
  longint done_cycle = -1;
  longint part_done_cycle [4] = '{-1, -1, -1, -1};
  int     errors = 0;
  int     polls = 0;
  logic [5:0] status = 'x;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void error(string message);
    errors++;
    $display("ERROR: cycle %0d: %s", cycle, message);
  endfunction

  function automatic string memory_names(logic [5:1] fail);
    string names;
    names = "";
    if (fail[1]) names = "u_wait";
    for (int part = 0; part < 4; part++) begin
      if (fail[2 + part]) names = {names, names == "" ? "" : ",", $sformatf("u_part%0d", part)};
    end
    return names == "" ? "none" : names;
  endfunction

  // Note when each partition's engine reports done, for the log only
  always @(posedge clk) begin
    if (load_cycle >= 0) begin
      if (dut.u_part0.bist_done === 1'b1 && part_done_cycle[0] < 0) part_done_cycle[0] = cycle;
      if (dut.u_part1.bist_done === 1'b1 && part_done_cycle[1] < 0) part_done_cycle[1] = cycle;
      if (dut.u_part2.bist_done === 1'b1 && part_done_cycle[2] < 0) part_done_cycle[2] = cycle;
      if (dut.u_part3.bist_done === 1'b1 && part_done_cycle[3] < 0) part_done_cycle[3] = cycle;
    end
  end

  // One TCK cycle: drive TMS and TDI while TCK is low, sample TDO at the rise
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // Load an instruction from Run-Test/Idle and return there
  task automatic tap_ir(logic [3:0] instruction);
    logic [3:0] captured;
    logic unused;
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < 4; i++) tap_step(i == 3, instruction[i], captured[i]);
    tap_step(1, 0, unused);
    update_ir_cycle = cycle;
    tap_step(0, 0, unused);
    if (captured !== 4'b0001) error($sformatf("IR captured 0b%b, expected 0b0001", captured));
  endtask

  // Scan a data register from Run-Test/Idle and return there; bit 0 comes out first
  task automatic tap_dr(int length, output logic [31:0] value, output longint capture_cycle);
    logic unused;
    value = '0;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    capture_cycle = cycle;
    for (int i = 0; i < length; i++) tap_step(i == length - 1, 1'b0, value[i]);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // Wait for both command ports to open, at most limit cycles
  task automatic wait_ports_open(int limit, output int waited);
    waited = 0;
    while (!(cmda_ready === 1'b1 && cmdb_ready === 1'b1) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Stop a run that hangs
  initial begin
    #200us;
    error("watchdog expired at 200 us");
    $display("BIST FAIL");
    $fatal(1, "watchdog");
  end

  initial begin
    string fault;
    logic [31:0] value;
    longint capture_cycle;
    longint reset_cycle;
    int waited;
    logic unused;

    if ($value$plusargs("memory_fault_last_read=%s", fault)) $display("BIST run with a fault at the last read of %s", fault);
    else fault = "none";

    // Hold every reset for at least 5 cycles of its own clock, rst_n for at least 80
    repeat (6) @(negedge tck);
    trst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    reset_cycle = cycle;
    $display("cycle %0d: resets released", cycle);

    // Wait for the descriptor clear after reset
    wait_ports_open(400, waited);
    if (waited >= 400) error("command ports not open 400 cycles after rst_n rose");
    else $display("cycle %0d: command ports open %0d cycles after rst_n rose", cycle, cycle - reset_cycle);

    // Check the TAP with IDCODE, selected by the TAP reset
    tap_step(0, 0, unused);
    tap_dr(32, value, capture_cycle);
    if (value !== IDCODE_VALUE) error($sformatf("IDCODE reads 0x%08h", value));
    else $display("cycle %0d: IDCODE 0x%08h", cycle, value);

    // Start the run
    tap_ir(IR_MBIST);
    load_cycle = update_ir_cycle;
    $display("cycle %0d: MBIST loaded (Update-IR)", load_cycle);

    // Poll the status until done
    do begin
      tap_dr(6, value, capture_cycle);
      status = value[5:0];
      polls++;
      if ($isunknown(status)) error($sformatf("BIST status 0b%b has unknown bits", status));
    end while (status[0] !== 1'b1 && !$isunknown(status) && capture_cycle - load_cycle < POLL_LIMIT);
    for (int part = 0; part < 4; part++) begin
      if (part_done_cycle[part] >= 0)
        $display("u_part%0d engine done %0d cycles after the Update-IR", part, part_done_cycle[part] - load_cycle);
    end
    if (status[0] === 1'b1) begin
      done_cycle = capture_cycle;
      $display("cycle %0d: done captured after %0d polls, status 0b%b", capture_cycle, polls, status);
    end else if (!$isunknown(status)) begin
      error($sformatf("done not seen %0d cycles after the Update-IR", POLL_LIMIT));
    end

    // Check that done and fail hold
    if (done_cycle >= 0) begin
      repeat (2) begin
        tap_dr(6, value, capture_cycle);
        if (value[5:0] !== status) error($sformatf("BIST status changed from 0b%b to 0b%b after done", status, value[5:0]));
      end
    end

    // Leave MBIST and wait for the restore
    tap_ir(IR_IDCODE);
    wait_ports_open(RESTORE_LIMIT, waited);
    if (waited >= RESTORE_LIMIT) error($sformatf("command ports not open %0d cycles after MBIST was left", RESTORE_LIMIT));
    else $display("cycle %0d: command ports open %0d cycles after MBIST was left", cycle, cycle - update_ir_cycle);

    // Judge the run
    if (done_cycle >= 0 && done_cycle - load_cycle > BIST_LIMIT)
      error($sformatf("done after %0d cycles, limit %0d", done_cycle - load_cycle, BIST_LIMIT));
    if (status[5:1] !== 5'b0) error($sformatf("fail bits 0b%b set: %s", status[5:1], memory_names(status[5:1])));
    $display("BIST SUMMARY fault=%s done=%b fail=0b%b failing=%s cycles=%0d ns=%0.1f polls=%0d",
             fault, status[0], status[5:1], memory_names(status[5:1]),
             done_cycle >= 0 ? done_cycle - load_cycle : -1,
             done_cycle >= 0 ? (done_cycle - load_cycle) * CLK_PERIOD : -1.0, polls);
    if (errors == 0) begin
      $display("BIST PASS");
    end else begin
      $display("BIST FAIL: %0d errors", errors);
      $error("memory BIST failed");
    end
    $finish;
  end

endmodule
