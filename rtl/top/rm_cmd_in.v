// Command port input stage

module rm_cmd_in #(
    parameter LANES = 8,
    parameter HALF = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_mode,
    input  wire         open,

    // cluster side
    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [9:0]   cmd_ring,
    input  wire [1:0]   cmd_op,
    input  wire [3:0]   cmd_count,
    input  wire [7:0]   cmd_thread,
    input  wire [511:0] cmd_data,

    // oldest command, offered to the issue stages
    input  wire         pop,
    output wire         head_valid,
    output wire [9:0]   head_ring,
    output wire [1:0]   head_op,
    output wire [3:0]   head_count,
    output wire [7:0]   head_thread,
    output wire         head_error,
    output wire [511:0] head_data,

    // busy bits of the half
    output wire [6:0]   head_index,
    input  wire         head_busy,
    output wire [6:0]   spare_index,
    input  wire         spare_busy,
    output wire         set_valid,
    output wire [6:0]   set_index
);

    localparam WIDTH = 536;
    localparam [3:0] BEAT_ENTRIES = LANES[3:0];

    reg ready;
    reg head_present;
    reg spare_present;
    reg arrived;
    reg head_hit_held;
    reg spare_hit_held;

    wire [WIDTH-1:0] head_entry;
    wire [WIDTH-1:0] spare_entry;
    wire [WIDTH-1:0] port_entry = {cmd_data, cmd_thread, cmd_count, cmd_op, cmd_ring};

    // Move entries: the head takes the spare entry first, then the port
    wire push = cmd_valid & ready;
    wire head_load = (!head_present | pop) & (spare_present | push);
    wire spare_load = push & head_present & !pop;
    wire head_present_next = spare_present | (head_present & !pop) | push;
    wire spare_present_next = !pop & (spare_present | (push & head_present));

    // A command of two beats takes the port's next slot too, so nothing waits behind it
    wire two_beats = (LANES < 8) && (cmd_count > BEAT_ENTRIES);

    rm_gated_register #(.WIDTH(WIDTH)) u_head (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (head_load),
        .d         (spare_present ? spare_entry : port_entry),
        .q         (head_entry)
    );

    rm_gated_register #(.WIDTH(WIDTH)) u_spare (
        .clk       (clk),
        .test_mode (test_mode),
        .enable    (spare_load),
        .d         (port_entry),
        .q         (spare_entry)
    );

    always @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
            head_present <= 1'b0;
            spare_present <= 1'b0;
            arrived <= 1'b0;
        end else begin
            ready <= open & !spare_present_next & !(push & two_beats);
            head_present <= head_present_next;
            spare_present <= spare_present_next;
            arrived <= push;
        end
    end

    // Check the newest command against the busy bits in its first cycle here,
    // so that the check sees the state at its transfer whatever it waits.
    // Both entries are looked up, to keep the entry select off this path.
    wire head_get = (head_entry[11:10] == 2'd1) | (head_entry[11:10] == 2'd2);
    wire spare_get = (spare_entry[11:10] == 2'd1) | (spare_entry[11:10] == 2'd2);
    wire head_new = arrived & !spare_present;
    wire spare_new = arrived & spare_present;

    wire head_hit = head_new ? (head_busy & head_get) : head_hit_held;
    wire spare_hit = spare_new ? (spare_busy & spare_get) : spare_hit_held;

    always @(posedge clk) begin
        head_hit_held <= (spare_present & pop) ? spare_hit : head_hit;
        spare_hit_held <= spare_hit;
    end

    // Set the busy bit of a new get from this half
    wire head_own = head_entry[23] == HALF;
    wire spare_own = spare_entry[23] == HALF;

    assign head_index = head_entry[22:16];
    assign spare_index = spare_entry[22:16];
    assign set_valid = (head_new & head_get & head_own) | (spare_new & spare_get & spare_own);
    assign set_index = spare_present ? spare_entry[22:16] : head_entry[22:16];

    // Head fields
    assign cmd_ready = ready;
    assign head_valid = head_present;
    assign head_ring = head_entry[9:0];
    assign head_op = head_entry[11:10];
    assign head_count = head_entry[15:12];
    assign head_thread = head_entry[23:16];
    assign head_data = head_entry[535:24];
    assign head_error = head_hit | !head_own;

endmodule
