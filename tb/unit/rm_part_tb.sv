// Partition unit testbench

`timescale 1ns/1ps

module rm_part_tb;

    parameter LANES = 8;
    localparam DATA_BITS = 64 * LANES;

    localparam [2:0] OK = 3'd0;
    localparam [2:0] FULL = 3'd1;
    localparam [2:0] EMPTY = 3'd2;
    localparam [2:0] PARKED = 3'd3;
    localparam [2:0] ERROR = 3'd4;

    localparam [1:0] PUT = 2'd0;
    localparam [1:0] GET = 2'd1;
    localparam [1:0] GET_NOWAIT = 2'd2;
    localparam [1:0] RESERVED = 2'd3;

    localparam [1:0] SRC_A = 2'd0;
    localparam [1:0] SRC_B = 2'd1;
    localparam [1:0] SRC_REG = 2'd2;

    localparam [3:0] RING_CONFIG = 4'd0;
    localparam [3:0] RING_THRESHOLD = 4'd1;
    localparam [3:0] RING_STATE = 4'd2;
    localparam [3:0] RING_WAITER = 4'd3;

    // Clock and reset
    reg clk = 1'b0;
    reg rst = 1'b1;
    always #0.625 clk = !clk;

    integer cycle = 0;
    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Device under test
    reg                  req_valid = 1'b0;
    reg [1:0]            req_src = 2'd0;
    reg [1:0]            req_op = 2'd0;
    reg [7:0]            req_ring = 8'd0;
    reg [3:0]            req_count = 4'd0;
    reg [7:0]            req_thread = 8'd0;
    reg [1:0]            req_tag = 2'd0;
    reg                  req_error = 1'b0;
    reg                  req_second = 1'b0;
    reg [DATA_BITS-1:0]  req_data = '0;
    wire                 req_ready;

    wire                 rsp_valid;
    wire [1:0]           rsp_src;
    wire [7:0]           rsp_thread;
    wire [1:0]           rsp_tag;
    wire [2:0]           rsp_status;
    wire                 rsp_second;
    wire [DATA_BITS-1:0] rsp_data;
    wire                 evt_park_valid;
    wire [7:0]           evt_park_thread;
    wire [7:0]           evt_park_prev;
    wire                 evt_park_prev_valid;
    wire                 evt_wake_valid;
    wire [7:0]           evt_wake_head;

    reg                  bist_run = 1'b0;
    wire                 bist_done;
    wire                 bist_fail;
    wire [7:0]           scan_out;

    rm_part #(.LANES(LANES)) dut (
        .clk                 (clk),
        .rst                 (rst),
        .req_valid           (req_valid),
        .req_src             (req_src),
        .req_op              (req_op),
        .req_ring            (req_ring),
        .req_count           (req_count),
        .req_thread          (req_thread),
        .req_tag             (req_tag),
        .req_error           (req_error),
        .req_second          (req_second),
        .req_data            (req_data),
        .req_ready           (req_ready),
        .rsp_valid           (rsp_valid),
        .rsp_src             (rsp_src),
        .rsp_thread          (rsp_thread),
        .rsp_tag             (rsp_tag),
        .rsp_status          (rsp_status),
        .rsp_second          (rsp_second),
        .rsp_data            (rsp_data),
        .evt_park_valid      (evt_park_valid),
        .evt_park_thread     (evt_park_thread),
        .evt_park_prev       (evt_park_prev),
        .evt_park_prev_valid (evt_park_prev_valid),
        .evt_wake_valid      (evt_wake_valid),
        .evt_wake_head       (evt_wake_head),
        .bist_run            (bist_run),
        .bist_done           (bist_done),
        .bist_fail           (bist_fail),
        .test_mode           (1'b0),
        .scan_en             (1'b0),
        .scan_in             (8'd0),
        .scan_out            (scan_out)
    );

    // Reference model of the partition's rings and entries
    reg [7:0]  m_base [0:255];
    reg [8:0]  m_size [0:255];
    reg [11:0] m_threshold [0:255];
    reg [10:0] m_head [0:255];
    reg [11:0] m_count [0:255];
    reg [7:0]  m_waiter [0:255];
    reg        m_waiter_valid [0:255];
    reg [63:0] m_entry [0:2047];

    task automatic model_clear();
        for (int r = 0; r < 256; r++) begin
            m_base[r] = 0;
            m_size[r] = 0;
            m_threshold[r] = 0;
            m_head[r] = 0;
            m_count[r] = 0;
            m_waiter[r] = 0;
            m_waiter_valid[r] = 0;
        end
    endtask

    function automatic int entry_index(input int ring, input int position);
        int row;
        row = (m_base[ring] + position / 8) % 256;
        return row * 8 + position % 8;
    endfunction

    function automatic [11:0] limit_of(input [8:0] size, input [11:0] value);
        int limit;
        limit = 8 * size - 7;
        if (size != 0 && value > limit) begin
            return limit[11:0];
        end
        return value;
    endfunction

    // Expected responses, in order of their cycle
    typedef struct {
        int                 due;
        logic [1:0]         src;
        logic [7:0]         thread;
        logic [1:0]         tag;
        logic [2:0]         status;
        logic               second;
        logic [DATA_BITS-1:0] data;
        logic               park;
        logic [7:0]         park_prev;
        logic               park_prev_valid;
        logic               wake;
        logic [7:0]         wake_head;
    } response_t;

    response_t expected [$];

    int checks = 0;
    int errors = 0;
    int responses = 0;
    int status_seen [0:4];
    int parks_seen = 0;
    int wakes_seen = 0;

    task automatic fail_check(input string what);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, what);
    endtask

    // Apply one command to the model and queue its responses
    task automatic model_command(
        input [1:0] src, input [1:0] op, input [7:0] ring, input [3:0] count,
        input [7:0] thread, input [1:0] tag, input bad_thread,
        input [63:0] entries [8], input [31:0] value, input int due
    );
        response_t rsp;
        logic [63:0] got [8];
        int capacity;
        int beats;
        bit is_register;

        is_register = src[1];
        capacity = 8 * m_size[ring];
        rsp.due = due;
        rsp.src = src;
        rsp.thread = thread;
        rsp.tag = tag;
        rsp.status = OK;
        rsp.second = 1'b0;
        rsp.data = '0;
        rsp.park = 1'b0;
        rsp.park_prev = 0;
        rsp.park_prev_valid = 1'b0;
        rsp.wake = 1'b0;
        rsp.wake_head = 0;
        for (int i = 0; i < 8; i++) begin
            got[i] = 0;
        end

        if (bad_thread) begin
            rsp.status = ERROR;
        end else if (is_register) begin
            if (op[0]) begin
                case (count[1:0])
                    2'd0: begin
                        m_base[ring] = value[7:0];
                        m_size[ring] = value[24:16];
                        m_head[ring] = 0;
                        m_count[ring] = 0;
                        m_threshold[ring] = limit_of(value[24:16], m_threshold[ring]);
                        if (m_waiter_valid[ring]) begin
                            rsp.wake = 1'b1;
                            rsp.wake_head = m_waiter[ring];
                            m_waiter_valid[ring] = 1'b0;
                        end
                    end
                    2'd1: begin
                        m_threshold[ring] = limit_of(m_size[ring], value[11:0]);
                        if (m_waiter_valid[ring] && m_count[ring] >= m_threshold[ring]) begin
                            rsp.wake = 1'b1;
                            rsp.wake_head = m_waiter[ring];
                            m_waiter_valid[ring] = 1'b0;
                        end
                    end
                    default: begin
                    end
                endcase
            end else begin
                case (count[1:0])
                    2'd0: rsp.data[31:0] = {7'd0, m_size[ring], 8'd0, m_base[ring]};
                    2'd1: rsp.data[31:0] = {20'd0, m_threshold[ring]};
                    2'd2: rsp.data[31:0] = {4'd0, m_count[ring], 5'd0, m_head[ring]};
                    default: rsp.data[31:0] = {m_waiter_valid[ring], 23'd0, m_waiter[ring]};
                endcase
            end
        end else if (count == 0 || count > 8 || op == RESERVED || m_size[ring] == 0) begin
            rsp.status = ERROR;
        end else if (op == PUT) begin
            if (m_count[ring] + count > capacity) begin
                rsp.status = FULL;
            end else begin
                for (int i = 0; i < count; i++) begin
                    m_entry[entry_index(ring, (m_head[ring] + m_count[ring] + i) % capacity)] = entries[i];
                end
                m_count[ring] = m_count[ring] + count;
                if (m_waiter_valid[ring] && m_count[ring] >= m_threshold[ring]) begin
                    rsp.wake = 1'b1;
                    rsp.wake_head = m_waiter[ring];
                    m_waiter_valid[ring] = 1'b0;
                end
            end
        end else begin
            if (m_count[ring] >= count) begin
                for (int i = 0; i < count; i++) begin
                    got[i] = m_entry[entry_index(ring, (m_head[ring] + i) % capacity)];
                end
                m_head[ring] = (m_head[ring] + count) % capacity;
                m_count[ring] = m_count[ring] - count;
            end else if (op == GET) begin
                rsp.status = PARKED;
                rsp.park = 1'b1;
                rsp.park_prev = m_waiter[ring];
                rsp.park_prev_valid = m_waiter_valid[ring];
                m_waiter[ring] = thread;
                m_waiter_valid[ring] = 1'b1;
            end else begin
                rsp.status = EMPTY;
            end
        end

        // Split into beats below eight lanes
        beats = (LANES < 8 && !is_register && count > LANES) ? 2 : 1;
        for (int b = 0; b < beats; b++) begin
            response_t beat;
            beat = rsp;
            beat.due = due + b;
            beat.second = (b == 1);
            if (!is_register) begin
                beat.data = '0;
                for (int l = 0; l < LANES; l++) begin
                    if (b * LANES + l < 8) begin
                        beat.data[64*l +: 64] = got[b * LANES + l];
                    end
                end
            end
            if (b == 1) begin
                beat.park = 1'b0;
                beat.wake = 1'b0;
            end
            expected.push_back(beat);
        end
    endtask

    // Drive one command, one or two beats, starting at the next falling edge
    task automatic send(
        input [1:0] src, input [1:0] op, input [7:0] ring, input [3:0] count,
        input [7:0] thread, input bad_thread, input [63:0] entries [8]
    );
        logic [1:0] tag;
        int beats;
        logic [31:0] value;

        tag = $urandom;
        beats = (LANES < 8 && !src[1] && count > LANES) ? 2 : 1;
        value = entries[0][31:0];
        @(negedge clk);
        if (!req_ready) begin
            fail_check("command sent while req_ready is low");
        end
        model_command(src, op, ring, count, thread, tag, bad_thread, entries, value, cycle + 6);
        for (int b = 0; b < beats; b++) begin
            if (b == 1) begin
                @(negedge clk);
            end
            req_valid = 1'b1;
            req_src = src;
            req_op = op;
            req_ring = ring;
            req_count = count;
            req_thread = thread;
            req_tag = tag;
            req_error = bad_thread;
            req_second = (b == 1);
            req_data = '0;
            for (int l = 0; l < LANES; l++) begin
                if (b * LANES + l < 8) begin
                    req_data[64*l +: 64] = entries[b * LANES + l];
                end
            end
        end
    endtask

    task automatic idle(input int n);
        for (int i = 0; i < n; i++) begin
            @(negedge clk);
            req_valid = 1'b0;
            req_second = 1'b0;
            req_data = {LANES{$urandom, $urandom}};
            req_op = $urandom;
            req_count = $urandom;
        end
    endtask

    // Command helpers
    function automatic void make_entries(output logic [63:0] entries [8]);
        for (int i = 0; i < 8; i++) begin
            entries[i] = {$urandom, $urandom};
        end
    endfunction

    task automatic put_entries(input [7:0] ring, input [3:0] count, input [7:0] thread);
        logic [63:0] entries [8];
        make_entries(entries);
        send(thread[7] ? SRC_B : SRC_A, PUT, ring, count, thread, 1'b0, entries);
    endtask

    task automatic get_entries(input [7:0] ring, input [3:0] count, input [7:0] thread, input [1:0] op);
        logic [63:0] entries [8];
        make_entries(entries);
        send(thread[7] ? SRC_B : SRC_A, op, ring, count, thread, 1'b0, entries);
    endtask

    task automatic write_register(input [7:0] ring, input [3:0] index, input [31:0] value);
        logic [63:0] entries [8];
        make_entries(entries);
        entries[0] = {$urandom, value};
        send(SRC_REG, 2'd1, ring, index, 8'd0, 1'b0, entries);
    endtask

    task automatic read_register(input [7:0] ring, input [3:0] index);
        logic [63:0] entries [8];
        make_entries(entries);
        send(SRC_REG, 2'd0, ring, index, 8'd0, 1'b0, entries);
    endtask

    task automatic configure(input [7:0] ring, input [7:0] base, input [8:0] size, input [11:0] threshold);
        write_register(ring, RING_CONFIG, {7'd0, size, 8'd0, base});
        write_register(ring, RING_THRESHOLD, {20'd0, threshold});
    endtask

    task automatic drain();
        idle(8);
        if (expected.size() != 0) begin
            fail_check($sformatf("%0d responses still expected", expected.size()));
        end
    endtask

    // Compare responses and events at every falling edge
    always @(negedge clk) begin
        if (!rst && expected.size() != 0 && expected[0].due < cycle) begin
            fail_check($sformatf("response due in cycle %0d never came", expected[0].due));
            void'(expected.pop_front());
        end
        if (!rst && expected.size() != 0 && expected[0].due == cycle) begin
            response_t e;
            e = expected.pop_front();
            checks++;
            responses++;
            if (!rsp_valid) begin
                fail_check("rsp_valid low where a response is due");
            end else begin
                if (e.second == 1'b0) begin
                    status_seen[e.status]++;
                end
                if (rsp_src !== e.src || rsp_thread !== e.thread || rsp_tag !== e.tag) begin
                    fail_check($sformatf("response src/thread/tag %0d/%0d/%0d, expected %0d/%0d/%0d",
                                         rsp_src, rsp_thread, rsp_tag, e.src, e.thread, e.tag));
                end
                if (rsp_status !== e.status || rsp_second !== e.second) begin
                    fail_check($sformatf("status %0d second %0d, expected %0d second %0d",
                                         rsp_status, rsp_second, e.status, e.second));
                end
                if (rsp_data !== e.data) begin
                    fail_check($sformatf("data %h, expected %h", rsp_data, e.data));
                end
            end
            if (evt_park_valid !== e.park) begin
                fail_check($sformatf("evt_park_valid %b, expected %b", evt_park_valid, e.park));
            end else if (e.park) begin
                parks_seen++;
                if (evt_park_thread !== e.thread || evt_park_prev !== e.park_prev
                    || evt_park_prev_valid !== e.park_prev_valid) begin
                    fail_check($sformatf("park thread %0d prev %0d/%b, expected %0d prev %0d/%b",
                                         evt_park_thread, evt_park_prev, evt_park_prev_valid,
                                         e.thread, e.park_prev, e.park_prev_valid));
                end
            end
            if (evt_wake_valid !== e.wake) begin
                fail_check($sformatf("evt_wake_valid %b, expected %b", evt_wake_valid, e.wake));
            end else if (e.wake) begin
                wakes_seen++;
                if (evt_wake_head !== e.wake_head) begin
                    fail_check($sformatf("wake head %0d, expected %0d", evt_wake_head, e.wake_head));
                end
            end
        end else if (!rst && cycle > 8) begin
            if (rsp_valid !== 1'b0 || evt_park_valid !== 1'b0 || evt_wake_valid !== 1'b0) begin
                fail_check("response or event without a command");
            end
            if (rsp_data !== '0) begin
                fail_check("rsp_data not zero between responses");
            end
        end
    end

    // Wait for the ports to open, and count the cycles
    // Return just after the edge that raises req_ready, so that the next send
    // drives a command in the first ready cycle
    task automatic wait_ready(input int least, input int most);
        int waited;
        waited = 0;
        do begin
            @(posedge clk);
            #0.1;
            waited++;
        end while (!req_ready && waited <= most);
        checks++;
        if (waited < least || waited > most) begin
            fail_check($sformatf("req_ready after %0d cycles, expected %0d to %0d", waited, least, most));
        end
        $display("  req_ready after %0d cycles", waited);
    endtask

    task automatic reset_partition();
        @(negedge clk);
        rst = 1'b1;
        req_valid = 1'b0;
        bist_run = 1'b0;
        expected.delete();
        repeat (4) @(negedge clk);
        rst = 1'b0;
        model_clear();
        wait_ready(128, 134);
    endtask

    // Tests
    task automatic test_registers();
        $display("test: register writes and reads");
        configure(8'd5, 8'd10, 9'd4, 12'd30);
        for (int i = 0; i < 4; i++) begin
            read_register(8'd5, i[3:0]);
        end
        // Threshold above 8 x size - 7 is limited
        write_register(8'd5, RING_THRESHOLD, 32'hffff_ffff);
        read_register(8'd5, RING_THRESHOLD);
        // Read-only registers ignore writes
        write_register(8'd5, RING_STATE, 32'hffff_ffff);
        write_register(8'd5, RING_WAITER, 32'hffff_ffff);
        read_register(8'd5, RING_STATE);
        read_register(8'd5, RING_WAITER);
        // A smaller size limits the threshold, a size of 0 keeps it
        write_register(8'd5, RING_CONFIG, {7'd0, 9'd2, 8'd0, 8'd10});
        read_register(8'd5, RING_THRESHOLD);
        write_register(8'd5, RING_THRESHOLD, 32'd200);
        write_register(8'd5, RING_CONFIG, 32'd0);
        read_register(8'd5, RING_THRESHOLD);
        read_register(8'd5, RING_CONFIG);
        // Without a size nothing is limited, and a base write keeps the threshold
        write_register(8'd5, RING_THRESHOLD, 32'd4095);
        write_register(8'd5, RING_CONFIG, {7'd0, 9'd0, 8'd0, 8'd33});
        read_register(8'd5, RING_THRESHOLD);
        write_register(8'd5, RING_CONFIG, {7'd0, 9'd256, 8'd0, 8'd0});
        read_register(8'd5, RING_THRESHOLD);
        read_register(8'd5, RING_CONFIG);
        drain();
    endtask

    task automatic test_put_get();
        $display("test: put, get and get without wait, every count");
        configure(8'd1, 8'd0, 9'd4, 12'd32);
        for (int n = 1; n <= 8; n++) begin
            put_entries(8'd1, n[3:0], 8'd3);
            idle(2);
            get_entries(8'd1, n[3:0], 8'd4, GET_NOWAIT);
            idle(1);
        end
        for (int n = 1; n <= 8; n++) begin
            put_entries(8'd1, n[3:0], 8'd3);
        end
        for (int n = 8; n >= 1; n--) begin
            get_entries(8'd1, n[3:0], 8'd4, (n % 2) ? GET : GET_NOWAIT);
        end
        read_register(8'd1, RING_STATE);
        drain();
    endtask

    task automatic test_back_to_back();
        $display("test: back-to-back commands on one ring");
        configure(8'd2, 8'd20, 9'd3, 12'd17);
        for (int i = 0; i < 60; i++) begin
            if ($urandom_range(1, 0)) begin
                put_entries(8'd2, $urandom_range(8, 1), 8'd7);
            end else begin
                get_entries(8'd2, $urandom_range(8, 1), 8'd9, GET_NOWAIT);
            end
        end
        // Alternating full puts and gets at full rate
        for (int i = 0; i < 20; i++) begin
            put_entries(8'd2, 4'd8, 8'd7);
            get_entries(8'd2, 4'd8, 8'd9, GET_NOWAIT);
        end
        // Register writes between commands on one ring
        put_entries(8'd2, 4'd5, 8'd7);
        write_register(8'd2, RING_THRESHOLD, 32'd3);
        get_entries(8'd2, 4'd2, 8'd9, GET_NOWAIT);
        write_register(8'd2, RING_CONFIG, {7'd0, 9'd2, 8'd0, 8'd40});
        put_entries(8'd2, 4'd3, 8'd7);
        get_entries(8'd2, 4'd1, 8'd9, GET_NOWAIT);
        read_register(8'd2, RING_STATE);
        read_register(8'd2, RING_CONFIG);
        drain();
    endtask

    task automatic test_wrap();
        $display("test: wrap at the end of small rings");
        configure(8'd3, 8'd255, 9'd1, 12'd0);
        configure(8'd4, 8'd100, 9'd2, 12'd0);
        for (int i = 0; i < 40; i++) begin
            put_entries(8'd3, $urandom_range(8, 1), 8'd1);
            get_entries(8'd3, $urandom_range(8, 1), 8'd2, GET_NOWAIT);
            put_entries(8'd4, $urandom_range(8, 1), 8'd1);
            put_entries(8'd4, $urandom_range(8, 1), 8'd1);
            get_entries(8'd4, $urandom_range(8, 1), 8'd2, GET_NOWAIT);
            get_entries(8'd4, $urandom_range(8, 1), 8'd2, GET_NOWAIT);
        end
        // Fill to capacity, then one more is FULL
        get_entries(8'd3, 4'd8, 8'd2, GET_NOWAIT);
        read_register(8'd3, RING_STATE);
        drain();
        put_entries(8'd3, 4'd8, 8'd1);
        put_entries(8'd3, 4'd1, 8'd1);
        get_entries(8'd3, 4'd8, 8'd2, GET_NOWAIT);
        get_entries(8'd3, 4'd1, 8'd2, GET_NOWAIT);
        drain();
    endtask

    task automatic test_park_wake();
        $display("test: parks, thresholds and wakes");
        configure(8'd6, 8'd50, 9'd2, 12'd6);
        // Three threads park, linked through prev
        get_entries(8'd6, 4'd2, 8'd11, GET);
        get_entries(8'd6, 4'd4, 8'd12, GET);
        get_entries(8'd6, 4'd1, 8'd140, GET);
        read_register(8'd6, RING_WAITER);
        // Below the threshold nobody wakes, at it the list head does
        put_entries(8'd6, 4'd5, 8'd20);
        put_entries(8'd6, 4'd1, 8'd20);
        put_entries(8'd6, 4'd1, 8'd20);
        read_register(8'd6, RING_WAITER);
        drain();

        // One-block ring with threshold 8 is limited to 1
        configure(8'd7, 8'd60, 9'd1, 12'd8);
        read_register(8'd7, RING_THRESHOLD);
        get_entries(8'd7, 4'd1, 8'd30, GET);
        put_entries(8'd7, 4'd1, 8'd31);
        drain();

        // Lowering the threshold to the count wakes
        configure(8'd8, 8'd70, 9'd4, 12'd16);
        get_entries(8'd8, 4'd4, 8'd32, GET);
        put_entries(8'd8, 4'd8, 8'd33);
        write_register(8'd8, RING_THRESHOLD, 32'd9);
        write_register(8'd8, RING_THRESHOLD, 32'd4);
        read_register(8'd8, RING_WAITER);
        drain();

        // A write of base and size wakes and empties
        get_entries(8'd8, 4'd8, 8'd34, GET);
        get_entries(8'd8, 4'd8, 8'd35, GET);
        write_register(8'd8, RING_CONFIG, {7'd0, 9'd4, 8'd0, 8'd80});
        read_register(8'd8, RING_STATE);
        read_register(8'd8, RING_WAITER);
        // A threshold write on a ring with no waiter gives no event
        write_register(8'd8, RING_THRESHOLD, 32'd0);
        drain();
    endtask

    task automatic test_errors();
        logic [63:0] entries [8];
        $display("test: refused commands");
        make_entries(entries);
        configure(8'd9, 8'd90, 9'd1, 12'd1);
        send(SRC_A, PUT, 8'd9, 4'd0, 8'd1, 1'b0, entries);
        send(SRC_A, PUT, 8'd9, 4'd9, 8'd1, 1'b0, entries);
        send(SRC_B, GET, 8'd9, 4'd15, 8'd129, 1'b0, entries);
        send(SRC_A, RESERVED, 8'd9, 4'd1, 8'd1, 1'b0, entries);
        send(SRC_A, RESERVED, 8'd9, 4'd6, 8'd1, 1'b0, entries);
        send(SRC_A, PUT, 8'd200, 4'd1, 8'd1, 1'b0, entries);
        send(SRC_A, GET, 8'd201, 4'd7, 8'd1, 1'b0, entries);
        send(SRC_A, GET, 8'd9, 4'd1, 8'd1, 1'b1, entries);
        send(SRC_A, PUT, 8'd9, 4'd8, 8'd1, 1'b1, entries);
        send(SRC_REG, 2'd1, 8'd9, 4'd0, 8'd0, 1'b1, entries);
        read_register(8'd9, RING_STATE);
        read_register(8'd9, RING_CONFIG);
        drain();
    endtask

    task automatic test_random(input int commands, input int rings);
        logic [63:0] entries [8];
        $display("test: random traffic over %0d rings", rings);
        for (int r = 0; r < rings; r++) begin
            configure(r[7:0] + 8'd100, r[7:0] * 8'd3, $urandom_range(3, 1), $urandom_range(12, 0));
        end
        for (int i = 0; i < commands; i++) begin
            logic [7:0] ring;
            int kind;
            ring = 8'd100 + $urandom_range(rings - 1, 0);
            kind = $urandom_range(99, 0);
            make_entries(entries);
            if (kind < 40) begin
                send(SRC_A, PUT, ring, $urandom_range(8, 1), $urandom_range(127, 0), 1'b0, entries);
            end else if (kind < 65) begin
                send(SRC_B, GET_NOWAIT, ring, $urandom_range(8, 1), 8'd128 + $urandom_range(127, 0), 1'b0, entries);
            end else if (kind < 80) begin
                send(SRC_A, GET, ring, $urandom_range(8, 1), $urandom_range(127, 0), 1'b0, entries);
            end else if (kind < 84) begin
                write_register(ring, RING_THRESHOLD, $urandom_range(30, 0));
            end else if (kind < 86) begin
                write_register(ring, RING_CONFIG, {7'd0, 9'($urandom_range(3, 1)), 8'd0, 8'(ring * 3)});
            end else if (kind < 94) begin
                read_register(ring, $urandom_range(3, 0));
            end else if (kind < 97) begin
                send(SRC_A, $urandom_range(3, 0), ring, $urandom_range(15, 0), 8'd1, 1'b1, entries);
            end else begin
                idle($urandom_range(3, 1));
            end
        end
        drain();
    endtask

    task automatic check_cleared(input [7:0] ring);
        read_register(ring, RING_CONFIG);
        read_register(ring, RING_STATE);
        read_register(ring, RING_WAITER);
        drain();
    endtask

    task automatic run_bist(input int fault, output int took);
        int waited;
        @(negedge clk);
        bist_run = 1'b1;
        waited = 0;
        repeat (3) @(negedge clk);
        checks++;
        if (req_ready || bist_done || bist_fail) begin
            fail_check("req_ready, bist_done or bist_fail high after bist_run rose");
        end
        // Inject a fault into one memory once its first element has passed
        if (fault == 1) begin
            repeat (400) @(negedge clk);
            dut.u_banks.g_bank[3].u_bank.u_macro.mem[10][17] = 1'b0;
        end
        if (fault == 2) begin
            repeat (400) @(negedge clk);
            dut.u_store.u_file1.u_macro.mem[100][60] = 1'b0;
        end
        // Address 0 of the last element is the last word read
        if (fault == 3) begin
            repeat (2450) @(negedge clk);
            dut.u_banks.g_bank[6].u_bank.u_macro.mem[0][63] = 1'b1;
        end
        while (!bist_done && waited < 4000) begin
            @(negedge clk);
            waited++;
        end
        took = waited;
        checks++;
        if (bist_done && bist_fail !== (fault != 0)) begin
            fail_check($sformatf("bist_fail %b when bist_done rose, with fault %0d", bist_fail, fault));
        end
        repeat (40) @(negedge clk);
        checks++;
        if (!bist_done) begin
            fail_check("bist_done never rose");
        end
        if (bist_fail !== (fault != 0)) begin
            fail_check($sformatf("bist_fail %b with fault %0d", bist_fail, fault));
        end
        @(negedge clk);
        bist_run = 1'b0;
        model_clear();
        expected.delete();
        wait_ready(128, 134);
        checks++;
        if (!bist_done) begin
            fail_check("bist_done fell after bist_run fell");
        end
    endtask

    task automatic test_bist();
        int took;
        $display("test: memory BIST run");
        run_bist(0, took);
        $display("  BIST done %0d cycles after start", took + 3);
        check_cleared(8'd5);
        check_cleared(8'd6);
        test_put_get();

        $display("test: memory BIST finds bank and file faults");
        run_bist(1, took);
        run_bist(2, took);
        run_bist(3, took);
        test_put_get();

        $display("test: memory BIST abort");
        configure(8'd6, 8'd50, 9'd2, 12'd6);
        get_entries(8'd6, 4'd2, 8'd11, GET);
        drain();
        @(negedge clk);
        bist_run = 1'b1;
        repeat (700) @(negedge clk);
        bist_run = 1'b0;
        model_clear();
        wait_ready(128, 134);
        checks++;
        if (bist_done || bist_fail) begin
            fail_check("bist_done or bist_fail after an abort");
        end
        check_cleared(8'd6);
        test_put_get();
    endtask

    task automatic test_reset();
        $display("test: reset with traffic in flight, command in the first ready cycle");
        configure(8'd1, 8'd0, 9'd4, 12'd32);
        put_entries(8'd1, 4'd4, 8'd3);
        put_entries(8'd1, 4'd4, 8'd3);
        reset_partition();
        // First cycle after the clear
        read_register(8'd1, RING_CONFIG);
        put_entries(8'd1, 4'd1, 8'd3);
        drain();
    endtask

    // Stop a run that hangs
    initial begin
        #200000;
        $display("ERROR: watchdog expired");
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
    end

    initial begin
        for (int i = 0; i < 5; i++) begin
            status_seen[i] = 0;
        end
        $display("rm_part_tb: LANES = %0d", LANES);
        repeat (4) @(negedge clk);
        rst = 1'b0;
        model_clear();
        $display("test: descriptor clear after reset");
        wait_ready(128, 134);

        test_registers();
        test_put_get();
        test_back_to_back();
        test_wrap();
        test_park_wake();
        test_errors();
        test_random(1500, 6);
        test_random(1500, 2);
        test_reset();
        test_bist();

        $display("rm_part_tb: %0d responses, OK %0d FULL %0d EMPTY %0d PARKED %0d ERROR %0d, %0d parks, %0d wakes",
                 responses, status_seen[0], status_seen[1], status_seen[2], status_seen[3], status_seen[4],
                 parks_seen, wakes_seen);
        $display("%0d passed, %0d failed", checks - errors, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("%0d errors", errors);
        end
        $finish;
    end

endmodule
