// Issue register above one partition

module rm_issue #(
    parameter LANES = 8,
    parameter PART = 0
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                test_mode,

    // head of port A
    input  wire                a_valid,
    input  wire [9:0]          a_ring,
    input  wire [1:0]          a_op,
    input  wire [3:0]          a_count,
    input  wire [7:0]          a_thread,
    input  wire                a_error,
    input  wire [511:0]        a_data,

    // head of port B
    input  wire                b_valid,
    input  wire [9:0]          b_ring,
    input  wire [1:0]          b_op,
    input  wire [3:0]          b_count,
    input  wire [7:0]          b_thread,
    input  wire                b_error,
    input  wire [511:0]        b_data,

    // register command
    input  wire                r_valid,
    input  wire [9:0]          r_ring,
    input  wire                r_write,
    input  wire [1:0]          r_index,
    input  wire [31:0]         r_data,

    // second beat due here, and whether it is port B's
    input  wire                second,
    input  wire                second_b,

    // command to the partition
    output wire                req_valid,
    output wire [1:0]          req_src,
    output wire [1:0]          req_op,
    output wire [7:0]          req_ring,
    output wire [3:0]          req_count,
    output wire [7:0]          req_thread,
    output wire [1:0]          req_tag,
    output wire                req_error,
    output wire                req_second,
    output wire [64*LANES-1:0] req_data
);

    localparam DATA_BITS = 64 * LANES;
    localparam FIELD_BITS = 27;

    // Every request here issues a command; a due second beat keeps its port's request up
    wire a_request = a_valid & (a_ring[1:0] == PART);
    wire b_request = b_valid & (b_ring[1:0] == PART);
    wire r_request = r_valid & (r_ring[1:0] == PART);
    wire issue = a_request | b_request | r_request;

    reg issued;

    always @(posedge clk) begin
        if (rst) begin
            issued <= 1'b0;
        end else begin
            issued <= issue;
        end
    end

    // Repeat the arbiter's choice here, so that the select of the 512 data
    // muxes starts beside them. This turn register follows the arbiter's own.
    reg prefer_b;

    wire contest = !second & !r_request & a_request & b_request;

    always @(posedge clk) begin
        if (rst) begin
            prefer_b <= 1'b0;
        end else if (contest) begin
            prefer_b <= !prefer_b;
        end
    end

    wire take_r = !second & r_request;
    wire take_b = second ? second_b : (b_request & (!a_request | prefer_b));

    // Select the command fields
    wire [1:0] port_op = take_b ? b_op : a_op;
    wire port_error = take_b ? b_error : a_error;
    wire port_get = (port_op == 2'd1) | (port_op == 2'd2);

    wire [1:0] sel_src = take_r ? 2'd2 : {1'b0, take_b};
    wire [1:0] sel_op = take_r ? {1'b0, r_write} : port_op;
    wire [7:0] sel_ring = take_r ? r_ring[9:2] : (take_b ? b_ring[9:2] : a_ring[9:2]);
    wire [3:0] sel_count = take_r ? {2'b00, r_index} : (take_b ? b_count : a_count);
    wire [7:0] sel_thread = take_b ? b_thread : a_thread;
    wire sel_error = !take_r & port_error;
    wire sel_owner = !take_r & port_get & !port_error;

    // Select the entries of this beat
    wire [DATA_BITS-1:0] a_beat;
    wire [DATA_BITS-1:0] b_beat;

    generate
        if (LANES < 8) begin : g_beat_data
            wire [511:0] a_upper = a_data >> DATA_BITS;
            wire [511:0] b_upper = b_data >> DATA_BITS;

            assign a_beat = second ? a_upper[DATA_BITS-1:0] : a_data[DATA_BITS-1:0];
            assign b_beat = second ? b_upper[DATA_BITS-1:0] : b_data[DATA_BITS-1:0];
        end else begin : g_full_data
            assign a_beat = a_data;
            assign b_beat = b_data;
        end
    endgenerate

    wire [DATA_BITS-1:0] port_beat = take_b ? b_beat : a_beat;
    wire [DATA_BITS-1:0] sel_data = {port_beat[DATA_BITS-1:32], take_r ? r_data : port_beat[31:0]};

    // Issue register, loaded only when a command is issued
    wire [FIELD_BITS-1:0] fields;

    rm_gated_register #(.WIDTH(FIELD_BITS)) u_fields (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (issue),
        .d         ({second, sel_owner, sel_error, sel_thread, sel_count, sel_ring, sel_op, sel_src}),
        .q         (fields)
    );

    rm_gated_register #(.WIDTH(DATA_BITS)) u_data (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (issue),
        .d         (sel_data),
        .q         (req_data)
    );

    assign req_valid = issued;
    assign req_src = fields[1:0];
    assign req_op = fields[3:2];
    assign req_ring = fields[11:4];
    assign req_count = fields[15:12];
    assign req_thread = fields[23:16];
    assign req_error = fields[24];
    assign req_tag = {1'b0, fields[25]};
    assign req_second = fields[26];

endmodule
