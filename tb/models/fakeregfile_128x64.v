// Register file macro model
// The kit's own model has single-port pins; the macro's views have separate
// read and write ports with a bit mask. A read at the edge that writes the
// same word returns the old word.
// With +memory_fault=NAME[,NAME...] every instance below a NAME (u_part1.u_banks,
// u_wait) reads bit 63 of its last word as 1, a stuck cell for the BIST fail runs.

module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] mem [0:127];

    // Find one of the comma-separated names in the path. Each part of a name
    // must end a segment of the path, the parts in a row, because a flattened
    // netlist may put a prefix on the names of its instances.
    function named;
        input [8*256-1:0] names;
        input [8*256-1:0] path;
        integer first;
        integer last;
        integer start;
        integer i;
        integer j;
        reg same;
        begin
            named = 1'b0;
            first = 0;
            for (last = 0; last < 256; last = last + 1) begin
                if (names[8*last +: 8] == "," || names[8*last +: 8] == 8'd0) begin
                    for (start = 0; last > first && start < 256; start = start + 1) begin
                        same = start == 0 || path[8*(start-1) +: 8] == ".";
                        j = start;
                        for (i = first; same && i < last; i = i + 1) begin
                            if (names[8*i +: 8] == ".") begin
                                while (j < 255 && path[8*j +: 8] != ".") j = j + 1;
                            end
                            if (j > 255 || path[8*j +: 8] != names[8*i +: 8]) same = 1'b0;
                            j = j + 1;
                        end
                        if (same) named = 1'b1;
                    end
                    first = last + 1;
                end
            end
        end
    endfunction

    reg [8*256-1:0] fault_names;
    reg [8*256-1:0] fault_path;
    reg             fault;

    initial begin
        fault = 1'b0;
        if ($value$plusargs("memory_fault=%s", fault_names)) begin
            $sformat(fault_path, "%m");
            fault = named(fault_names, fault_path);
            if (fault) $display("memory fault in %m");
        end
    end

    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
        end
    end

    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in] | {fault & (&raddr_in), 63'd0};
        end
    end

endmodule
