// Register port

module rm_reg_port #(
    parameter LANES = 8
) (
    // register clock side
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    // core side
    input  wire        clk,
    input  wire        rst,
    input  wire        test_mode,
    input  wire        open,

    output wire        cmd_valid,
    output wire [9:0]  cmd_ring,
    output wire        cmd_write,
    output wire [1:0]  cmd_index,
    output wire [31:0] cmd_data,
    input  wire        cmd_grant,

    input  wire        rsp_valid,
    input  wire [31:0] rsp_data,

    output wire        idle
);

    localparam [7:0]  LANE_COUNT = LANES[7:0];
    localparam [31:0] BLOCK_ID = {16'h524D, LANE_COUNT, 8'h01};
    localparam [13:0] BLOCK_ID_WORD = 14'h1000;

    // ------------------------------------------------------------------
    // reg_clk domain
    // ------------------------------------------------------------------
    wire reg_reset_n;
    wire ack_seen;
    wire core_ack;
    wire [31:0] core_rdata;

    rm_sync u_reg_reset (
        .clk (reg_clk),
        .rst (1'b0),
        .in  (reg_rst_n),
        .out (reg_reset_n)
    );

    reg        request_held;
    reg        write_held;
    reg [13:0] address_held;
    reg [31:0] wdata_held;
    reg        ack_out;
    reg [31:0] rdata_out;

    always @(posedge reg_clk) begin
        if (!reg_reset_n) begin
            request_held <= 1'b0;
        end else begin
            request_held <= reg_req;
        end
        write_held <= reg_we;
        address_held <= reg_addr[15:2];
        wdata_held <= reg_wdata;
    end

    rm_sync u_ack_sync (
        .clk (reg_clk),
        .rst (!reg_reset_n),
        .in  (core_ack),
        .out (ack_seen)
    );

    // Load read data once, as the acknowledge arrives
    always @(posedge reg_clk) begin
        if (!reg_reset_n) begin
            ack_out <= 1'b0;
            rdata_out <= 32'd0;
        end else begin
            ack_out <= ack_seen;
            if (!ack_seen) begin
                rdata_out <= 32'd0;
            end else if (!ack_out) begin
                rdata_out <= core_rdata;
            end
        end
    end

    assign reg_ack = ack_out;
    assign reg_rdata = rdata_out;

    // ------------------------------------------------------------------
    // clk domain
    // ------------------------------------------------------------------
    wire request_seen;

    rm_sync u_request_sync (
        .clk (clk),
        .rst (rst),
        .in  (request_held),
        .out (request_seen)
    );

    reg issuing;
    reg waiting;
    reg acking;

    // Take a request once the core is open; address and data are stable while it is up
    wire accept = request_seen & open & !issuing & !waiting & !acking;
    wire local_access = address_held[13:12] != 2'b00;
    wire block_id_read = (address_held == BLOCK_ID_WORD) & !write_held;

    always @(posedge clk) begin
        if (rst) begin
            issuing <= 1'b0;
            waiting <= 1'b0;
            acking <= 1'b0;
        end else begin
            if (accept) begin
                issuing <= !local_access;
            end else if (cmd_grant) begin
                issuing <= 1'b0;
            end
            if (issuing & cmd_grant) begin
                waiting <= 1'b1;
            end else if (rsp_valid) begin
                waiting <= 1'b0;
            end
            if (accept) begin
                acking <= local_access;
            end else if (waiting & rsp_valid) begin
                acking <= request_seen;
            end else if (!request_seen) begin
                acking <= 1'b0;
            end
        end
    end

    // Capture the access in clk
    wire [44:0] access;

    rm_gated_register #(.WIDTH(45)) u_access (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (accept),
        .d         ({wdata_held, write_held, address_held[11:0]}),
        .q         (access)
    );

    // Read data: the block register here, ring registers from the partition
    rm_gated_register #(.WIDTH(32)) u_rdata (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (accept | (waiting & rsp_valid)),
        .d         (accept ? (block_id_read ? BLOCK_ID : 32'd0) : rsp_data),
        .q         (core_rdata)
    );

    assign core_ack = acking;

    assign cmd_valid = issuing;
    assign cmd_index = access[1:0];
    assign cmd_ring = access[11:2];
    assign cmd_write = access[12];
    assign cmd_data = access[44:13];

    assign idle = !issuing & !waiting;

endmodule
