// Entry bank macro model
// The kit's own model ORs a write into the old word; this one stores it.
// With +memory_fault=NAME[,NAME...] every instance below a NAME (u_part1.u_banks,
// u_wait) reads bit 63 of its last word as 1, a stuck cell for the BIST fail runs.
// With +memory_fault_last_read=NAME[,NAME...] every instance below a NAME flips
// bit 0 of the read that ends 256 reads in a row with no write. In a March C-
// run that is the last read of the last element, so the fault shows whether a
// miscompare at the very end of the run still reaches the fail bit.

module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] mem [0:255];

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
    reg             last_read_fault;
    reg [8:0]       reads_since_write;

    initial begin
        fault = 1'b0;
        last_read_fault = 1'b0;
        reads_since_write = 9'd0;
        $sformat(fault_path, "%m");
        if ($value$plusargs("memory_fault=%s", fault_names)) begin
            fault = named(fault_names, fault_path);
            if (fault) $display("memory fault in %m");
        end
        if ($value$plusargs("memory_fault_last_read=%s", fault_names)) begin
            last_read_fault = named(fault_names, fault_path);
            if (last_read_fault) $display("memory fault at the last read in %m");
        end
    end

    // Count reads since the last write, up to 256
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            reads_since_write <= 9'd0;
        end else if (ce_in && reads_since_write != 9'd256) begin
            reads_since_write <= reads_since_write + 9'd1;
        end
    end

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= (mem[addr_in] | {fault & (&addr_in), 63'd0})
                      ^ {63'd0, last_read_fault & !we_in & (reads_since_write == 9'd255)};
        end
    end

endmodule
