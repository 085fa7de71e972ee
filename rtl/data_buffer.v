// Line data buffer: eight data slices and one byte-enable slice. A line is written across
// all nine macros in one clk_dp cycle at its slot. A read on clk_core fetches half a line,
// enabling only the four data macros of that beat plus the enable macro, and the beat
// select follows the macro outputs in the next cycle.
module data_buffer (
    input  wire         wr_clk,
    input  wire         wr_en,
    input  wire [6:0]   wr_slot,
    input  wire [511:0] wr_data,
    input  wire [63:0]  wr_be,
    input  wire         rd_clk,
    input  wire         rd_en,
    input  wire [6:0]   rd_slot,
    input  wire         rd_beat,
    output wire [255:0] rd_data,
    output wire [31:0]  rd_be
);

    wire [511:0] slice_data;
    wire [63:0]  slice_be;
    wire         lower_read = rd_en & ~rd_beat;
    wire         upper_read = rd_en & rd_beat;
    reg          read_beat;

    // Data slices, macro k holds bytes 8k to 8k+7
    genvar slice;
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : gen_slice
            buffer_ram u_data (
                .wr_clk  (wr_clk),
                .wr_en   (wr_en),
                .wr_addr (wr_slot),
                .wr_data (wr_data[64*slice +: 64]),
                .rd_clk  (rd_clk),
                .rd_en   ((slice < 4) ? lower_read : upper_read),
                .rd_addr (rd_slot),
                .rd_data (slice_data[64*slice +: 64])
            );
        end
    endgenerate

    // Byte enables
    buffer_ram u_mask (
        .wr_clk  (wr_clk),
        .wr_en   (wr_en),
        .wr_addr (wr_slot),
        .wr_data (wr_be),
        .rd_clk  (rd_clk),
        .rd_en   (rd_en),
        .rd_addr (rd_slot),
        .rd_data (slice_be)
    );

    // Beat select
    always @(posedge rd_clk) begin
        read_beat <= rd_beat;
    end

    assign rd_data = read_beat ? slice_data[511:256] : slice_data[255:0];
    assign rd_be = read_beat ? slice_be[63:32] : slice_be[31:0];

endmodule
