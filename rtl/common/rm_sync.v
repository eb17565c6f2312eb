// Two-stage synchronizer

module rm_sync #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst,
    input  wire in,
    output wire out
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        if (rst) begin
            stage1 <= RESET_VALUE;
            stage2 <= RESET_VALUE;
        end else begin
            stage1 <= in;
            stage2 <= stage1;
        end
    end

    assign out = stage2;

endmodule
