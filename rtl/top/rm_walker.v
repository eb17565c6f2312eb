// Wake-up walker of one cluster half

module rm_walker #(
    parameter HALF = 0,
    parameter SETS = 5
) (
    input  wire             clk,
    input  wire             rst,

    // a restore wakes the threads given, without following links
    input  wire             follow,

    // threads to wake: list heads, and busy threads in a restore
    input  wire [SETS-1:0]  set_valid,
    input  wire [SETS*7-1:0] set_index,

    // links of this half read from either file in this cycle
    input  wire [1:0]       next_valid,
    input  wire [13:0]      next_index,

    // wait-list memory read
    output wire             rd_en,
    output wire [6:0]       rd_addr,
    input  wire [8:0]       rd_link,

    // next thread of the list
    output wire             link_valid,
    output wire [7:0]       link_thread,

    // wake-up port, and the same wake-up for the busy bits
    output wire             wake_valid,
    output wire [7:0]       wake_thread,
    output wire             clear_valid,
    output wire [6:0]       clear_index,

    output wire             idle
);

    localparam [0:0] HALF_BIT = HALF;

    reg [127:0] pending;
    reg [127:0] eligible;
    reg         found_before;
    reg         picked;
    reg [6:0]   picked_index;
    reg         reading;
    reg         clear_out;
    reg [6:0]   clear_out_index;
    reg         port_out;
    reg [6:0]   port_out_index;

    // Serve in rounds: a thread picked in this round waits until no eligible
    // thread is pending, so a thread woken again soon cannot pass the others.
    wire         found;
    wire [127:0] clear_bits;
    wire [6:0]   index;

    rm_find_first #(.INDEX_BITS(7)) u_pick (
        .request (pending & eligible),
        .found   (found),
        .grant   (clear_bits),
        .index   (index)
    );

    // Take a link just read straight into the pick, so that a list moves
    // on every second cycle although the read address is registered. Of
    // two links in one cycle the second waits as a pending bit, and the
    // pending thread that the link displaces stays pending.
    wire       next_direct = |next_valid;
    wire [6:0] next_direct_index = next_valid[0] ? next_index[6:0] : next_index[13:7];
    wire       next_waits = &next_valid;
    wire [127:0] served = clear_bits & {128{!next_direct}};

    // Decode the set requests
    wire [127:0] set_bits;

    genvar i;
    genvar j;
    generate
        for (i = 0; i < 128; i = i + 1) begin : g_bit
            wire [SETS:0] hits;

            for (j = 0; j < SETS; j = j + 1) begin : g_set
                assign hits[j] = set_valid[j] & (set_index[7*j +: 7] == i);
            end

            assign hits[SETS] = next_waits & (next_index[13:7] == i);
            assign set_bits[i] = |hits;
        end
    endgenerate

    // Pending threads
    always @(posedge clk) begin
        if (rst) begin
            pending <= 128'd0;
        end else begin
            pending <= (pending & ~served) | set_bits;
        end
    end

    // Start a new round after a cycle in which no pending thread was
    // eligible. The registered flag keeps the late found signal off the
    // 128 eligible bits.
    always @(posedge clk) begin
        if (rst | !found_before) begin
            eligible <= {128{1'b1}};
        end else begin
            eligible <= eligible & ~served;
        end
    end

    // Pick one thread a cycle, read its entry from the registered index,
    // then send its wake-up. The port and the busy bits get registers of
    // their own, because the port pins and the busy bits lie far apart.
    always @(posedge clk) begin
        if (rst) begin
            found_before <= 1'b0;
            picked <= 1'b0;
            reading <= 1'b0;
            clear_out <= 1'b0;
            port_out <= 1'b0;
        end else begin
            found_before <= found;
            picked <= found | next_direct;
            reading <= picked & follow;
            clear_out <= picked;
            port_out <= picked;
        end
        picked_index <= next_direct ? next_direct_index : index;
        clear_out_index <= picked_index;
        port_out_index <= picked_index;
    end

    assign rd_en = picked & follow;
    assign rd_addr = picked_index;

    assign link_valid = reading & rd_link[8];
    assign link_thread = rd_link[7:0];

    assign wake_valid = port_out;
    assign wake_thread = {HALF_BIT, port_out_index};
    assign clear_valid = clear_out;
    assign clear_index = clear_out_index;

    assign idle = !(|pending) & !picked & !reading;

endmodule
