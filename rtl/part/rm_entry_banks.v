// Entry banks with put rotation

module rm_entry_banks #(
    parameter LANES = 8
) (
    input  wire                  clk,

    // access from P_adr
    input  wire                  move,
    input  wire                  put,
    input  wire                  second,
    input  wire [3:0]            entries,
    input  wire [2:0]            first_bank,
    input  wire [7:0]            row_first,
    input  wire [7:0]            row_next,
    input  wire [64*LANES-1:0]   put_data,

    // memory test
    input  wire                  test_active,
    input  wire                  test_read,
    input  wire                  test_write,
    input  wire [7:0]            test_address,
    input  wire                  test_data,

    output wire [511:0]          bank_data
);

    localparam [3:0] LANE_COUNT = LANES;

    genvar b;
    genvar l;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            localparam [2:0] BANK = b;

            // Entry of the command that falls into this bank
            wire [2:0] offset = BANK - first_bank;
            wire [3:0] entry = {1'b0, offset};
            wire in_first_beat = !second & (entry < LANE_COUNT) & (entry < entries);
            wire in_second_beat = second & (entry >= LANE_COUNT) & (entry < entries);
            wire func_ce = move & (in_first_beat | in_second_beat);
            wire [7:0] func_addr = (BANK >= first_bank) ? row_first : row_next;

            // Lane select beside the bank
            wire [LANES-1:0] pick;
            wire [64*LANES-1:0] picked;
            for (l = 0; l < LANES; l = l + 1) begin : g_lane
                localparam [3:0] FIRST_ENTRY = l;
                localparam [3:0] SECOND_ENTRY = l + LANES;
                assign pick[l] = second ? (entry == SECOND_ENTRY) : (entry == FIRST_ENTRY);
                assign picked[64*l +: 64] = {64{pick[l]}} & put_data[64*l +: 64];
            end

            reg [63:0] func_wdata;
            integer i;
            always @(*) begin
                func_wdata = 64'd0;
                for (i = 0; i < LANES; i = i + 1) begin
                    func_wdata = func_wdata | picked[64*i +: 64];
                end
            end

            // Test mux in front of the macro
            wire ce = test_active ? (test_read | test_write) : func_ce;
            wire we = test_active ? test_write : put;
            wire [7:0] addr = test_active ? test_address : func_addr;
            wire [63:0] wdata = test_active ? {64{test_data}} : func_wdata;

            rm_ram_256x64 u_bank (
                .clk   (clk),
                .ce    (ce),
                .we    (we),
                .addr  (addr),
                .wdata (wdata),
                .rdata (bank_data[64*b +: 64])
            );
        end
    endgenerate

endmodule
