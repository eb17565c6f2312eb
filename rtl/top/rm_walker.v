// Wake-up walker of one cluster half

module rm_walker #(
    parameter HALF = 0,
    parameter SETS = 6
) (
    input  wire             clk,
    input  wire             rst,

    // restore wakes the threads given, without following links
    input  wire             follow,
    input  wire             restore_load,
    input  wire [127:0]     restore_bits,

    // threads to wake: list heads and links
    input  wire [SETS-1:0]  set_valid,
    input  wire [SETS*7-1:0] set_index,

    // wait-list memory read
    output wire             rd_en,
    output wire [6:0]       rd_addr,
    input  wire [8:0]       rd_link,

    // next thread of the list
    output wire             link_valid,
    output wire [7:0]       link_thread,

    // wake-up port
    output wire             wake_valid,
    output wire [7:0]       wake_thread,

    output wire             idle
);

    localparam [0:0] HALF_BIT = HALF;

    reg [127:0] pending;
    reg [127:0] eligible;
    reg         picked;
    reg [6:0]   picked_index;
    reg         wake_out;
    reg [6:0]   wake_index;

    // Serve in rounds: a thread picked in this round waits until no eligible
    // thread is pending, so every pending thread is served within 130 cycles.
    wire         found;
    wire [127:0] clear_bits;
    wire [6:0]   index;

    rm_find_first #(.INDEX_BITS(7)) u_pick (
        .request (pending & eligible),
        .found   (found),
        .grant   (clear_bits),
        .index   (index)
    );

    // Decode the set requests
    wire [127:0] set_bits;

    genvar i;
    genvar j;
    generate
        for (i = 0; i < 128; i = i + 1) begin : g_bit
            wire [SETS-1:0] hits;

            for (j = 0; j < SETS; j = j + 1) begin : g_set
                assign hits[j] = set_valid[j] & (set_index[7*j +: 7] == i);
            end

            assign set_bits[i] = |hits;
        end
    endgenerate

    // Pending threads
    always @(posedge clk) begin
        if (rst) begin
            pending <= 128'd0;
        end else if (restore_load) begin
            pending <= restore_bits;
        end else begin
            pending <= (pending & ~clear_bits) | set_bits;
        end
    end

    // Start a new round after a cycle without a pick. The registered flag
    // keeps the late found signal off the 128 eligible bits.
    always @(posedge clk) begin
        if (rst | !picked) begin
            eligible <= {128{1'b1}};
        end else begin
            eligible <= eligible & ~clear_bits;
        end
    end

    // Pick one thread a cycle, then send its wake-up
    always @(posedge clk) begin
        if (rst) begin
            picked <= 1'b0;
            wake_out <= 1'b0;
        end else begin
            picked <= found;
            wake_out <= picked;
        end
        picked_index <= index;
        wake_index <= picked_index;
    end

    assign rd_en = found & follow;
    assign rd_addr = index;

    assign link_valid = picked & follow & rd_link[8];
    assign link_thread = rd_link[7:0];

    assign wake_valid = wake_out;
    assign wake_thread = {HALF_BIT, wake_index};

    assign idle = !(|pending) & !picked;

endmodule
