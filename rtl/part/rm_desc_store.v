// Descriptor register files

module rm_desc_store (
    input  wire        clk,

    // pipeline access
    input  wire [1:0]  read_enable,
    input  wire [6:0]  read_address,
    input  wire [1:0]  write_enable,
    input  wire [6:0]  write_address,
    input  wire [60:0] write_desc,

    // clear and memory test
    input  wire        test_active,
    input  wire        test_read,
    input  wire        test_write,
    input  wire [6:0]  test_address,
    input  wire        test_data,

    output wire [63:0] file0_data,
    output wire [63:0] file1_data
);

    // Select the test engine in front of both files
    wire [1:0]  rd_en = test_active ? {2{test_read}} : read_enable;
    wire [6:0]  rd_addr = test_active ? test_address : read_address;
    wire [1:0]  wr_en = test_active ? {2{test_write}} : write_enable;
    wire [6:0]  wr_addr = test_active ? test_address : write_address;
    wire [63:0] wr_data = test_active ? {64{test_data}} : {3'b000, write_desc};

    rm_rf_128x64 u_file0 (
        .clk     (clk),
        .rd_en   (rd_en[0]),
        .rd_addr (rd_addr),
        .rd_data (file0_data),
        .wr_en   (wr_en[0]),
        .wr_addr (wr_addr),
        .wr_data (wr_data)
    );

    rm_rf_128x64 u_file1 (
        .clk     (clk),
        .rd_en   (rd_en[1]),
        .rd_addr (rd_addr),
        .rd_data (file1_data),
        .wr_en   (wr_en[1]),
        .wr_addr (wr_addr),
        .wr_data (wr_data)
    );

endmodule
