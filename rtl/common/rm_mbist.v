// March C- memory test engine

module rm_mbist #(
    parameter ADDR_BITS = 8,
    parameter MEMORIES = 1,
    parameter WIDTH = 64,
    parameter CLEAR_AT_RESET = 0
) (
    input  wire                        clk,
    input  wire                        rst,

    // control
    input  wire                        start,
    input  wire                        abort,
    input  wire                        clear,
    output wire                        active,

    // one operation per cycle, common to every memory of the group
    output wire                        mem_read,
    output wire                        mem_write,
    output wire [ADDR_BITS-1:0]        mem_addr,
    output wire                        mem_data,
    input  wire [WIDTH*MEMORIES-1:0]   mem_rdata,

    // status
    output wire                        done,
    output wire                        fail
);

    localparam [ADDR_BITS-1:0] FIRST_ADDR = {ADDR_BITS{1'b0}};
    localparam [ADDR_BITS-1:0] LAST_ADDR = {ADDR_BITS{1'b1}};
    localparam RESET_RUNNING = (CLEAR_AT_RESET != 0);

    // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 down r0
    reg                  running;
    reg                  clearing;
    reg [2:0]            element;
    reg                  phase;
    reg [ADDR_BITS-1:0]  addr;

    reg                  check;
    reg                  expected;
    reg [MEMORIES-1:0]   mismatch;
    reg [1:0]            finish;
    reg                  done_flag;
    reg                  fail_flag;

    // Decode the operation of this cycle
    wire single = (element == 3'd0) | (element == 3'd5);
    wire descending = (element == 3'd3) | (element == 3'd4) | (element == 3'd5);
    wire read_op = running & ((element == 3'd5) | ((element != 3'd0) & !phase));
    wire write_op = running & ((element == 3'd0) | ((element != 3'd5) & phase));
    wire writes_one = (element == 3'd1) | (element == 3'd3);
    wire reads_one = (element == 3'd2) | (element == 3'd4);
    wire data_bit = (writes_one & phase) | (reads_one & !phase);

    // Step the address
    wire address_done = single | phase;
    wire last_address = descending ? (addr == FIRST_ADDR) : (addr == LAST_ADDR);
    wire element_end = address_done & last_address;
    wire run_end = element_end & (clearing | (element == 3'd5));
    wire turn_around = element_end & (element == 3'd2);
    wire [ADDR_BITS-1:0] addr_step = descending ? addr - 1'b1 : addr + 1'b1;

    // Sequencer
    always @(posedge clk) begin
        if (rst) begin
            running <= RESET_RUNNING;
            clearing <= RESET_RUNNING;
            element <= 3'd0;
            phase <= 1'b0;
            addr <= FIRST_ADDR;
        end else if (clear | start) begin
            running <= 1'b1;
            clearing <= clear;
            element <= 3'd0;
            phase <= 1'b0;
            addr <= FIRST_ADDR;
        end else if (abort) begin
            running <= 1'b0;
        end else if (running) begin
            if (!address_done) begin
                phase <= 1'b1;
            end else begin
                phase <= 1'b0;
                if (run_end) begin
                    running <= 1'b0;
                end
                if (element_end & !run_end) begin
                    element <= element + 3'd1;
                end
                if (!run_end & !turn_around) begin
                    addr <= addr_step;
                end
            end
        end
    end

    // Compare read data one cycle after each read
    always @(posedge clk) begin
        if (rst | start) begin
            check <= 1'b0;
        end else begin
            check <= read_op;
        end
        expected <= data_bit;
    end

    genvar m;
    generate
        for (m = 0; m < MEMORIES; m = m + 1) begin : g_compare
            wire [WIDTH-1:0] word = mem_rdata[m*WIDTH +: WIDTH];
            wire differs = |(word ^ {WIDTH{expected}});

            always @(posedge clk) begin
                if (rst | start) begin
                    mismatch[m] <= 1'b0;
                end else begin
                    mismatch[m] <= check & differs;
                end
            end
        end
    endgenerate

    // Raise done once the last compare has reached fail
    always @(posedge clk) begin
        if (rst | start) begin
            finish <= 2'b00;
            done_flag <= 1'b0;
            fail_flag <= 1'b0;
        end else begin
            if (abort | clear) begin
                finish <= 2'b00;
            end else begin
                finish <= {finish[0], running & !clearing & run_end};
            end
            if (finish[1]) begin
                done_flag <= 1'b1;
            end
            if (|mismatch) begin
                fail_flag <= 1'b1;
            end
        end
    end

    assign active = running;
    assign mem_read = read_op;
    assign mem_write = write_op;
    assign mem_addr = addr;
    assign mem_data = data_bit;
    assign done = done_flag;
    assign fail = fail_flag;

endmodule
