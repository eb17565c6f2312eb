// Bank select for get data

module rm_get_select #(
    parameter LANES = 8
) (
    input  wire                  get_ok,
    input  wire                  second,
    input  wire [3:0]            entries,
    input  wire [2:0]            first_bank,
    input  wire [511:0]          bank_data,
    output wire [64*LANES-1:0]   lane_data,
    output wire [LANES-1:0]      lane_valid
);

    genvar l;
    genvar b;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            localparam [3:0] FIRST_ENTRY = l;
            localparam [3:0] SECOND_ENTRY = l + LANES;

            // Entry and bank behind this lane
            wire [3:0] entry = second ? SECOND_ENTRY : FIRST_ENTRY;
            wire [2:0] bank = first_bank + entry[2:0];
            assign lane_valid[l] = get_ok & (entry < entries);

            wire [511:0] picked;
            for (b = 0; b < 8; b = b + 1) begin : g_bank
                localparam [2:0] BANK = b;
                wire pick = lane_valid[l] & (bank == BANK);
                assign picked[64*b +: 64] = {64{pick}} & bank_data[64*b +: 64];
            end

            assign lane_data[64*l +: 64] = picked[63:0] | picked[127:64] | picked[191:128] | picked[255:192]
                                         | picked[319:256] | picked[383:320] | picked[447:384] | picked[511:448];
        end
    endgenerate

endmodule
