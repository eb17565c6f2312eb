// Core reset and memory test control

module rm_core_ctrl #(
    parameter LANES = 8
) (
    input  wire       clk,
    input  wire       rst_n,

    // reset
    output wire       reset_n_seen,
    output wire       core_rst,
    output wire       channel_rst,
    output wire       wait_rst,
    output wire [3:0] part_rst,
    output wire       ports_open,

    // pipeline state
    input  wire [3:0] part_ready,
    input  wire       any_issue,
    input  wire       ports_idle,
    input  wire       reg_idle,
    input  wire       walkers_idle,
    input  wire       restore_scan,

    // memory test
    input  wire       mbist,
    input  wire [3:0] part_done,
    input  wire [3:0] part_fail,
    input  wire       top_done,
    input  wire       top_fail,
    output wire       test_run,
    output wire       top_start,
    output wire       top_abort,
    output wire       restore_start,
    output wire       follow,
    output wire       status_done,
    output wire [4:0] status_fail
);

    // Drain covers the longest queue at the ports after ready falls, plus the pipeline
    localparam DRAIN = (LANES < 8) ? 20 : 16;

    // ------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------
    rm_sync u_reset_sync (
        .clk (clk),
        .rst (1'b0),
        .in  (rst_n),
        .out (reset_n_seen)
    );

    // Delay the core reset so that accepted commands finish first. A shift
    // register rather than a counter: it settles from any start state, and
    // a short reset pulse still gets its full drain.
    reg [DRAIN-1:0] reset_line;

    always @(posedge clk) begin
        reset_line <= {reset_line[DRAIN-2:0], !reset_n_seen};
    end

    wire reset_active = !reset_n_seen | (|reset_line);

    assign core_rst = reset_line[DRAIN-1];

    // Give the port logic in the channel, the wait list and each partition
    // their own copy of the last stage, so that no register drives the
    // whole strip
    reg       channel_reset;
    reg       wait_reset;
    reg [3:0] part_reset;

    always @(posedge clk) begin
        channel_reset <= reset_line[DRAIN-2];
        wait_reset <= reset_line[DRAIN-2];
        part_reset <= {4{reset_line[DRAIN-2]}};
    end

    assign channel_rst = channel_reset;
    assign wait_rst = wait_reset;
    assign part_rst = part_reset;

    // ------------------------------------------------------------------
    // Boundary registers of partition status
    // ------------------------------------------------------------------
    // Two stages, since the partitions lie up to 800 um from this logic.
    // Ready, done and fail are levels, so the extra cycle only delays them.
    reg [3:0] ready_arrived;
    reg [3:0] done_arrived;
    reg [3:0] fail_arrived;
    reg       parts_ready;
    reg [3:0] done_seen;
    reg [3:0] fail_seen;

    always @(posedge clk) begin
        ready_arrived <= part_ready;
        done_arrived <= part_done;
        fail_arrived <= part_fail;
        parts_ready <= &ready_arrived;
        done_seen <= done_arrived;
        fail_seen <= fail_arrived;
    end

    // ------------------------------------------------------------------
    // Pipeline empty
    // ------------------------------------------------------------------
    reg [3:0] quiet;

    always @(posedge clk) begin
        if (core_rst | any_issue) begin
            quiet <= 4'd0;
        end else if (quiet != 4'd15) begin
            quiet <= quiet + 4'd1;
        end
    end

    wire pipe_empty = ports_idle & reg_idle & walkers_idle & (quiet == 4'd15);

    // ------------------------------------------------------------------
    // Memory test sequence
    // ------------------------------------------------------------------
    wire mbist_seen;
    reg  mbist_before;

    rm_sync u_mbist_sync (
        .clk (clk),
        .rst (1'b0),
        .in  (mbist),
        .out (mbist_seen)
    );

    always @(posedge clk) begin
        mbist_before <= mbist_seen;
    end

    // The busy scans lie along the strip, so their flag is registered here.
    // A restore lasts at least 31 cycles, long after the flag has risen, and
    // the flag falls only once the last busy thread has reached its walker.
    reg scan_seen;

    always @(posedge clk) begin
        if (core_rst) begin
            scan_seen <= 1'b0;
        end else begin
            scan_seen <= restore_scan;
        end
    end

    reg       closing;
    reg       running;
    reg       restoring;
    reg       holding;
    reg [4:0] restore_time;
    reg       done_flag;
    reg       open;

    wire all_done = &done_seen & top_done;
    wire resting = !closing & !running & !restoring & !holding;
    wire close_start = resting & mbist_seen & !mbist_before;
    wire run_start = closing & pipe_empty;

    // Leave a run only once the partitions show it started, so their clear follows
    wire run_end = running & !parts_ready & (!mbist_seen | all_done);
    wire restore_end = restoring & parts_ready & walkers_idle & !scan_seen & (restore_time == 5'd31);

    always @(posedge clk) begin
        if (core_rst) begin
            closing <= 1'b0;
            running <= 1'b0;
            restoring <= 1'b0;
            holding <= 1'b0;
            done_flag <= 1'b0;
        end else begin
            closing <= close_start | (closing & !pipe_empty);
            running <= run_start | (running & !run_end);
            restoring <= run_end | (restoring & !restore_end);
            holding <= mbist_seen & (restore_end | holding);
            // Clear done as soon as the instruction arrives, since the drain
            // before the run can take hundreds of cycles
            if (close_start) begin
                done_flag <= 1'b0;
            end else if (restore_end) begin
                done_flag <= all_done;
            end
        end
    end

    // Count at least 32 cycles from the last engine's done to the done flag
    always @(posedge clk) begin
        if (run_end) begin
            restore_time <= 5'd0;
        end else if (restore_time != 5'd31) begin
            restore_time <= restore_time + 5'd1;
        end
    end

    always @(posedge clk) begin
        open <= !reset_active & parts_ready & resting & !mbist_seen;
    end

    // Register the start and stop of the top's engine and of the busy scans,
    // which lie at the far ends of the strip's control paths. The top's
    // engine starts one cycle after the partitions' and stops one cycle
    // after the run ends, while the walkers follow no links.
    reg test_start;
    reg test_stop;
    reg scan_start;

    always @(posedge clk) begin
        if (core_rst) begin
            test_start <= 1'b0;
            test_stop <= 1'b0;
            scan_start <= 1'b0;
        end else begin
            test_start <= run_start;
            test_stop <= run_end;
            scan_start <= run_end;
        end
    end

    assign ports_open = open;
    assign test_run = running;
    assign top_start = test_start;
    assign top_abort = test_stop;
    assign restore_start = scan_start;
    assign follow = !restoring;
    assign status_done = done_flag;
    assign status_fail = {fail_seen, top_fail};

endmodule
