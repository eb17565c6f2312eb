// Issue arbitration for the four partitions

module rm_arbiter #(
    parameter LANES = 8
) (
    input  wire       clk,
    input  wire       rst,

    // heads of the ports and the register command
    input  wire       a_valid,
    input  wire [1:0] a_part,
    input  wire [3:0] a_count,
    input  wire       b_valid,
    input  wire [1:0] b_part,
    input  wire [3:0] b_count,
    input  wire       r_valid,
    input  wire [1:0] r_part,

    // second beats due at each partition, and whose they are
    output wire [3:0] second,
    output wire [3:0] second_b,

    // each port's issue of this cycle, recorded for its response select
    output wire       a_issue,
    output wire       a_issue_second,
    output wire       b_issue,
    output wire       b_issue_second,

    output wire       a_pop,
    output wire       b_pop,
    output wire       r_grant
);

    localparam [3:0] BEAT_ENTRIES = LANES[3:0];

    wire a_two_beats = (LANES < 8) && (a_count > BEAT_ENTRIES);
    wire b_two_beats = (LANES < 8) && (b_count > BEAT_ENTRIES);

    wire [3:0] a_pop_part;
    wire [3:0] b_pop_part;
    wire [3:0] a_grant_part;
    wire [3:0] b_grant_part;
    wire [3:0] r_grant_part;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_part
            reg prefer_b;

            wire a_request = a_valid & (a_part == p);
            wire b_request = b_valid & (b_part == p);
            wire r_request = r_valid & (r_part == p);

            // A second beat owns the slot after its first beat
            wire second_due;
            wire second_from_b;

            // Register first, then A and B alternating on contention
            wire slot_free = !second_due;
            wire port_turn = slot_free & !r_request;
            wire contest = port_turn & a_request & b_request;
            wire a_first = port_turn & a_request & (!b_request | !prefer_b);
            wire b_first = port_turn & b_request & (!a_request | prefer_b);
            wire a_grant = a_first | (second_due & !second_from_b);
            wire b_grant = b_first | (second_due & second_from_b);

            always @(posedge clk) begin
                if (rst) begin
                    prefer_b <= 1'b0;
                end else if (contest) begin
                    prefer_b <= a_first;
                end
            end

            if (LANES < 8) begin : g_beats
                reg second_pending;
                reg second_source;

                always @(posedge clk) begin
                    if (rst) begin
                        second_pending <= 1'b0;
                    end else begin
                        second_pending <= (a_first & a_two_beats) | (b_first & b_two_beats);
                    end
                    second_source <= b_first;
                end

                assign second_due = second_pending;
                assign second_from_b = second_source;
            end else begin : g_single
                assign second_due = 1'b0;
                assign second_from_b = 1'b0;
            end

            // The issue stages repeat this choice beside their own data selects
            assign second[p] = second_due;
            assign second_b[p] = second_from_b;
            assign a_grant_part[p] = a_grant;
            assign b_grant_part[p] = b_grant;
            assign r_grant_part[p] = slot_free & r_request;

            assign a_pop_part[p] = a_grant & (second_due | !a_two_beats);
            assign b_pop_part[p] = b_grant & (second_due | !b_two_beats);
        end
    endgenerate

    assign a_issue = |a_grant_part;
    assign a_issue_second = |(a_grant_part & second);
    assign b_issue = |b_grant_part;
    assign b_issue_second = |(b_grant_part & second);

    assign a_pop = |a_pop_part;
    assign b_pop = |b_pop_part;
    assign r_grant = |r_grant_part;

endmodule
