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

    // after a memory test, each busy thread once, for its wake-up
    input  wire         restore_start,
    output wire         restore_valid,
    output wire [6:0]   restore_index,
    output wire         restoring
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

    // Scan the bits one a cycle and report the busy ones, registered. With
    // the pipelines empty these are exactly the parked threads. A scan
    // keeps the 128 bits here, beside the port heads that look them up,
    // and sends the walker only one thread at a time.
    reg       scanning;
    reg [6:0] scan_index;
    reg       found;
    reg [6:0] found_index;

    always @(posedge clk) begin
        if (rst) begin
            scanning <= 1'b0;
            found <= 1'b0;
        end else begin
            if (restore_start) begin
                scanning <= 1'b1;
            end else if (scan_index == 7'd127) begin
                scanning <= 1'b0;
            end
            found <= scanning & busy_bits[scan_index];
        end
        if (restore_start) begin
            scan_index <= 7'd0;
        end else if (scanning) begin
            scan_index <= scan_index + 7'd1;
        end
        found_index <= scan_index;
    end

    assign restore_valid = found;
    assign restore_index = found_index;
    assign restoring = scanning | found;

endmodule
