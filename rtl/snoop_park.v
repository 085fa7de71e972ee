// Snoops parked on owned lines until the line's write-back has left
module snoop_park (
    input  wire       clk,
    input  wire       rst,
    input  wire       park,
    input  wire [8:0] park_txid,
    input  wire [7:0] park_snpid,
    input  wire       done_valid,
    input  wire [8:0] done_txid,
    input  wire       drop,
    input  wire [8:0] drop_txid,
    input  wire       send,
    output wire       send_ready,
    output wire [1:0] send_opcode,
    output wire [7:0] send_snpid,
    output wire [8:0] send_txid,
    output wire       empty
);

    localparam RSP_I = 2'd1;
    localparam RSP_I_WB = 2'd2;

    wire [3:0]  used;
    wire [3:0]  answer;
    wire [3:0]  written;
    wire [31:0] snpids;
    wire [35:0] txids;

    wire [3:0] free_first = ~used & (used + 4'd1);
    wire [3:0] answer_first = answer & (~answer + 4'd1);

    assign send_ready = |answer;
    assign send_opcode = |(answer_first & written) ? RSP_I_WB : RSP_I;
    assign send_snpid = ({8{answer_first[0]}} & snpids[7:0])
                      | ({8{answer_first[1]}} & snpids[15:8])
                      | ({8{answer_first[2]}} & snpids[23:16])
                      | ({8{answer_first[3]}} & snpids[31:24]);
    assign send_txid = ({9{answer_first[0]}} & txids[8:0])
                     | ({9{answer_first[1]}} & txids[17:9])
                     | ({9{answer_first[2]}} & txids[26:18])
                     | ({9{answer_first[3]}} & txids[35:27]);
    assign empty = used == 4'd0;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_entry
            reg       entry_used;
            reg       entry_answer;
            reg       entry_written;
            reg [8:0] entry_txid;
            reg [7:0] entry_snpid;

            wire fill = park && free_first[k];
            wire wb_left = done_valid && done_txid == (fill ? park_txid : entry_txid);
            wire dropped = drop && drop_txid == entry_txid;
            wire sent = send && answer_first[k];

            // A write-back that leaves in the cycle of the park is caught by the fill itself
            always @(posedge clk) begin
                if (rst || sent) begin
                    entry_used <= 1'b0;
                    entry_answer <= 1'b0;
                end else if (fill) begin
                    entry_used <= 1'b1;
                    entry_answer <= wb_left;
                end else if (entry_used && (wb_left || dropped)) begin
                    entry_answer <= 1'b1;
                end
                if (fill) begin
                    entry_written <= wb_left;
                    entry_txid <= park_txid;
                    entry_snpid <= park_snpid;
                end else if (entry_used && !entry_answer && wb_left) begin
                    entry_written <= 1'b1;
                end
            end

            assign used[k] = entry_used;
            assign answer[k] = entry_answer;
            assign written[k] = entry_written;
            assign snpids[8*k +: 8] = entry_snpid;
            assign txids[9*k +: 9] = entry_txid;
        end
    endgenerate

endmodule
