// Host data of RD_OWN_DATA lines, held until the line leaves, then merged under the
// line's byte enables. Its eight entries are the lrx_dat receive buffer, one per credit.
module merge (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire         in_keep,
    input  wire [8:0]   in_txid,
    input  wire         in_beat,
    input  wire [255:0] in_data,
    input  wire         purge_valid,
    input  wire [8:0]   purge_txid,
    input  wire         lookup_valid,
    input  wire [8:0]   lookup_txid,
    input  wire         lookup_beat,
    input  wire [255:0] rd_data,
    input  wire [31:0]  rd_be,
    output wire [255:0] merged_data,
    output reg  [3:0]   returns,
    output wire         first_room,
    output wire         empty
);

    wire [7:0]    used;
    wire [7:0]    found;
    wire [7:0]    purged;
    wire [7:0]    alone;
    wire [71:0]   txids;
    wire [2047:0] entry_data;
    reg  [7:0]    select;

    wire [7:0] free_first = ~used & (used + 8'd1);
    wire       write = in_valid && in_keep;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_entry
            reg         entry_used;
            reg [8:0]   entry_txid;
            reg         entry_beat;
            reg [255:0] entry_value;
            wire        fill = write && free_first[k];
            wire        load = in_valid && free_first[k];
            wire        entry_clk;

            assign found[k] = lookup_valid && entry_used && entry_txid == lookup_txid && entry_beat == lookup_beat;
            assign purged[k] = purge_valid && entry_used && entry_txid == purge_txid;

            always @(posedge clk) begin
                if (rst || found[k] || purged[k]) begin
                    entry_used <= 1'b0;
                end else if (fill) begin
                    entry_used <= 1'b1;
                end
            end

            // The gate opens for every beat, kept or not, because the keep decision
            // comes too late for a gate enable. A beat that is not kept is written
            // into a free entry, which stays free.
            clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_txid <= in_txid;
                entry_beat <= in_beat;
                entry_value <= in_data;
            end

            assign used[k] = entry_used;
            assign txids[9*k +: 9] = entry_txid;
            assign entry_data[256*k +: 256] = entry_value;
        end
    endgenerate

    // The entry found in the read cycle is freed at once; its data stays in place
    // until a later fill, which cannot come before the cycle in which it is merged.
    always @(posedge clk) begin
        if (rst) begin
            select <= 8'd0;
            returns <= 4'd0;
        end else begin
            select <= found;
            returns <= {3'd0, in_valid && !in_keep} + count(found | purged);
        end
    end

    function [3:0] count;
        input [7:0] bits;
        integer j;
        begin
            count = 4'd0;
            for (j = 0; j < 8; j = j + 1) begin
                count = count + {3'd0, bits[j]};
            end
        end
    endfunction

    reg [255:0] host;
    integer m;
    always @* begin
        host = 256'd0;
        for (m = 0; m < 8; m = m + 1) begin
            host = host | ({256{select[m]}} & entry_data[256*m +: 256]);
        end
    end

    genvar b;
    generate
        for (b = 0; b < 32; b = b + 1) begin : g_byte
            assign merged_data[8*b +: 8] = (rd_be[b] || select == 8'd0) ? rd_data[8*b +: 8] : host[8*b +: 8];
        end
    endgenerate

    // Every line with one beat stored keeps an entry free for its second beat, so the
    // host data channel cannot fill up with halves. A first beat without room is dropped
    // and its line gives its ownership back.
    genvar a;
    generate
        for (a = 0; a < 8; a = a + 1) begin : g_alone
            reg partnered;
            integer j;
            always @* begin
                partnered = 1'b0;
                for (j = 0; j < 8; j = j + 1) begin
                    if (j != a && used[j] && txids[9*j +: 9] == txids[9*a +: 9]) begin
                        partnered = 1'b1;
                    end
                end
            end
            assign alone[a] = used[a] && !partnered;
        end
    endgenerate

    wire [3:0] free_count = 4'd8 - count(used);
    assign first_room = free_count >= count(alone) + 4'd2;
    assign empty = used == 8'd0;

endmodule
