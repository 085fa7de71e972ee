// Pairs write-data arrival reports with looked-up lines, which come in the same order.
// Whichever side is ahead waits in one queue: line TXIDs while lookups lead, buffer
// slots while the data leads. The signed count says which side the queue holds.
module order_queue (
    input  wire             clk,
    input  wire             rst,
    input  wire             scan_en,
    input  wire             lookup,
    input  wire [8:0]       lookup_txid,
    input  wire             arrive_valid,
    input  wire [6:0]       arrive_slot,
    input  wire             arrive_full,
    output wire             data_ahead,
    output wire             ahead_full,
    output reg signed [8:0] lines_ahead,
    output reg              event_valid,
    output reg  [8:0]       event_txid,
    output reg  [6:0]       event_slot,
    output reg              event_full
);

    // Beats run ahead of lookups by at most the 128 buffer slots, since every such beat
    // holds a slot that only its looked-up line can release. Lookups run ahead by at
    // most LOOKAHEAD (64).
    localparam DEPTH = 128;

    reg  [6:0] head;
    reg  [6:0] tail;
    wire [9*DEPTH-1:0] entries;
    wire [8:0] head_item = entries[9*head +: 9];

    wire lines_lead = !lines_ahead[8] && lines_ahead != 9'sd0;
    wire data_leads = lines_ahead[8];
    wire level = lines_ahead == 9'sd0;

    assign data_ahead = data_leads || (level && arrive_valid);
    assign ahead_full = data_leads ? head_item[7] : arrive_full;

    // Every pairing gives one event for the line's entry, a cycle later
    wire pair_lookup = lookup && data_ahead;
    wire pair_arrival = arrive_valid && lines_lead;

    // A lookup with nothing to pair waits as a TXID, an arrival as {full, slot}
    wire push_txid = lookup && !data_leads && !(level && arrive_valid);
    wire push_slot = arrive_valid && !lines_lead && !(level && lookup);
    wire pop = (lookup && data_leads) || (arrive_valid && lines_lead);
    wire push = push_txid || push_slot;
    wire [8:0] push_item = push_txid ? lookup_txid : {1'b0, arrive_full, arrive_slot};

    genvar k;
    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
            wire entry_clk;
            reg  [8:0] item;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (push && tail == k),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                item <= push_item;
            end

            assign entries[9*k +: 9] = item;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            head <= 7'd0;
            tail <= 7'd0;
            lines_ahead <= 9'sd0;
            event_valid <= 1'b0;
        end else begin
            if (pop) begin
                head <= head + 7'd1;
            end
            if (push) begin
                tail <= tail + 7'd1;
            end
            lines_ahead <= lines_ahead + $signed({8'd0, lookup}) - $signed({8'd0, arrive_valid});
            event_valid <= pair_lookup || pair_arrival;
        end
        event_txid <= pair_arrival ? head_item : lookup_txid;
        event_slot <= (pair_lookup && data_leads) ? head_item[6:0] : arrive_slot;
        event_full <= (pair_lookup && data_leads) ? head_item[7] : arrive_full;
    end

endmodule
