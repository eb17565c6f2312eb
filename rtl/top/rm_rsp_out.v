// Response stage of one port

module rm_rsp_out #(
    parameter LANES = 8
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  test_mode,

    // this port's issue of the cycle, from the arbiter
    input  wire                  issue_valid,
    input  wire                  issue_second,
    input  wire [1:0]            issue_part,

    // responses of the four partitions
    input  wire [31:0]           part_thread,
    input  wire [7:0]            part_tag,
    input  wire [11:0]           part_status,
    input  wire [4*64*LANES-1:0] part_data,

    // port
    output wire                  rsp_valid,
    output wire [7:0]            rsp_thread,
    output wire [2:0]            rsp_status,
    output wire [511:0]          rsp_data,
    output wire                  rsp_owner
);

    localparam DATA_BITS = 64 * LANES;

    // A response arrives from its partition seven cycles after its issue,
    // so the select comes from the port's own issue record rather than from
    // the partitions' valid and source. Six stages carry the record, and
    // the seventh is the select itself.
    localparam DEPTH = 6;

    reg [DEPTH-1:0]   line_valid;
    reg [2*DEPTH-1:0] line_part;

    always @(posedge clk) begin
        if (rst) begin
            line_valid <= {DEPTH{1'b0}};
        end else begin
            line_valid <= {line_valid[DEPTH-2:0], issue_valid};
        end
        line_part <= {line_part[2*DEPTH-3:0], issue_part};
    end

    wire       arrive_valid = line_valid[DEPTH-1];
    wire [1:0] arrive_part = line_part[2*DEPTH-1 -: 2];
    wire [3:0] arrive_select = {4{arrive_valid}} & (4'b0001 << arrive_part);

    // Register the select once for the fields and once for each lane, so
    // that every copy sits beside the output bits it drives
    reg                    select_valid;
    reg [3:0]              field_select;
    reg [4*LANES-1:0]      lane_select;

    always @(posedge clk) begin
        if (rst) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= arrive_valid;
        end
        field_select <= arrive_select;
        lane_select <= {LANES{arrive_select}};
    end

    // Pick this port's response; fixed latency leaves at most one a cycle
    reg [7:0]           sel_thread;
    reg [2:0]           sel_status;
    reg                 sel_owner;
    reg [DATA_BITS-1:0] sel_data;

    integer p;
    integer lane;

    always @(*) begin
        sel_thread = 8'd0;
        sel_status = 3'd0;
        sel_owner = 1'b0;
        sel_data = {DATA_BITS{1'b0}};
        for (p = 0; p < 4; p = p + 1) begin
            sel_thread = sel_thread | ({8{field_select[p]}} & part_thread[8*p +: 8]);
            sel_status = sel_status | ({3{field_select[p]}} & part_status[3*p +: 3]);
            sel_owner = sel_owner | (field_select[p] & part_tag[2*p]);
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                sel_data[64*lane +: 64] = sel_data[64*lane +: 64]
                                        | ({64{lane_select[4*lane + p]}} & part_data[DATA_BITS*p + 64*lane +: 64]);
            end
        end
    end

    reg  out_valid;
    wire [11:0] out_fields;

    generate
        if (LANES < 8) begin : g_merge
            // Carry the beat of each issue beside its record
            reg [DEPTH-1:0] line_second;
            reg             select_second;

            always @(posedge clk) begin
                line_second <= {line_second[DEPTH-2:0], issue_second};
                select_second <= line_second[DEPTH-1];
            end

            // Hold the first beat one cycle and add the second beat's lanes above it
            localparam UPPER_BITS = 512 - DATA_BITS;

            reg              hold_valid;
            wire [11:0]      hold_fields;
            wire [DATA_BITS-1:0] hold_data;
            wire first_beat = select_valid & !select_second;
            wire [UPPER_BITS-1:0] upper_data = {UPPER_BITS{select_valid & select_second}} & sel_data[UPPER_BITS-1:0];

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
                    out_valid <= select_valid;
                end
            end

            rm_gated_register #(.WIDTH(524)) u_out (
                .clk       (clk),
                .test_mode (test_mode),
                .enable    (select_valid),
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
