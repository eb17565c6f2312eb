// Get busy bits of one cluster half

module rm_busy (
    input  wire         clk,
    input  wire         rst,

    // look-up of the two waiting commands
    input  wire [6:0]   head_index,
    output wire         head_hit,
    input  wire [6:0]   spare_index,
    output wire         spare_hit,

    // set by an accepted get
    input  wire         set_valid,
    input  wire [6:0]   set_index,

    // cleared by the get's own response and by a wake-up
    input  wire         response_valid,
    input  wire [6:0]   response_index,
    input  wire         wake_valid,
    input  wire [6:0]   wake_index,

    output wire [127:0] busy
);

    reg [127:0] busy_bits;

    // A clear wins over a set in the same cycle: such a set comes from a
    // duplicate get that is answered ERROR and never owns the bit.
    genvar i;
    generate
        for (i = 0; i < 128; i = i + 1) begin : g_bit
            wire set = set_valid & (set_index == i);
            wire clear = (response_valid & (response_index == i)) | (wake_valid & (wake_index == i));

            always @(posedge clk) begin
                if (rst) begin
                    busy_bits[i] <= 1'b0;
                end else if (clear) begin
                    busy_bits[i] <= 1'b0;
                end else if (set) begin
                    busy_bits[i] <= 1'b1;
                end
            end
        end
    endgenerate

    assign head_hit = busy_bits[head_index];
    assign spare_hit = busy_bits[spare_index];
    assign busy = busy_bits;

endmodule
