// Ring manager top

module olivine_rm #(
    parameter LANES = 8
) (
    input  wire         clk,
    input  wire         rst_n,

    // command port A
    input  wire         cmda_valid,
    output wire         cmda_ready,
    input  wire [9:0]   cmda_ring,
    input  wire [1:0]   cmda_op,
    input  wire [3:0]   cmda_count,
    input  wire [7:0]   cmda_thread,
    input  wire [511:0] cmda_data,

    // response and wake-up A
    output wire         rspa_valid,
    output wire [7:0]   rspa_thread,
    output wire [2:0]   rspa_status,
    output wire [511:0] rspa_data,
    output wire         wakea_valid,
    output wire [7:0]   wakea_thread,

    // command port B
    input  wire         cmdb_valid,
    output wire         cmdb_ready,
    input  wire [9:0]   cmdb_ring,
    input  wire [1:0]   cmdb_op,
    input  wire [3:0]   cmdb_count,
    input  wire [7:0]   cmdb_thread,
    input  wire [511:0] cmdb_data,

    // response and wake-up B
    output wire         rspb_valid,
    output wire [7:0]   rspb_thread,
    output wire [2:0]   rspb_status,
    output wire [511:0] rspb_data,
    output wire         wakeb_valid,
    output wire [7:0]   wakeb_thread,

    // register port
    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    // test access port
    input  wire         tck,
    input  wire         trst_n,
    input  wire         tms,
    input  wire         tdi,
    output wire         tdo,

    // scan
    input  wire         scan_en,
    input  wire [13:0]  scan_in,
    output wire [13:0]  scan_out
);

    localparam DATA_BITS = 64 * LANES;
    localparam [2:0] STATUS_PARKED = 3'd3;

    // ------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------
    wire reset_n_seen;
    wire core_rst;
    wire channel_rst;
    wire wait_rst;
    wire ports_open;
    wire test_mode;
    wire mbist;
    wire test_run;
    wire top_test_start;
    wire top_test_abort;
    wire top_test_done;
    wire top_test_fail;
    wire restore_start;
    wire follow;
    wire status_done;
    wire [4:0] status_fail;
    wire any_issue;
    wire ports_idle;
    wire reg_idle;
    wire walkers_idle;
    wire [3:0] part_rst;

    wire [3:0] part_req_ready;
    wire [3:0] part_bist_done;
    wire [3:0] part_bist_fail;

    rm_core_ctrl #(.LANES(LANES)) u_ctrl (
        .clk           (clk),
        .rst_n         (rst_n),
        .reset_n_seen  (reset_n_seen),
        .core_rst      (core_rst),
        .channel_rst   (channel_rst),
        .wait_rst      (wait_rst),
        .part_rst      (part_rst),
        .ports_open    (ports_open),
        .part_ready    (part_req_ready),
        .any_issue     (any_issue),
        .ports_idle    (ports_idle),
        .reg_idle      (reg_idle),
        .walkers_idle  (walkers_idle),
        .restore_scan  (|restoring),
        .mbist         (mbist),
        .part_done     (part_bist_done),
        .part_fail     (part_bist_fail),
        .top_done      (top_test_done),
        .top_fail      (top_test_fail),
        .test_run      (test_run),
        .top_start     (top_test_start),
        .top_abort     (top_test_abort),
        .restore_start (restore_start),
        .follow        (follow),
        .status_done   (status_done),
        .status_fail   (status_fail)
    );

    rm_tap u_tap (
        .tck         (tck),
        .trst_n      (trst_n),
        .tms         (tms),
        .tdi         (tdi),
        .tdo         (tdo),
        .status_done (status_done),
        .status_fail (status_fail),
        .test_mode   (test_mode),
        .mbist       (mbist)
    );

    // Ready registers fall at the first clk edge that sees the reset
    wire port_open = ports_open & reset_n_seen;

    // ------------------------------------------------------------------
    // Command ports and busy bits
    // ------------------------------------------------------------------
    wire         a_valid;
    wire [9:0]   a_ring;
    wire [1:0]   a_op;
    wire [3:0]   a_count;
    wire [7:0]   a_thread;
    wire         a_error;
    wire [511:0] a_data;
    wire         a_pop;
    wire [6:0]   a_head_index;
    wire         a_head_busy;
    wire [6:0]   a_spare_index;
    wire         a_spare_busy;
    wire         a_set_valid;
    wire [6:0]   a_set_index;

    wire         b_valid;
    wire [9:0]   b_ring;
    wire [1:0]   b_op;
    wire [3:0]   b_count;
    wire [7:0]   b_thread;
    wire         b_error;
    wire [511:0] b_data;
    wire         b_pop;
    wire [6:0]   b_head_index;
    wire         b_head_busy;
    wire [6:0]   b_spare_index;
    wire         b_spare_busy;
    wire         b_set_valid;
    wire [6:0]   b_set_index;

    rm_cmd_in #(.LANES(LANES), .HALF(0)) u_cmda (
        .clk         (clk),
        .rst         (channel_rst),
        .test_mode   (test_mode),
        .open        (port_open),
        .cmd_valid   (cmda_valid),
        .cmd_ready   (cmda_ready),
        .cmd_ring    (cmda_ring),
        .cmd_op      (cmda_op),
        .cmd_count   (cmda_count),
        .cmd_thread  (cmda_thread),
        .cmd_data    (cmda_data),
        .pop         (a_pop),
        .head_valid  (a_valid),
        .head_ring   (a_ring),
        .head_op     (a_op),
        .head_count  (a_count),
        .head_thread (a_thread),
        .head_error  (a_error),
        .head_data   (a_data),
        .head_index  (a_head_index),
        .head_busy   (a_head_busy),
        .spare_index (a_spare_index),
        .spare_busy  (a_spare_busy),
        .set_valid   (a_set_valid),
        .set_index   (a_set_index)
    );

    rm_cmd_in #(.LANES(LANES), .HALF(1)) u_cmdb (
        .clk         (clk),
        .rst         (channel_rst),
        .test_mode   (test_mode),
        .open        (port_open),
        .cmd_valid   (cmdb_valid),
        .cmd_ready   (cmdb_ready),
        .cmd_ring    (cmdb_ring),
        .cmd_op      (cmdb_op),
        .cmd_count   (cmdb_count),
        .cmd_thread  (cmdb_thread),
        .cmd_data    (cmdb_data),
        .pop         (b_pop),
        .head_valid  (b_valid),
        .head_ring   (b_ring),
        .head_op     (b_op),
        .head_count  (b_count),
        .head_thread (b_thread),
        .head_error  (b_error),
        .head_data   (b_data),
        .head_index  (b_head_index),
        .head_busy   (b_head_busy),
        .spare_index (b_spare_index),
        .spare_busy  (b_spare_busy),
        .set_valid   (b_set_valid),
        .set_index   (b_set_index)
    );

    assign ports_idle = !a_valid & !b_valid;

    // A get leaves its busy bit with a response other than PARKED, or with its wake-up
    wire         rspa_owner;
    wire         rspb_owner;
    wire [1:0]   restore_valid;
    wire [13:0]  restore_index;
    wire [1:0]   restoring;
    wire [1:0]   wake_clear_valid;
    wire [13:0]  wake_clear_index;

    rm_busy u_busya (
        .clk            (clk),
        .rst            (channel_rst),
        .head_index     (a_head_index),
        .head_hit       (a_head_busy),
        .spare_index    (a_spare_index),
        .spare_hit      (a_spare_busy),
        .set_valid      (a_set_valid),
        .set_index      (a_set_index),
        .response_valid (rspa_valid & rspa_owner & (rspa_status != STATUS_PARKED)),
        .response_index (rspa_thread[6:0]),
        .wake_valid     (wake_clear_valid[0]),
        .wake_index     (wake_clear_index[6:0]),
        .restore_start  (restore_start),
        .restore_valid  (restore_valid[0]),
        .restore_index  (restore_index[6:0]),
        .restoring      (restoring[0])
    );

    rm_busy u_busyb (
        .clk            (clk),
        .rst            (channel_rst),
        .head_index     (b_head_index),
        .head_hit       (b_head_busy),
        .spare_index    (b_spare_index),
        .spare_hit      (b_spare_busy),
        .set_valid      (b_set_valid),
        .set_index      (b_set_index),
        .response_valid (rspb_valid & rspb_owner & (rspb_status != STATUS_PARKED)),
        .response_index (rspb_thread[6:0]),
        .wake_valid     (wake_clear_valid[1]),
        .wake_index     (wake_clear_index[13:7]),
        .restore_start  (restore_start),
        .restore_valid  (restore_valid[1]),
        .restore_index  (restore_index[13:7]),
        .restoring      (restoring[1])
    );

    // ------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------
    wire        r_valid;
    wire [9:0]  r_ring;
    wire        r_write;
    wire [1:0]  r_index;
    wire [31:0] r_data;
    wire        r_grant;
    wire        r_rsp_valid;
    wire [31:0] r_rsp_data;

    rm_reg_port #(.LANES(LANES)) u_reg (
        .reg_clk   (reg_clk),
        .reg_rst_n (reg_rst_n),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .clk       (clk),
        .rst       (core_rst),
        .test_mode (test_mode),
        .open      (ports_open),
        .cmd_valid (r_valid),
        .cmd_ring  (r_ring),
        .cmd_write (r_write),
        .cmd_index (r_index),
        .cmd_data  (r_data),
        .cmd_grant (r_grant),
        .rsp_valid (r_rsp_valid),
        .rsp_data  (r_rsp_data),
        .idle      (reg_idle)
    );

    // ------------------------------------------------------------------
    // Partitions with their issue stages
    // ------------------------------------------------------------------
    wire [3:0]             second;
    wire [3:0]             second_b;
    wire                   a_issue;
    wire                   a_issue_second;
    wire                   b_issue;
    wire                   b_issue_second;
    wire [3:0]             part_req_valid;
    wire [7:0]             part_req_src;
    wire [7:0]             part_req_op;
    wire [31:0]            part_req_ring;
    wire [15:0]            part_req_count;
    wire [31:0]            part_req_thread;
    wire [7:0]             part_req_tag;
    wire [3:0]             part_req_error;
    wire [3:0]             part_req_second;
    wire [4*DATA_BITS-1:0] part_req_data;

    wire [3:0]             part_rsp_valid;
    wire [7:0]             part_rsp_src;
    wire [31:0]            part_rsp_thread;
    wire [7:0]             part_rsp_tag;
    wire [11:0]            part_rsp_status;
    wire [4*DATA_BITS-1:0] part_rsp_data;

    wire [3:0]             part_park_valid;
    wire [31:0]            part_park_thread;
    wire [31:0]            part_park_prev;
    wire [3:0]             part_park_prev_valid;
    wire [3:0]             part_wake_valid;
    wire [31:0]            part_wake_head;

    wire [39:0]            scan_chain;

    assign scan_chain[7:0] = scan_in[7:0];

    // Decide all four issue slots beside the port heads, so that a pop never crosses the strip
    rm_arbiter #(.LANES(LANES)) u_arbiter (
        .clk            (clk),
        .rst            (channel_rst),
        .a_valid        (a_valid),
        .a_part         (a_ring[1:0]),
        .a_count        (a_count),
        .b_valid        (b_valid),
        .b_part         (b_ring[1:0]),
        .b_count        (b_count),
        .r_valid        (r_valid),
        .r_part         (r_ring[1:0]),
        .second         (second),
        .second_b       (second_b),
        .a_issue        (a_issue),
        .a_issue_second (a_issue_second),
        .b_issue        (b_issue),
        .b_issue_second (b_issue_second),
        .a_pop          (a_pop),
        .b_pop          (b_pop),
        .r_grant        (r_grant)
    );

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_issue
            rm_issue #(.LANES(LANES), .PART(p)) u_issue (
                .clk        (clk),
                .rst        (channel_rst),
                .test_mode  (test_mode),
                .a_valid    (a_valid),
                .a_ring     (a_ring),
                .a_op       (a_op),
                .a_count    (a_count),
                .a_thread   (a_thread),
                .a_error    (a_error),
                .a_data     (a_data),
                .b_valid    (b_valid),
                .b_ring     (b_ring),
                .b_op       (b_op),
                .b_count    (b_count),
                .b_thread   (b_thread),
                .b_error    (b_error),
                .b_data     (b_data),
                .r_valid    (r_valid),
                .r_ring     (r_ring),
                .r_write    (r_write),
                .r_index    (r_index),
                .r_data     (r_data),
                .second     (second[p]),
                .second_b   (second_b[p]),
                .req_valid  (part_req_valid[p]),
                .req_src    (part_req_src[2*p +: 2]),
                .req_op     (part_req_op[2*p +: 2]),
                .req_ring   (part_req_ring[8*p +: 8]),
                .req_count  (part_req_count[4*p +: 4]),
                .req_thread (part_req_thread[8*p +: 8]),
                .req_tag    (part_req_tag[2*p +: 2]),
                .req_error  (part_req_error[p]),
                .req_second (part_req_second[p]),
                .req_data   (part_req_data[DATA_BITS*p +: DATA_BITS])
            );
        end
    endgenerate

    // The partitions are hardened blocks and take no parameter. Their own
    // LANES default must equal this one, so a build of another width changes both.
    rm_part u_part0 (
        .clk                 (clk),
        .rst                 (part_rst[0]),
        .req_valid           (part_req_valid[0]),
        .req_src             (part_req_src[1:0]),
        .req_op              (part_req_op[1:0]),
        .req_ring            (part_req_ring[7:0]),
        .req_count           (part_req_count[3:0]),
        .req_thread          (part_req_thread[7:0]),
        .req_tag             (part_req_tag[1:0]),
        .req_error           (part_req_error[0]),
        .req_second          (part_req_second[0]),
        .req_data            (part_req_data[0*DATA_BITS +: DATA_BITS]),
        .req_ready           (part_req_ready[0]),
        .rsp_valid           (part_rsp_valid[0]),
        .rsp_src             (part_rsp_src[1:0]),
        .rsp_thread          (part_rsp_thread[7:0]),
        .rsp_tag             (part_rsp_tag[1:0]),
        .rsp_status          (part_rsp_status[2:0]),
        .rsp_second          (),
        .rsp_data            (part_rsp_data[0*DATA_BITS +: DATA_BITS]),
        .evt_park_valid      (part_park_valid[0]),
        .evt_park_thread     (part_park_thread[7:0]),
        .evt_park_prev       (part_park_prev[7:0]),
        .evt_park_prev_valid (part_park_prev_valid[0]),
        .evt_wake_valid      (part_wake_valid[0]),
        .evt_wake_head       (part_wake_head[7:0]),
        .bist_run            (test_run),
        .bist_done           (part_bist_done[0]),
        .bist_fail           (part_bist_fail[0]),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .scan_in             (scan_chain[7:0]),
        .scan_out            (scan_chain[15:8])
    );

    rm_part u_part1 (
        .clk                 (clk),
        .rst                 (part_rst[1]),
        .req_valid           (part_req_valid[1]),
        .req_src             (part_req_src[3:2]),
        .req_op              (part_req_op[3:2]),
        .req_ring            (part_req_ring[15:8]),
        .req_count           (part_req_count[7:4]),
        .req_thread          (part_req_thread[15:8]),
        .req_tag             (part_req_tag[3:2]),
        .req_error           (part_req_error[1]),
        .req_second          (part_req_second[1]),
        .req_data            (part_req_data[1*DATA_BITS +: DATA_BITS]),
        .req_ready           (part_req_ready[1]),
        .rsp_valid           (part_rsp_valid[1]),
        .rsp_src             (part_rsp_src[3:2]),
        .rsp_thread          (part_rsp_thread[15:8]),
        .rsp_tag             (part_rsp_tag[3:2]),
        .rsp_status          (part_rsp_status[5:3]),
        .rsp_second          (),
        .rsp_data            (part_rsp_data[1*DATA_BITS +: DATA_BITS]),
        .evt_park_valid      (part_park_valid[1]),
        .evt_park_thread     (part_park_thread[15:8]),
        .evt_park_prev       (part_park_prev[15:8]),
        .evt_park_prev_valid (part_park_prev_valid[1]),
        .evt_wake_valid      (part_wake_valid[1]),
        .evt_wake_head       (part_wake_head[15:8]),
        .bist_run            (test_run),
        .bist_done           (part_bist_done[1]),
        .bist_fail           (part_bist_fail[1]),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .scan_in             (scan_chain[15:8]),
        .scan_out            (scan_chain[23:16])
    );

    rm_part u_part2 (
        .clk                 (clk),
        .rst                 (part_rst[2]),
        .req_valid           (part_req_valid[2]),
        .req_src             (part_req_src[5:4]),
        .req_op              (part_req_op[5:4]),
        .req_ring            (part_req_ring[23:16]),
        .req_count           (part_req_count[11:8]),
        .req_thread          (part_req_thread[23:16]),
        .req_tag             (part_req_tag[5:4]),
        .req_error           (part_req_error[2]),
        .req_second          (part_req_second[2]),
        .req_data            (part_req_data[2*DATA_BITS +: DATA_BITS]),
        .req_ready           (part_req_ready[2]),
        .rsp_valid           (part_rsp_valid[2]),
        .rsp_src             (part_rsp_src[5:4]),
        .rsp_thread          (part_rsp_thread[23:16]),
        .rsp_tag             (part_rsp_tag[5:4]),
        .rsp_status          (part_rsp_status[8:6]),
        .rsp_second          (),
        .rsp_data            (part_rsp_data[2*DATA_BITS +: DATA_BITS]),
        .evt_park_valid      (part_park_valid[2]),
        .evt_park_thread     (part_park_thread[23:16]),
        .evt_park_prev       (part_park_prev[23:16]),
        .evt_park_prev_valid (part_park_prev_valid[2]),
        .evt_wake_valid      (part_wake_valid[2]),
        .evt_wake_head       (part_wake_head[23:16]),
        .bist_run            (test_run),
        .bist_done           (part_bist_done[2]),
        .bist_fail           (part_bist_fail[2]),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .scan_in             (scan_chain[23:16]),
        .scan_out            (scan_chain[31:24])
    );

    rm_part u_part3 (
        .clk                 (clk),
        .rst                 (part_rst[3]),
        .req_valid           (part_req_valid[3]),
        .req_src             (part_req_src[7:6]),
        .req_op              (part_req_op[7:6]),
        .req_ring            (part_req_ring[31:24]),
        .req_count           (part_req_count[15:12]),
        .req_thread          (part_req_thread[31:24]),
        .req_tag             (part_req_tag[7:6]),
        .req_error           (part_req_error[3]),
        .req_second          (part_req_second[3]),
        .req_data            (part_req_data[3*DATA_BITS +: DATA_BITS]),
        .req_ready           (part_req_ready[3]),
        .rsp_valid           (part_rsp_valid[3]),
        .rsp_src             (part_rsp_src[7:6]),
        .rsp_thread          (part_rsp_thread[31:24]),
        .rsp_tag             (part_rsp_tag[7:6]),
        .rsp_status          (part_rsp_status[11:9]),
        .rsp_second          (),
        .rsp_data            (part_rsp_data[3*DATA_BITS +: DATA_BITS]),
        .evt_park_valid      (part_park_valid[3]),
        .evt_park_thread     (part_park_thread[31:24]),
        .evt_park_prev       (part_park_prev[31:24]),
        .evt_park_prev_valid (part_park_prev_valid[3]),
        .evt_wake_valid      (part_wake_valid[3]),
        .evt_wake_head       (part_wake_head[31:24]),
        .bist_run            (test_run),
        .bist_done           (part_bist_done[3]),
        .bist_fail           (part_bist_fail[3]),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .scan_in             (scan_chain[31:24]),
        .scan_out            (scan_chain[39:32])
    );

    assign any_issue = |part_req_valid;

    // Chains 8 to 13 run through the top and are stitched after placement
    assign scan_out = {6'd0, scan_chain[39:32]};

    // ------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------
    // Each port selects its responses from its own issue record, since the
    // partitions answer at a fixed latency
    rm_rsp_out #(.LANES(LANES)) u_rspa (
        .clk          (clk),
        .rst          (channel_rst),
        .test_mode    (test_mode),
        .issue_valid  (a_issue),
        .issue_second (a_issue_second),
        .issue_part   (a_ring[1:0]),
        .part_thread  (part_rsp_thread),
        .part_tag     (part_rsp_tag),
        .part_status  (part_rsp_status),
        .part_data    (part_rsp_data),
        .rsp_valid    (rspa_valid),
        .rsp_thread   (rspa_thread),
        .rsp_status   (rspa_status),
        .rsp_data     (rspa_data),
        .rsp_owner    (rspa_owner)
    );

    rm_rsp_out #(.LANES(LANES)) u_rspb (
        .clk          (clk),
        .rst          (channel_rst),
        .test_mode    (test_mode),
        .issue_valid  (b_issue),
        .issue_second (b_issue_second),
        .issue_part   (b_ring[1:0]),
        .part_thread  (part_rsp_thread),
        .part_tag     (part_rsp_tag),
        .part_status  (part_rsp_status),
        .part_data    (part_rsp_data),
        .rsp_valid    (rspb_valid),
        .rsp_thread   (rspb_thread),
        .rsp_status   (rspb_status),
        .rsp_data     (rspb_data),
        .rsp_owner    (rspb_owner)
    );

    // Register responses carry their value in lane 0
    wire [3:0] r_rsp_select;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_reg_rsp
            assign r_rsp_select[q] = part_rsp_valid[q] & (part_rsp_src[2*q +: 2] == 2'd2);
        end
    endgenerate

    wire        r_rsp_arrived = |r_rsp_select;
    wire [31:0] r_rsp_arrived_data = ({32{r_rsp_select[0]}} & part_rsp_data[0*DATA_BITS +: 32])
                                   | ({32{r_rsp_select[1]}} & part_rsp_data[1*DATA_BITS +: 32])
                                   | ({32{r_rsp_select[2]}} & part_rsp_data[2*DATA_BITS +: 32])
                                   | ({32{r_rsp_select[3]}} & part_rsp_data[3*DATA_BITS +: 32]);

    // Register them along the strip on their way to the west block. The
    // register port only waits for the response, so the cycle costs nothing.
    reg        r_rsp_held;
    reg [31:0] r_rsp_held_data;

    always @(posedge clk) begin
        if (channel_rst) begin
            r_rsp_held <= 1'b0;
        end else begin
            r_rsp_held <= r_rsp_arrived;
        end
        r_rsp_held_data <= r_rsp_arrived_data;
    end

    assign r_rsp_valid = r_rsp_held;
    assign r_rsp_data = r_rsp_held_data;

    // ------------------------------------------------------------------
    // Wait list
    // ------------------------------------------------------------------
    rm_wait_list u_wait (
        .clk             (clk),
        .rst             (wait_rst),
        .follow          (follow),
        .restore_valid   (restore_valid),
        .restore_index   (restore_index),
        .park_valid      (part_park_valid),
        .park_thread     (part_park_thread),
        .park_prev       (part_park_prev),
        .park_prev_valid (part_park_prev_valid),
        .wake_valid      (part_wake_valid),
        .wake_head       (part_wake_head),
        .wakea_valid     (wakea_valid),
        .wakea_thread    (wakea_thread),
        .wakeb_valid     (wakeb_valid),
        .wakeb_thread    (wakeb_thread),
        .clear_valid     (wake_clear_valid),
        .clear_index     (wake_clear_index),
        .idle            (walkers_idle),
        .test_start      (top_test_start),
        .test_abort      (top_test_abort),
        .test_done       (top_test_done),
        .test_fail       (top_test_fail)
    );

endmodule
