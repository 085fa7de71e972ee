// One-hot set and way of a TXID, shared by every tracker entry
module txid_decode #(
    parameter TRACKER_WAYS = 4
) (
    input  wire                    valid,
    input  wire [8:0]              txid,
    output wire [63:0]             set_hot,
    output wire [TRACKER_WAYS-1:0] way_hot
);

    genvar k;
    generate
        for (k = 0; k < 64; k = k + 1) begin : g_set
            localparam [5:0] SET = k;
            assign set_hot[k] = valid && txid[5:0] == SET;
        end
        for (k = 0; k < TRACKER_WAYS; k = k + 1) begin : g_way
            localparam [2:0] WAY = k;
            assign way_hot[k] = txid[8:6] == WAY;
        end
    endgenerate

endmodule
