// Output faults for checking the testbench

// Stands in for olivine_rm around a renamed copy of the design and spoils
// the output that +fault=NAME selects, so that the testbench must fail.
module olivine_rm #(
    parameter LANES = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cmda_valid,
    output wire         cmda_ready,
    input  wire [9:0]   cmda_ring,
    input  wire [1:0]   cmda_op,
    input  wire [3:0]   cmda_count,
    input  wire [7:0]   cmda_thread,
    input  wire [511:0] cmda_data,
    output reg          rspa_valid,
    output reg  [7:0]   rspa_thread,
    output reg  [2:0]   rspa_status,
    output reg  [511:0] rspa_data,
    output reg          wakea_valid,
    output reg  [7:0]   wakea_thread,
    input  wire         cmdb_valid,
    output wire         cmdb_ready,
    input  wire [9:0]   cmdb_ring,
    input  wire [1:0]   cmdb_op,
    input  wire [3:0]   cmdb_count,
    input  wire [7:0]   cmdb_thread,
    input  wire [511:0] cmdb_data,
    output reg          rspb_valid,
    output reg  [7:0]   rspb_thread,
    output reg  [2:0]   rspb_status,
    output reg  [511:0] rspb_data,
    output reg          wakeb_valid,
    output reg  [7:0]   wakeb_thread,
    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output reg  [31:0]  reg_rdata,
    input  wire         tck,
    input  wire         trst_n,
    input  wire         tms,
    input  wire         tdi,
    output reg          tdo,
    input  wire         scan_en,
    input  wire [13:0]  scan_in,
    output wire [13:0]  scan_out
);

    wire         inner_rspa_valid;
    wire [7:0]   inner_rspa_thread;
    wire [2:0]   inner_rspa_status;
    wire [511:0] inner_rspa_data;
    wire         inner_wakea_valid;
    wire [7:0]   inner_wakea_thread;
    wire         inner_rspb_valid;
    wire [7:0]   inner_rspb_thread;
    wire [2:0]   inner_rspb_status;
    wire [511:0] inner_rspb_data;
    wire         inner_wakeb_valid;
    wire [7:0]   inner_wakeb_thread;
    wire [31:0]  inner_reg_rdata;
    wire         inner_tdo;

    olivine_rm_real u_real (
        .clk          (clk),
        .rst_n        (rst_n),
        .cmda_valid   (cmda_valid),
        .cmda_ready   (cmda_ready),
        .cmda_ring    (cmda_ring),
        .cmda_op      (cmda_op),
        .cmda_count   (cmda_count),
        .cmda_thread  (cmda_thread),
        .cmda_data    (cmda_data),
        .rspa_valid   (inner_rspa_valid),
        .rspa_thread  (inner_rspa_thread),
        .rspa_status  (inner_rspa_status),
        .rspa_data    (inner_rspa_data),
        .wakea_valid  (inner_wakea_valid),
        .wakea_thread (inner_wakea_thread),
        .cmdb_valid   (cmdb_valid),
        .cmdb_ready   (cmdb_ready),
        .cmdb_ring    (cmdb_ring),
        .cmdb_op      (cmdb_op),
        .cmdb_count   (cmdb_count),
        .cmdb_thread  (cmdb_thread),
        .cmdb_data    (cmdb_data),
        .rspb_valid   (inner_rspb_valid),
        .rspb_thread  (inner_rspb_thread),
        .rspb_status  (inner_rspb_status),
        .rspb_data    (inner_rspb_data),
        .wakeb_valid  (inner_wakeb_valid),
        .wakeb_thread (inner_wakeb_thread),
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (inner_reg_rdata),
        .tck          (tck),
        .trst_n       (trst_n),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (inner_tdo),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    string fault;
    integer responses_a;
    integer responses_b;
    integer wakes_a;
    integer wakes_b;
    integer replay_wait;
    reg [7:0] replay_thread;
    reg parked_seen;
    reg delayed_valid;
    reg [7:0] delayed_thread;
    reg [2:0] delayed_status;
    reg [511:0] delayed_data;

    initial begin
        fault = "none";
        void'($value$plusargs("fault=%s", fault));
        responses_a = 0;
        responses_b = 0;
        wakes_a = 0;
        wakes_b = 0;
        replay_wait = -1;
        replay_thread = 8'd0;
        parked_seen = 1'b0;
        delayed_valid = 1'b0;
        delayed_thread = 8'd0;
        delayed_status = 3'd0;
        delayed_data = 512'd0;
        tdo = 1'b0;
    end

    // Count events and hold what later faults replay
    always @(posedge clk) begin
        if (inner_rspa_valid === 1'b1) responses_a <= responses_a + 1;
        if (inner_rspb_valid === 1'b1) responses_b <= responses_b + 1;
        if (inner_wakea_valid === 1'b1) wakes_a <= wakes_a + 1;
        if (inner_wakeb_valid === 1'b1) wakes_b <= wakes_b + 1;
        if (inner_rspa_valid === 1'b1 && inner_rspa_status == 3'd3) parked_seen <= 1'b1;
        delayed_valid <= inner_rspa_valid;
        delayed_thread <= inner_rspa_thread;
        delayed_status <= inner_rspa_status;
        delayed_data <= inner_rspa_data;
        if (fault == "wake_repeat" && inner_wakeb_valid === 1'b1 && wakes_b == 0) begin
            replay_wait <= 10;
            replay_thread <= inner_wakeb_thread;
        end else if (replay_wait >= 0) begin
            replay_wait <= replay_wait - 1;
        end
    end

    // Outputs with the selected fault
    always @(*) begin
        rspa_valid = inner_rspa_valid;
        rspa_thread = inner_rspa_thread;
        rspa_status = inner_rspa_status;
        rspa_data = inner_rspa_data;
        rspb_valid = inner_rspb_valid;
        rspb_thread = inner_rspb_thread;
        rspb_status = inner_rspb_status;
        rspb_data = inner_rspb_data;
        wakea_valid = inner_wakea_valid;
        wakea_thread = inner_wakea_thread;
        wakeb_valid = inner_wakeb_valid;
        wakeb_thread = inner_wakeb_thread;
        reg_rdata = inner_reg_rdata;
        if (fault == "data_bit" && inner_rspa_data != 512'd0) rspa_data[200] = ~inner_rspa_data[200];
        if (fault == "lane_swap" && inner_rspb_data != 512'd0)
            rspb_data = {inner_rspb_data[511:128], inner_rspb_data[63:0], inner_rspb_data[127:64]};
        if (fault == "status" && inner_rspa_status == 3'd3 && !parked_seen) rspa_status = 3'd2;
        if (fault == "thread" && inner_rspb_valid === 1'b1 && responses_b == 10) rspb_thread = inner_rspb_thread ^ 8'h01;
        if (fault == "wake_drop" && inner_wakea_valid === 1'b1 && wakes_a == 1) wakea_valid = 1'b0;
        if (fault == "wake_repeat" && replay_wait == 0) begin
            wakeb_valid = 1'b1;
            wakeb_thread = replay_thread;
        end
        if (fault == "wake_port" && inner_wakea_valid === 1'b1 && wakes_a == 0) begin
            wakea_valid = 1'b0;
            wakeb_valid = 1'b1;
            wakeb_thread = inner_wakea_thread;
        end
        if (fault == "latency") begin
            rspa_valid = delayed_valid;
            rspa_thread = delayed_thread;
            rspa_status = delayed_status;
            rspa_data = delayed_data;
        end
        if (fault == "register" && reg_ack && inner_reg_rdata != 32'd0) reg_rdata = inner_reg_rdata ^ 32'h0000_0100;
    end

    // Move tdo one bit late by sampling it on the falling edge
    always @(negedge tck) begin
        if (fault == "tdo") tdo <= inner_tdo;
    end

    always @(inner_tdo) begin
        if (fault != "tdo") tdo = inner_tdo;
    end

endmodule
