// Descriptor update

module rm_desc_update (
    input  wire        valid,
    input  wire        first,
    input  wire [3:0]  select,
    input  wire [60:0] previous_desc,
    input  wire [60:0] before_desc,
    input  wire [60:0] file0_desc,
    input  wire [60:0] file1_desc,

    input  wire [3:0]  entries,
    input  wire [7:0]  thread,
    input  wire        bad,
    input  wire        put,
    input  wire        get,
    input  wire        may_park,
    input  wire        register,
    input  wire        register_write,
    input  wire [31:0] write_value,

    output wire [60:0] next_desc,
    output wire [2:0]  status,
    output wire        write_back,
    output wire        move,
    output wire [7:0]  position_block,
    output wire [2:0]  position_lane,
    output wire        park,
    output wire        wake,
    output wire [7:0]  waiter,
    output wire        waiter_valid
);

    localparam [2:0] STATUS_OK = 3'd0;
    localparam [2:0] STATUS_FULL = 3'd1;
    localparam [2:0] STATUS_EMPTY = 3'd2;
    localparam [2:0] STATUS_PARKED = 3'd3;
    localparam [2:0] STATUS_ERROR = 3'd4;

    // Select the previous update, the one before it, or a register file
    wire [60:0] desc = ({61{select[0]}} & previous_desc)
                     | ({61{select[1]}} & before_desc)
                     | ({61{select[2]}} & file0_desc)
                     | ({61{select[3]}} & file1_desc);

    wire [7:0]  base = desc[7:0];
    wire [8:0]  size = desc[16:8];
    wire [11:0] threshold = desc[28:17];
    wire [10:0] head = desc[39:29];
    wire [11:0] count = desc[51:40];

    assign waiter = desc[59:52];
    assign waiter_valid = desc[60];

    // Count after a put or a get, upper bits chosen by the low nibble's carry
    wire [4:0]  low_sum = {1'b0, count[3:0]} + {1'b0, entries};
    wire [4:0]  low_difference = {1'b0, count[3:0]} - {1'b0, entries};
    wire [7:0]  upper_up = count[11:4] + 8'd1;
    wire [7:0]  upper_down = count[11:4] - 8'd1;
    wire [11:0] count_after_put = low_sum[4] ? {upper_up, low_sum[3:0]} : {count[11:4], low_sum[3:0]};
    wire [11:0] count_after_get = low_difference[4] ? {upper_down, low_difference[3:0]} : {count[11:4], low_difference[3:0]};
    wire enough = !low_difference[4] | (|count[11:4]);

    // Check space and threshold by the sign of a three-term sum, one carry chain each
    wire [11:0] capacity = {size, 3'b000};
    wire [12:0] room = {1'b0, count} + {9'd0, entries} + {1'b1, ~capacity};
    wire [12:0] above_threshold = {1'b0, count} + {9'd0, entries} + {1'b1, ~threshold} + 13'd1;
    wire fits = room[12];
    wire reaches_threshold = !above_threshold[12];
    wire configured = |size;

    // Decide the outcome
    wire error = bad | (!register & !configured);
    wire act = valid & first & !error;
    wire put_ok = act & put & fits;
    wire get_ok = act & get & enough;
    wire parks = act & may_park & !enough;
    wire config_write = act & register_write & (entries[1:0] == 2'd0);
    wire threshold_write = act & register_write & (entries[1:0] == 2'd1);

    // Advance the head past a get. A carry out of the last block wraps to block 0.
    wire [3:0] head_lane_sum = {1'b0, head[2:0]} + entries;
    wire [8:0] head_block_next = {1'b0, head[10:3]} + 9'd1;
    wire head_wraps = head_block_next == size;
    wire [7:0] head_block_after = !head_lane_sum[3] ? head[10:3]
                                : head_wraps ? 8'd0
                                : head_block_next[7:0];
    wire [10:0] head_after_get = {head_block_after, head_lane_sum[2:0]};

    // Limit thresholds to 8 x size - 7
    // Store a size above 256 blocks as 256
    wire [8:0]  write_size = write_value[24] ? 9'd256 : write_value[24:16];
    wire [11:0] write_threshold = write_value[11:0];
    wire [8:0]  write_size_less = write_size - 9'd1;
    wire [8:0]  size_less = size - 9'd1;
    wire [11:0] write_limit = {write_size_less, 3'b001};
    wire [11:0] ring_limit = {size_less, 3'b001};
    wire config_clamps = (|write_size) & (threshold > write_limit);
    wire threshold_clamps = configured & (write_threshold > ring_limit);
    wire reaches_written = (count >= write_threshold) | (configured & (count >= ring_limit));

    // Wake the waiters
    wire wakes = put_ok & reaches_threshold
               | config_write
               | threshold_write & reaches_written;
    assign wake = waiter_valid & wakes;
    assign park = parks;

    // Build the next descriptor
    wire [7:0]  base_after = config_write ? write_value[7:0] : base;
    wire [8:0]  size_after = config_write ? write_size : size;
    wire [11:0] threshold_after = config_write ? (config_clamps ? write_limit : threshold)
                                : threshold_write ? (threshold_clamps ? ring_limit : write_threshold)
                                : threshold;
    wire [10:0] head_after = config_write ? 11'd0
                           : get_ok ? head_after_get
                           : head;
    wire [11:0] count_after = config_write ? 12'd0
                            : put_ok ? count_after_put
                            : get_ok ? count_after_get
                            : count;
    wire [7:0]  waiter_after = parks ? thread : waiter;
    wire        waiter_valid_after = parks | (waiter_valid & !wakes);

    assign next_desc = {waiter_valid_after, waiter_after, count_after, head_after, threshold_after, size_after, base_after};
    assign write_back = put_ok | get_ok | parks | config_write | threshold_write;
    assign move = put_ok | get_ok;

    // Find the first position that moves. A tail past the end wraps once.
    wire [11:0] tail_sum = {1'b0, head} + count;
    wire [12:0] tail_wrapped = {2'b00, head} + {1'b0, count} + {1'b1, ~capacity} + 13'd1;
    wire        tail_wraps = !tail_wrapped[12];
    wire [7:0]  put_block = tail_wraps ? tail_wrapped[10:3] : tail_sum[10:3];

    assign position_block = put ? put_block : head[10:3];
    assign position_lane = put ? tail_sum[2:0] : head[2:0];

    // Report the status
    assign status = error ? STATUS_ERROR
                  : put ? (fits ? STATUS_OK : STATUS_FULL)
                  : get ? (enough ? STATUS_OK : may_park ? STATUS_PARKED : STATUS_EMPTY)
                  : STATUS_OK;

endmodule
