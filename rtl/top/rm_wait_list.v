// Wait list and wake-up

module rm_wait_list (
    input  wire         clk,
    input  wire         rst,

    // restore after a memory test: busy threads of each half, one at a time
    input  wire         follow,
    input  wire [1:0]   restore_valid,
    input  wire [13:0]  restore_index,

    // partition events
    input  wire [3:0]   park_valid,
    input  wire [31:0]  park_thread,
    input  wire [31:0]  park_prev,
    input  wire [3:0]   park_prev_valid,
    input  wire [3:0]   wake_valid,
    input  wire [31:0]  wake_head,

    // wake-up ports
    output wire         wakea_valid,
    output wire [7:0]   wakea_thread,
    output wire         wakeb_valid,
    output wire [7:0]   wakeb_thread,

    // the same wake-ups for the busy bits of each half
    output wire [1:0]   clear_valid,
    output wire [13:0]  clear_index,

    output wire         idle,

    // memory test of the two wait-list files
    input  wire         test_start,
    input  wire         test_abort,
    output wire         test_done,
    output wire         test_fail
);

    // Register park events per half; one port feeds each half, so at most one arrives
    reg [1:0]  park_arrived;
    reg [13:0] park_index;
    reg [17:0] park_link;

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : g_park
            wire [3:0] select = park_valid & {park_thread[31] == half, park_thread[23] == half, park_thread[15] == half, park_thread[7] == half};
            reg  [6:0] index_next;
            reg  [8:0] link_next;

            integer p;

            always @(*) begin
                index_next = 7'd0;
                link_next = 9'd0;
                for (p = 0; p < 4; p = p + 1) begin
                    index_next = index_next | ({7{select[p]}} & park_thread[8*p +: 7]);
                    link_next = link_next | ({9{select[p]}} & {park_prev_valid[p], park_prev[8*p +: 8]});
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    park_arrived[half] <= 1'b0;
                end else begin
                    park_arrived[half] <= |select;
                end
                park_index[7*half +: 7] <= index_next;
                park_link[9*half +: 9] <= link_next;
            end
        end
    endgenerate

    // Register wake events per partition
    reg [3:0]  wake_arrived;
    reg [31:0] wake_arrived_head;

    always @(posedge clk) begin
        if (rst) begin
            wake_arrived <= 4'd0;
        end else begin
            wake_arrived <= wake_valid;
        end
        wake_arrived_head <= wake_head;
    end

    // Register both kinds of event a second time beside the wait list, since
    // the arrival registers sit along the strip. The two paths stay equally
    // long: a park writes its link from the write register, and a wake sets
    // its pending bit from the delay register. The head is picked the cycle
    // after that and read from the registered pick one cycle later, so a
    // walk reads an entry at least three edges after the last park of the
    // same partition wrote it.
    reg [1:0]  park_write;
    reg [13:0] park_write_index;
    reg [17:0] park_write_link;
    reg [3:0]  wake_delayed;
    reg [31:0] wake_delayed_head;

    always @(posedge clk) begin
        if (rst) begin
            park_write <= 2'd0;
            wake_delayed <= 4'd0;
        end else begin
            park_write <= park_arrived;
            wake_delayed <= wake_arrived;
        end
        park_write_index <= park_index;
        park_write_link <= park_link;
        wake_delayed_head <= wake_arrived_head;
    end

    // Memory test engine, sharing the ports of both files
    wire       test_active;
    wire       test_read;
    wire       test_write;
    wire [6:0] test_address;
    wire       test_data;
    wire [127:0] file_rd_data;

    rm_mbist #(
        .ADDR_BITS      (7),
        .MEMORIES       (2),
        .WIDTH          (64),
        .CLEAR_AT_RESET (0)
    ) u_test (
        .clk       (clk),
        .rst       (rst),
        .start     (test_start),
        .abort     (test_abort),
        .clear     (1'b0),
        .active    (test_active),
        .mem_read  (test_read),
        .mem_write (test_write),
        .mem_addr  (test_address),
        .mem_data  (test_data),
        .mem_rdata (file_rd_data),
        .done      (test_done),
        .fail      (test_fail)
    );

    // Walkers and files, one per half
    wire [1:0]  link_valid;
    wire [15:0] link_thread;
    wire [1:0]  wake_out;
    wire [15:0] wake_out_thread;
    wire [1:0]  walker_idle;

    generate
        for (half = 0; half < 2; half = half + 1) begin : g_half
            // Wake list heads of this half, busy threads in a restore, and
            // the links just read that name this half
            wire [4:0]  set_valid;
            wire [34:0] set_index;
            wire [1:0]  next_valid;

            assign set_valid[0] = wake_delayed[0] & (wake_delayed_head[7] == half);
            assign set_valid[1] = wake_delayed[1] & (wake_delayed_head[15] == half);
            assign set_valid[2] = wake_delayed[2] & (wake_delayed_head[23] == half);
            assign set_valid[3] = wake_delayed[3] & (wake_delayed_head[31] == half);
            assign set_valid[4] = restore_valid[half];
            assign set_index = {restore_index[7*half +: 7],
                                wake_delayed_head[30:24], wake_delayed_head[22:16],
                                wake_delayed_head[14:8], wake_delayed_head[6:0]};
            assign next_valid[0] = link_valid[0] & (link_thread[7] == half);
            assign next_valid[1] = link_valid[1] & (link_thread[15] == half);

            wire       walk_rd_en;
            wire [6:0] walk_rd_addr;

            rm_walker #(.HALF(half), .SETS(5)) u_walker (
                .clk          (clk),
                .rst          (rst),
                .follow       (follow),
                .set_valid    (set_valid),
                .set_index    (set_index),
                .next_valid   (next_valid),
                .next_index   ({link_thread[14:8], link_thread[6:0]}),
                .rd_en        (walk_rd_en),
                .rd_addr      (walk_rd_addr),
                .rd_link      (file_rd_data[64*half +: 9]),
                .link_valid   (link_valid[half]),
                .link_thread  (link_thread[8*half +: 8]),
                .wake_valid   (wake_out[half]),
                .wake_thread  (wake_out_thread[8*half +: 8]),
                .clear_valid  (clear_valid[half]),
                .clear_index  (clear_index[7*half +: 7]),
                .idle         (walker_idle[half])
            );

            // Bits above the link are never read in function, so they carry the test pattern
            rm_rf_128x64 u_file (
                .clk     (clk),
                .rd_en   (test_active ? test_read : walk_rd_en),
                .rd_addr (test_active ? test_address : walk_rd_addr),
                .rd_data (file_rd_data[64*half +: 64]),
                .wr_en   (test_active ? test_write : park_write[half]),
                .wr_addr (test_active ? test_address : park_write_index[7*half +: 7]),
                .wr_data ({{55{test_data}}, test_active ? {9{test_data}} : park_write_link[9*half +: 9]})
            );
        end
    endgenerate

    assign wakea_valid = wake_out[0];
    assign wakea_thread = wake_out_thread[7:0];
    assign wakeb_valid = wake_out[1];
    assign wakeb_thread = wake_out_thread[15:8];

    assign idle = &walker_idle & !(|wake_arrived) & !(|park_arrived) & !(|wake_delayed) & !(|park_write);

endmodule
