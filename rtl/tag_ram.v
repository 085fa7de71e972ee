// Tag and steering-tag store of one tracker way
module tag_ram (
    input  wire        clk,
    input  wire        rd_en,
    input  wire [5:0]  rd_set,
    output wire [63:0] rd_data,
    input  wire        wr_en,
    input  wire [5:0]  wr_set,
    input  wire [63:0] wr_data
);

    fakeregfile_64x64 u_macro (
        .wclk      (clk),
        .wen_in    (wr_en),
        .waddr_in  (wr_set),
        .wdata_in  (wr_data),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (rd_en),
        .raddr_in  (rd_set),
        .rdata_out (rd_data)
    );

endmodule
