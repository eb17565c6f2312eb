// Ring manager partition

module rm_part #(
    parameter LANES = 8
) (
    input  wire                  clk,
    input  wire                  rst,

    // command from the top's issue stage
    input  wire                  req_valid,
    input  wire [1:0]            req_src,
    input  wire [1:0]            req_op,
    input  wire [7:0]            req_ring,
    input  wire [3:0]            req_count,
    input  wire [7:0]            req_thread,
    input  wire [1:0]            req_tag,
    input  wire                  req_error,
    input  wire                  req_second,
    input  wire [64*LANES-1:0]   req_data,
    output wire                  req_ready,

    // response, six cycles after the command
    output wire                  rsp_valid,
    output wire [1:0]            rsp_src,
    output wire [7:0]            rsp_thread,
    output wire [1:0]            rsp_tag,
    output wire [2:0]            rsp_status,
    output wire                  rsp_second,
    output wire [64*LANES-1:0]   rsp_data,

    // wait-list events, in the cycle of the response
    output wire                  evt_park_valid,
    output wire [7:0]            evt_park_thread,
    output wire [7:0]            evt_park_prev,
    output wire                  evt_park_prev_valid,
    output wire                  evt_wake_valid,
    output wire [7:0]            evt_wake_head,

    // memory BIST
    input  wire                  bist_run,
    output wire                  bist_done,
    output wire                  bist_fail,

    // scan
    input  wire                  test_mode,
    input  wire                  scan_en,
    input  wire [7:0]            scan_in,
    output wire [7:0]            scan_out
);

    localparam DATA_BITS = 64 * LANES;

    // Lanes that carry put entries or a register write value
    function [LANES-1:0] lanes_in_use;
        input       valid;
        input [1:0] src;
        input [1:0] op;
        input [3:0] count;
        input       second;
        input       with_register;
        integer     l;
        begin
            for (l = 0; l < LANES; l = l + 1) begin
                if (src[1]) begin
                    lanes_in_use[l] = valid & with_register & op[0] & (l == 0);
                end else begin
                    lanes_in_use[l] = valid & (op == 2'd0) & (second ? ({28'd0, count} > l + LANES) : ({28'd0, count} > l));
                end
            end
        end
    endfunction

    // Register reset and test run
    reg rst_q;
    reg bist_q;
    reg bist_q2;

    always @(posedge clk) begin
        rst_q <= rst;
    end

    always @(posedge clk) begin
        if (rst_q) begin
            bist_q <= 1'b0;
            bist_q2 <= 1'b0;
        end else begin
            bist_q <= bist_run;
            bist_q2 <= bist_q;
        end
    end

    wire bist_start = bist_q & !bist_q2;
    wire bist_stop = !bist_q & bist_q2;

    // A second beat exists only below eight lanes
    wire second_in = (LANES < 8) & req_second;

    // P_in boundary register
    reg       pin_valid;
    reg [1:0] pin_src;
    reg [1:0] pin_op;
    reg [7:0] pin_ring;
    reg [3:0] pin_count;
    reg [7:0] pin_thread;
    reg [1:0] pin_tag;
    reg       pin_error;
    reg       pin_second;

    always @(posedge clk) begin
        if (rst_q) begin
            pin_valid <= 1'b0;
        end else begin
            pin_valid <= req_valid;
        end
        pin_src <= req_src;
        pin_op <= req_op;
        pin_ring <= req_ring;
        pin_count <= req_count;
        pin_thread <= req_thread;
        pin_tag <= req_tag;
        pin_error <= req_error;
        pin_second <= second_in;
    end

    wire [DATA_BITS-1:0] pin_data;
    wire [LANES-1:0] pin_lanes = lanes_in_use(req_valid, req_src, req_op, req_count, second_in, 1'b1);

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_pin_data
            rm_gated_register #(.WIDTH(64)) u_lane (
                .clk       (clk),
                .test_mode (test_mode),
                .enable    (pin_lanes[l]),
                .d         (req_data[64*l +: 64]),
                .q         (pin_data[64*l +: 64])
            );
        end
    endgenerate

    // Check and decode the command
    wire pin_register = pin_src[1];
    wire pin_count_bad = (pin_count == 4'd0) | (pin_count > 4'd8);
    wire pin_bad = pin_error | (!pin_register & (pin_count_bad | (pin_op == 2'd3)));
    wire pin_put = !pin_register & (pin_op == 2'd0);
    wire pin_get = !pin_register & ((pin_op == 2'd1) | (pin_op == 2'd2));
    wire pin_may_park = !pin_register & (pin_op == 2'd1);
    wire pin_register_write = pin_register & pin_op[0];

    // P_rd stage
    reg       prd_valid;
    reg [1:0] prd_src;
    reg [1:0] prd_op;
    reg [7:0] prd_ring;
    reg [3:0] prd_count;
    reg [7:0] prd_thread;
    reg [1:0] prd_tag;
    reg       prd_second;
    reg       prd_bad;
    reg       prd_put;
    reg       prd_get;
    reg       prd_may_park;
    reg       prd_register_write;

    always @(posedge clk) begin
        if (rst_q) begin
            prd_valid <= 1'b0;
        end else begin
            prd_valid <= pin_valid;
        end
        prd_src <= pin_src;
        prd_op <= pin_op;
        prd_ring <= pin_ring;
        prd_count <= pin_count;
        prd_thread <= pin_thread;
        prd_tag <= pin_tag;
        prd_second <= pin_second;
        prd_bad <= pin_bad;
        prd_put <= pin_put;
        prd_get <= pin_get;
        prd_may_park <= pin_may_park;
        prd_register_write <= pin_register_write;
    end

    wire [DATA_BITS-1:0] prd_data;
    wire [LANES-1:0] prd_lanes = lanes_in_use(pin_valid, pin_src, pin_op, pin_count, pin_second, 1'b1);

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_prd_data
            rm_gated_register #(.WIDTH(64)) u_lane (
                .clk       (clk),
                .test_mode (test_mode),
                .enable    (prd_lanes[l]),
                .d         (pin_data[64*l +: 64]),
                .q         (prd_data[64*l +: 64])
            );
        end
    endgenerate

    // Compare the ring with the two commands ahead. The write-back of the command
    // two ahead lands on the edge that reads this one, and the file then returns
    // the old word, so both are forwarded.
    reg       pupd_valid;
    reg [7:0] pupd_ring;
    reg       padr_valid;
    reg [7:0] padr_ring;

    wire hit_previous = pupd_valid & (pupd_ring == prd_ring);
    wire hit_before = padr_valid & (padr_ring == prd_ring);
    wire read_file = prd_valid & !hit_previous & !hit_before;
    wire [1:0] file_read = {read_file & prd_ring[0], read_file & !prd_ring[0]};
    wire [3:0] prd_select = {file_read, hit_before & !hit_previous, hit_previous};

    // P_upd stage
    reg [1:0] pupd_src;
    reg [1:0] pupd_op;
    reg [3:0] pupd_count;
    reg [7:0] pupd_thread;
    reg [1:0] pupd_tag;
    reg       pupd_second;
    reg       pupd_bad;
    reg       pupd_put;
    reg       pupd_get;
    reg       pupd_may_park;
    reg       pupd_register_write;
    reg [3:0] pupd_select;

    always @(posedge clk) begin
        if (rst_q) begin
            pupd_valid <= 1'b0;
            pupd_select <= 4'd0;
        end else begin
            pupd_valid <= prd_valid;
            pupd_select <= prd_select;
        end
        pupd_src <= prd_src;
        pupd_op <= prd_op;
        pupd_ring <= prd_ring;
        pupd_count <= prd_count;
        pupd_thread <= prd_thread;
        pupd_tag <= prd_tag;
        pupd_second <= prd_second;
        pupd_bad <= prd_bad;
        pupd_put <= prd_put;
        pupd_get <= prd_get;
        pupd_may_park <= prd_may_park;
        pupd_register_write <= prd_register_write;
    end

    wire [DATA_BITS-1:0] pupd_data;
    wire [LANES-1:0] pupd_lanes = lanes_in_use(prd_valid, prd_src, prd_op, prd_count, prd_second, 1'b1);

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_pupd_data
            rm_gated_register #(.WIDTH(64)) u_lane (
                .clk       (clk),
                .test_mode (test_mode),
                .enable    (pupd_lanes[l]),
                .d         (prd_data[64*l +: 64]),
                .q         (pupd_data[64*l +: 64])
            );
        end
    endgenerate

    wire [60:0] adr_desc;
    wire [60:0] bank_desc;
    wire [63:0] file0_data;
    wire [63:0] file1_data;

    wire [60:0] next_desc;
    wire [2:0]  next_status;
    wire        next_write_back;
    wire        next_move;
    wire [7:0]  next_block;
    wire [2:0]  next_lane;
    wire        next_park;
    wire        next_wake;
    wire [7:0]  ring_waiter;
    wire        ring_waiter_valid;

    rm_desc_update u_update (
        .valid          (pupd_valid),
        .first          (!pupd_second),
        .select         (pupd_select),
        .previous_desc  (adr_desc),
        .before_desc    (bank_desc),
        .file0_desc     (file0_data[60:0]),
        .file1_desc     (file1_data[60:0]),
        .entries        (pupd_count),
        .thread         (pupd_thread),
        .bad            (pupd_bad),
        .put            (pupd_put),
        .get            (pupd_get),
        .may_park       (pupd_may_park),
        .register       (pupd_src[1]),
        .register_write (pupd_register_write),
        .write_value    (pupd_data[31:0]),
        .next_desc      (next_desc),
        .status         (next_status),
        .write_back     (next_write_back),
        .move           (next_move),
        .position_block (next_block),
        .position_lane  (next_lane),
        .park           (next_park),
        .wake           (next_wake),
        .waiter         (ring_waiter),
        .waiter_valid   (ring_waiter_valid)
    );

    // P_adr stage
    reg [1:0] padr_src;
    reg [7:0] padr_thread;
    reg [1:0] padr_tag;
    reg       padr_second;
    reg [2:0] padr_status;
    reg       padr_write_back;
    reg       padr_move;
    reg       padr_put;
    reg [3:0] padr_count;
    reg [2:0] padr_lane;
    reg [7:0] padr_block;
    reg       padr_park;
    reg       padr_wake;
    reg [7:0] padr_waiter;
    reg       padr_waiter_valid;
    reg       padr_register_read;

    always @(posedge clk) begin
        if (rst_q) begin
            padr_valid <= 1'b0;
            padr_write_back <= 1'b0;
            padr_move <= 1'b0;
            padr_park <= 1'b0;
            padr_wake <= 1'b0;
        end else begin
            padr_valid <= pupd_valid;
            padr_write_back <= next_write_back;
            padr_park <= next_park;
            padr_wake <= next_wake;
            if (!pupd_second) begin
                padr_move <= next_move;
            end
        end
        padr_src <= pupd_src;
        padr_ring <= pupd_ring;
        padr_thread <= pupd_thread;
        padr_tag <= pupd_tag;
        padr_second <= pupd_second;
        padr_waiter <= ring_waiter;
        padr_waiter_valid <= ring_waiter_valid;
        padr_register_read <= pupd_valid & pupd_src[1] & !pupd_register_write;
        // A second beat keeps the first beat's outcome and position
        if (!pupd_second) begin
            padr_status <= next_status;
            padr_put <= pupd_put;
            padr_count <= pupd_count;
            padr_lane <= next_lane;
            padr_block <= next_block;
        end
    end

    rm_gated_register #(.WIDTH(61)) u_adr_desc (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (pupd_valid),
        .d         (next_desc),
        .q         (adr_desc)
    );

    wire [DATA_BITS-1:0] padr_data;
    wire [LANES-1:0] padr_lanes = lanes_in_use(pupd_valid, pupd_src, pupd_op, pupd_count, pupd_second, 1'b0);

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_padr_data
            rm_gated_register #(.WIDTH(64)) u_lane (
                .clk       (clk),
                .test_mode (test_mode),
                .enable    (padr_lanes[l]),
                .d         (pupd_data[64*l +: 64]),
                .q         (padr_data[64*l +: 64])
            );
        end
    endgenerate

    // Descriptor fields
    wire [7:0]  ring_base = adr_desc[7:0];
    wire [8:0]  ring_size = adr_desc[16:8];
    wire [11:0] ring_threshold = adr_desc[28:17];
    wire [10:0] ring_head = adr_desc[39:29];
    wire [11:0] ring_count = adr_desc[51:40];
    wire [7:0]  ring_last_waiter = adr_desc[59:52];
    wire        ring_has_waiter = adr_desc[60];

    // Find the rows of the first block and of the next one, wrapped to the base
    wire [7:0] row_first = ring_base + padr_block;
    wire [8:0] block_after = {1'b0, padr_block} + 9'd1;
    wire [7:0] row_first_next = row_first + 8'd1;
    wire [7:0] row_next = (block_after == ring_size) ? ring_base : row_first_next;

    // Read the addressed register
    reg [31:0] register_value;

    always @(*) begin
        case (padr_count[1:0])
            2'd0: register_value = {7'd0, ring_size, 8'd0, ring_base};
            2'd1: register_value = {20'd0, ring_threshold};
            2'd2: register_value = {4'd0, ring_count, 5'd0, ring_head};
            default: register_value = {ring_has_waiter, 23'd0, ring_last_waiter};
        endcase
    end

    // Memories and test engines
    wire       rf_test_active;
    wire       rf_test_read;
    wire       rf_test_write;
    wire [6:0] rf_test_address;
    wire       rf_test_data;
    wire       rf_test_done;
    wire       rf_test_fail;

    wire       bank_test_active;
    wire       bank_test_read;
    wire       bank_test_write;
    wire [7:0] bank_test_address;
    wire       bank_test_data;
    wire       bank_test_done;
    wire       bank_test_fail;

    wire [1:0] file_write = {padr_write_back & padr_ring[0], padr_write_back & !padr_ring[0]};

    rm_desc_store u_store (
        .clk           (clk),
        .read_enable   (file_read),
        .read_address  (prd_ring[7:1]),
        .write_enable  (file_write),
        .write_address (padr_ring[7:1]),
        .write_desc    (adr_desc),
        .test_active   (rf_test_active),
        .test_read     (rf_test_read),
        .test_write    (rf_test_write),
        .test_address  (rf_test_address),
        .test_data     (rf_test_data),
        .file0_data    (file0_data),
        .file1_data    (file1_data)
    );

    wire [511:0] bank_data;

    rm_entry_banks #(.LANES(LANES)) u_banks (
        .clk          (clk),
        .move         (padr_move),
        .put          (padr_put),
        .second       (padr_second),
        .entries      (padr_count),
        .first_bank   (padr_lane),
        .row_first    (row_first),
        .row_next     (row_next),
        .put_data     (padr_data),
        .test_active  (bank_test_active),
        .test_read    (bank_test_read),
        .test_write   (bank_test_write),
        .test_address (bank_test_address),
        .test_data    (bank_test_data),
        .bank_data    (bank_data)
    );

    // The file engine also clears the descriptors after reset and after every test run
    rm_mbist #(
        .ADDR_BITS      (7),
        .MEMORIES       (2),
        .WIDTH          (64),
        .CLEAR_AT_RESET (1)
    ) u_file_test (
        .clk       (clk),
        .rst       (rst_q),
        .start     (bist_start),
        .abort     (1'b0),
        .clear     (bist_stop),
        .active    (rf_test_active),
        .mem_read  (rf_test_read),
        .mem_write (rf_test_write),
        .mem_addr  (rf_test_address),
        .mem_data  (rf_test_data),
        .mem_rdata ({file1_data, file0_data}),
        .done      (rf_test_done),
        .fail      (rf_test_fail)
    );

    rm_mbist #(
        .ADDR_BITS      (8),
        .MEMORIES       (8),
        .WIDTH          (64),
        .CLEAR_AT_RESET (0)
    ) u_bank_test (
        .clk       (clk),
        .rst       (rst_q),
        .start     (bist_start),
        .abort     (bist_stop),
        .clear     (1'b0),
        .active    (bank_test_active),
        .mem_read  (bank_test_read),
        .mem_write (bank_test_write),
        .mem_addr  (bank_test_address),
        .mem_data  (bank_test_data),
        .mem_rdata (bank_data),
        .done      (bank_test_done),
        .fail      (bank_test_fail)
    );

    // P_bank stage
    reg       pbank_valid;
    reg [1:0] pbank_src;
    reg [7:0] pbank_thread;
    reg [1:0] pbank_tag;
    reg       pbank_second;
    reg [2:0] pbank_status;
    reg       pbank_get_ok;
    reg [3:0] pbank_count;
    reg [2:0] pbank_lane;
    reg       pbank_park;
    reg       pbank_wake;
    reg [7:0] pbank_waiter;
    reg       pbank_waiter_valid;
    reg       pbank_register_read;

    always @(posedge clk) begin
        if (rst_q) begin
            pbank_valid <= 1'b0;
            pbank_get_ok <= 1'b0;
            pbank_park <= 1'b0;
            pbank_wake <= 1'b0;
            pbank_register_read <= 1'b0;
        end else begin
            pbank_valid <= padr_valid;
            pbank_get_ok <= padr_valid & padr_move & !padr_put;
            pbank_park <= padr_park;
            pbank_wake <= padr_wake;
            pbank_register_read <= padr_register_read;
        end
        pbank_src <= padr_src;
        pbank_thread <= padr_thread;
        pbank_tag <= padr_tag;
        pbank_second <= padr_second;
        pbank_status <= padr_status;
        pbank_count <= padr_count;
        pbank_lane <= padr_lane;
        pbank_waiter <= padr_waiter;
        pbank_waiter_valid <= padr_waiter_valid;
    end

    // Hold the update before the previous one for forwarding
    rm_gated_register #(.WIDTH(61)) u_bank_desc (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (padr_valid),
        .d         (adr_desc),
        .q         (bank_desc)
    );

    wire [31:0] pbank_value;

    rm_gated_register #(.WIDTH(32)) u_bank_value (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (padr_register_read),
        .d         (register_value),
        .q         (pbank_value)
    );

    wire [DATA_BITS-1:0] get_data;
    wire [LANES-1:0] get_lanes;

    rm_get_select #(.LANES(LANES)) u_get (
        .get_ok     (pbank_get_ok),
        .second     (pbank_second),
        .entries    (pbank_count),
        .first_bank (pbank_lane),
        .bank_data  (bank_data),
        .lane_data  (get_data),
        .lane_valid (get_lanes)
    );

    // Return a register value in lane 0
    wire [DATA_BITS-1:0] read_data = {{(DATA_BITS-32){1'b0}}, {32{pbank_register_read}} & pbank_value};
    wire [LANES-1:0] out_lanes = get_lanes | {{(LANES-1){1'b0}}, pbank_register_read};

    // P_out boundary register
    reg       out_valid;
    reg [1:0] out_src;
    reg [7:0] out_thread;
    reg [1:0] out_tag;
    reg [2:0] out_status;
    reg       out_second;
    reg       out_park;
    reg       out_wake;
    reg [7:0] out_waiter;
    reg       out_waiter_valid;
    reg [LANES-1:0] out_live;

    always @(posedge clk) begin
        if (rst_q) begin
            out_valid <= 1'b0;
            out_park <= 1'b0;
            out_wake <= 1'b0;
            out_live <= {LANES{1'b1}};
        end else begin
            out_valid <= pbank_valid;
            out_park <= pbank_park;
            out_wake <= pbank_wake;
            out_live <= out_lanes;
        end
        out_src <= pbank_src;
        out_thread <= pbank_thread;
        out_tag <= pbank_tag;
        out_status <= pbank_status;
        out_second <= pbank_second;
        out_waiter <= pbank_waiter;
        out_waiter_valid <= pbank_waiter_valid;
    end

    // Load a lane with get data, and once more to return it to zero
    wire [DATA_BITS-1:0] out_data;
    wire [DATA_BITS-1:0] out_data_next = get_data | read_data;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_out_data
            rm_gated_register #(.WIDTH(64)) u_lane (
                .clk       (clk),
                .test_mode (test_mode),
                .enable    (out_lanes[l] | out_live[l]),
                .d         (out_data_next[64*l +: 64]),
                .q         (out_data[64*l +: 64])
            );
        end
    endgenerate

    // Open once reset, clear and test are over
    reg ready;
    reg test_done;
    reg test_fail;

    always @(posedge clk) begin
        if (rst_q) begin
            ready <= 1'b0;
            test_done <= 1'b0;
            test_fail <= 1'b0;
        end else begin
            ready <= !bist_q & !bist_q2 & !rf_test_active;
            test_done <= rf_test_done & bank_test_done;
            test_fail <= rf_test_fail | bank_test_fail;
        end
    end

    assign req_ready = ready;

    assign rsp_valid = out_valid;
    assign rsp_src = out_src;
    assign rsp_thread = out_thread;
    assign rsp_tag = out_tag;
    assign rsp_status = out_status;
    assign rsp_second = out_second;
    assign rsp_data = out_data;

    assign evt_park_valid = out_park;
    assign evt_park_thread = out_thread;
    assign evt_park_prev = out_waiter;
    assign evt_park_prev_valid = out_waiter_valid;
    assign evt_wake_valid = out_wake;
    assign evt_wake_head = out_waiter;

    assign bist_done = test_done;
    assign bist_fail = test_fail;

    // Chains are stitched after placement
    assign scan_out = 8'd0;

endmodule
