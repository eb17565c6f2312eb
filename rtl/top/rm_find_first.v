// Lowest set bit, one-hot and encoded

module rm_find_first #(
    parameter INDEX_BITS = 7
) (
    input  wire [(1<<INDEX_BITS)-1:0] request,
    output wire                       found,
    output wire [(1<<INDEX_BITS)-1:0] grant,
    output wire [INDEX_BITS-1:0]      index
);

    localparam WIDTH = 1 << INDEX_BITS;
    localparam GROUP = 8;
    localparam GROUPS = WIDTH / GROUP;
    localparam SET = 4;
    localparam SETS = GROUPS / SET;

    // Look for lower requests in groups of eight, in sets of four groups, and
    // across the sets; each level is a short OR, to keep the depth fixed.
    wire [GROUPS-1:0] group_any;
    wire [GROUPS-1:0] group_below;
    wire [SETS-1:0]   set_any;
    wire [SETS-1:0]   set_below;
    wire [GROUPS-1:0] chosen;
    wire [GROUPS*INDEX_BITS-1:0] chosen_index;

    genvar g;
    genvar b;
    genvar k;
    generate
        for (g = 0; g < SETS; g = g + 1) begin : g_set
            assign set_any[g] = |group_any[SET*g +: SET];

            if (g == 0) begin : g_first
                assign set_below[g] = 1'b0;
            end else begin : g_later
                assign set_below[g] = |set_any[g-1:0];
            end
        end

        for (g = 0; g < GROUPS; g = g + 1) begin : g_group
            wire local_below;

            assign group_any[g] = |request[GROUP*g +: GROUP];

            if (g % SET == 0) begin : g_first
                assign local_below = 1'b0;
            end else begin : g_later
                assign local_below = |group_any[SET*(g/SET) +: (g % SET)];
            end

            assign group_below[g] = set_below[g/SET] | local_below;

            for (b = 0; b < GROUP; b = b + 1) begin : g_bit
                wire bit_below;

                if (b == 0) begin : g_first_bit
                    assign bit_below = 1'b0;
                end else begin : g_later_bit
                    assign bit_below = |request[GROUP*g +: b];
                end

                assign grant[GROUP*g + b] = request[GROUP*g + b] & !bit_below & !group_below[g];
            end
        end

        // Encode from the group found and the lowest request inside each group
        for (g = 0; g < GROUPS; g = g + 1) begin : g_encode
            wire [GROUP-1:0] bits = request[GROUP*g +: GROUP];
            wire [2:0] local_index = bits[0] ? 3'd0 : bits[1] ? 3'd1 : bits[2] ? 3'd2 : bits[3] ? 3'd3
                                   : bits[4] ? 3'd4 : bits[5] ? 3'd5 : bits[6] ? 3'd6 : 3'd7;
            wire [INDEX_BITS-1:0] group_index = g * GROUP;

            assign chosen[g] = group_any[g] & !group_below[g];
            assign chosen_index[INDEX_BITS*g +: INDEX_BITS] = {INDEX_BITS{chosen[g]}} & (group_index | {{(INDEX_BITS-3){1'b0}}, local_index});
        end

        for (k = 0; k < INDEX_BITS; k = k + 1) begin : g_index
            wire [GROUPS-1:0] index_bits;

            for (g = 0; g < GROUPS; g = g + 1) begin : g_bit
                assign index_bits[g] = chosen_index[INDEX_BITS*g + k];
            end

            assign index[k] = |index_bits;
        end
    endgenerate

    assign found = |group_any;

endmodule
