// Test access port

module rm_tap (
    input  wire       tck,
    input  wire       trst_n,
    input  wire       tms,
    input  wire       tdi,
    output wire       tdo,

    // memory test status from clk
    input  wire       status_done,
    input  wire [4:0] status_fail,

    // instruction levels
    output wire       test_mode,
    output wire       mbist
);

    localparam [31:0] IDCODE_VALUE = 32'h10001001;

    localparam [3:0] RESET      = 4'h0;
    localparam [3:0] IDLE       = 4'h1;
    localparam [3:0] SELECT_DR  = 4'h2;
    localparam [3:0] CAPTURE_DR = 4'h3;
    localparam [3:0] SHIFT_DR   = 4'h4;
    localparam [3:0] EXIT1_DR   = 4'h5;
    localparam [3:0] PAUSE_DR   = 4'h6;
    localparam [3:0] EXIT2_DR   = 4'h7;
    localparam [3:0] UPDATE_DR  = 4'h8;
    localparam [3:0] SELECT_IR  = 4'h9;
    localparam [3:0] CAPTURE_IR = 4'hA;
    localparam [3:0] SHIFT_IR   = 4'hB;
    localparam [3:0] EXIT1_IR   = 4'hC;
    localparam [3:0] PAUSE_IR   = 4'hD;
    localparam [3:0] EXIT2_IR   = 4'hE;
    localparam [3:0] UPDATE_IR  = 4'hF;

    localparam [3:0] CODE_IDCODE = 4'b0010;
    localparam [3:0] CODE_SCAN   = 4'b0100;
    localparam [3:0] CODE_MBIST  = 4'b1000;

    // ------------------------------------------------------------------
    // Controller
    // ------------------------------------------------------------------
    reg [3:0] state;
    reg [3:0] state_next;

    always @(*) begin
        case (state)
            RESET:      state_next = tms ? RESET : IDLE;
            IDLE:       state_next = tms ? SELECT_DR : IDLE;
            SELECT_DR:  state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:   state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:   state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:   state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:   state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:  state_next = tms ? SELECT_DR : IDLE;
            SELECT_IR:  state_next = tms ? RESET : CAPTURE_IR;
            CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:   state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:   state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:   state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:   state_next = tms ? UPDATE_IR : SHIFT_IR;
            default:    state_next = tms ? SELECT_DR : IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= RESET;
        end else begin
            state <= state_next;
        end
    end

    // ------------------------------------------------------------------
    // Instruction register, kept decoded
    // ------------------------------------------------------------------
    reg [3:0] ir_shift;
    reg       select_idcode;
    reg       select_scan;
    reg       select_mbist;

    // Latch the instruction on the falling edge of tck in Update-IR and
    // Test-Logic-Reset, as IEEE 1149.1 requires, so that the core sees it
    // half a tck period earlier than at the next rising edge.
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            select_idcode <= 1'b1;
            select_scan <= 1'b0;
            select_mbist <= 1'b0;
        end else if (state == RESET) begin
            select_idcode <= 1'b1;
            select_scan <= 1'b0;
            select_mbist <= 1'b0;
        end else if (state == UPDATE_IR) begin
            select_idcode <= ir_shift == CODE_IDCODE;
            select_scan <= ir_shift == CODE_SCAN;
            select_mbist <= ir_shift == CODE_MBIST;
        end
    end

    always @(posedge tck) begin
        if (state == CAPTURE_IR) begin
            ir_shift <= 4'b0001;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    // ------------------------------------------------------------------
    // Data registers share one shift register
    // ------------------------------------------------------------------
    wire status_done_seen;
    wire [4:0] status_fail_seen;

    rm_sync u_done_sync (
        .clk (tck),
        .rst (1'b0),
        .in  (status_done),
        .out (status_done_seen)
    );

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : g_fail_sync
            rm_sync u_fail_sync (
                .clk (tck),
                .rst (1'b0),
                .in  (status_fail[i]),
                .out (status_fail_seen[i])
            );
        end
    endgenerate

    reg [31:0] dr_shift;

    always @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            if (select_idcode) begin
                dr_shift <= IDCODE_VALUE;
            end else if (select_mbist) begin
                dr_shift[5:0] <= {status_fail_seen, status_done_seen};
            end else begin
                dr_shift[0] <= 1'b0;
            end
        end else if (state == SHIFT_DR) begin
            if (select_idcode) begin
                dr_shift <= {tdi, dr_shift[31:1]};
            end else if (select_mbist) begin
                dr_shift[5:0] <= {tdi, dr_shift[5:1]};
            end else begin
                dr_shift[0] <= tdi;
            end
        end
    end

    // ------------------------------------------------------------------
    // Output on the falling edge
    // ------------------------------------------------------------------
    reg tdo_out;

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo_out <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo_out <= ir_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo_out <= dr_shift[0];
        end else begin
            tdo_out <= 1'b0;
        end
    end

    assign tdo = tdo_out;
    assign test_mode = select_scan;
    assign mbist = select_mbist;

endmodule
