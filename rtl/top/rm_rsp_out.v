// Response stage of one port

module rm_rsp_out #(
    parameter LANES = 8,
    parameter SOURCE = 0
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  test_mode,

    // responses of the four partitions
    input  wire [3:0]            part_valid,
    input  wire [7:0]            part_src,
    input  wire [31:0]           part_thread,
    input  wire [7:0]            part_tag,
    input  wire [11:0]           part_status,
    input  wire [3:0]            part_second,
    input  wire [4*64*LANES-1:0] part_data,

    // port
    output wire                  rsp_valid,
    output wire [7:0]            rsp_thread,
    output wire [2:0]            rsp_status,
    output wire [511:0]          rsp_data,
    output wire                  rsp_owner
);

    localparam DATA_BITS = 64 * LANES;

    // Pick this port's response; fixed latency leaves at most one a cycle
    reg [3:0]           select;
    reg [7:0]           sel_thread;
    reg [2:0]           sel_status;
    reg                 sel_owner;
    reg                 sel_second;
    reg [DATA_BITS-1:0] sel_data;

    integer p;

    always @(*) begin
        sel_thread = 8'd0;
        sel_status = 3'd0;
        sel_owner = 1'b0;
        sel_second = 1'b0;
        sel_data = {DATA_BITS{1'b0}};
        for (p = 0; p < 4; p = p + 1) begin
            select[p] = part_valid[p] & (part_src[2*p +: 2] == SOURCE);
            sel_thread = sel_thread | ({8{select[p]}} & part_thread[8*p +: 8]);
            sel_status = sel_status | ({3{select[p]}} & part_status[3*p +: 3]);
            sel_owner = sel_owner | (select[p] & part_tag[2*p]);
            sel_second = sel_second | (select[p] & part_second[p]);
            sel_data = sel_data | ({DATA_BITS{select[p]}} & part_data[DATA_BITS*p +: DATA_BITS]);
        end
    end

    wire any_select = |select;
    reg  out_valid;
    wire [11:0] out_fields;

    generate
        if (LANES < 8) begin : g_merge
            // Hold the first beat one cycle and add the second beat's lanes above it
            localparam UPPER_BITS = 512 - DATA_BITS;

            reg              hold_valid;
            wire [11:0]      hold_fields;
            wire [DATA_BITS-1:0] hold_data;
            wire first_beat = any_select & !sel_second;
            wire [UPPER_BITS-1:0] upper_data = {UPPER_BITS{any_select & sel_second}} & sel_data[UPPER_BITS-1:0];

            always @(posedge clk) begin
                if (rst) begin
                    hold_valid <= 1'b0;
                    out_valid <= 1'b0;
                end else begin
                    hold_valid <= first_beat;
                    out_valid <= hold_valid;
                end
            end

            rm_gated_register #(.WIDTH(12 + DATA_BITS)) u_hold (
                .clk       (clk),
                .test_mode (test_mode),
                .enable    (first_beat),
                .d         ({sel_owner, sel_status, sel_thread, sel_data}),
                .q         ({hold_fields, hold_data})
            );

            rm_gated_register #(.WIDTH(524)) u_out (
                .clk       (clk),
                .test_mode (test_mode),
                .enable    (hold_valid),
                .d         ({hold_fields, upper_data, hold_data}),
                .q         ({out_fields, rsp_data})
            );
        end else begin : g_direct
            always @(posedge clk) begin
                if (rst) begin
                    out_valid <= 1'b0;
                end else begin
                    out_valid <= any_select;
                end
            end

            rm_gated_register #(.WIDTH(524)) u_out (
                .clk       (clk),
                .test_mode (test_mode),
                .enable    (any_select),
                .d         ({sel_owner, sel_status, sel_thread, sel_data}),
                .q         ({out_fields, rsp_data})
            );
        end
    endgenerate

    assign rsp_valid = out_valid;
    assign rsp_thread = out_fields[7:0];
    assign rsp_status = out_fields[10:8];
    assign rsp_owner = out_fields[11];

endmodule
