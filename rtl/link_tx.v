// Link transmit side: port registers, credit counters and the data scheduler.
// A ready line is taken from the tracker's pick register every second cycle, its two
// halves are read from the data buffer on consecutive cycles and leave on ltx_dat in
// the cycle after each read, so ltx_dat carries a beat in every cycle at full rate.
// The next line is already waiting in the pick register while the current one leaves.
module link_tx (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         flush,
    input  wire         flush_next,
    input  wire         dp_last,

    input  wire         req_valid,
    input  wire         req_load,
    input  wire [2:0]   req_opcode,
    input  wire [41:0]  req_addr,
    input  wire [8:0]   req_txid,
    input  wire [15:0]  req_steer,
    input  wire         rsp_valid,
    input  wire [1:0]   rsp_opcode,
    input  wire [7:0]   rsp_snpid,
    output reg  [5:0]   req_credits,
    output reg          req_sent,
    output reg  [5:0]   rsp_credits,

    input  wire         pick_valid,
    input  wire [8:0]   pick_txid,
    input  wire [6:0]   pick_slot,
    input  wire [1:0]   pick_kind,
    output wire         pick_take,

    input  wire [6:0]   slot_desc,
    output reg          rd_en,
    output reg  [6:0]   rd_slot,
    output reg          rd_beat,
    input  wire [31:0]  rd_be,
    output wire         merge_lookup,
    output wire [8:0]   merge_txid,
    output wire         merge_beat,
    input  wire [255:0] merged_data,

    output reg          done_valid,
    output reg  [8:0]   done_txid,
    output reg  [6:0]   done_desc,
    output wire         done_next_valid,
    output wire [8:0]   done_next_txid,
    output reg  [1:0]   release_valid,
    output reg  [6:0]   release_slot0,
    output reg  [6:0]   release_slot1,
    output wire         idle,

    output reg          ltx_req_valid,
    output reg  [2:0]   ltx_req_opcode,
    output reg  [41:0]  ltx_req_addr,
    output reg  [8:0]   ltx_req_txid,
    output reg  [15:0]  ltx_req_steer,
    input  wire         ltx_req_credit,
    output reg          ltx_rsp_valid,
    output reg  [1:0]   ltx_rsp_opcode,
    output reg  [7:0]   ltx_rsp_snpid,
    input  wire         ltx_rsp_credit,
    output reg          ltx_dat_valid,
    output reg  [1:0]   ltx_dat_opcode,
    output reg  [8:0]   ltx_dat_txid,
    output reg          ltx_dat_beat,
    output reg  [255:0] ltx_dat_data,
    output reg  [31:0]  ltx_dat_be,
    input  wire         ltx_dat_credit
);

    localparam PART = 2'd1;
    localparam PUSH = 2'd2;
    localparam WB = 2'd1;
    localparam PUSH_DATA = 2'd2;

    // Request and snoop response sub-channels
    // The request payload loads for every operation in the lookup's decision stage,
    // sent or not, because the decision comes too late for a gate enable.
    wire req_clk;

    clock_gate u_req_gate (
        .clk         (clk),
        .enable      (req_load),
        .test_enable (scan_en),
        .gated_clk   (req_clk)
    );

    always @(posedge req_clk) begin
        ltx_req_opcode <= req_opcode;
        ltx_req_addr <= req_addr;
        ltx_req_txid <= req_txid;
        ltx_req_steer <= req_steer;
    end

    // Credit counters. Both next counts are formed from the count and the credit pin,
    // and a send picks one. A request's credit is taken one cycle after it enters the
    // port register, from req_sent, because the decision comes too late for the
    // counter. The tracker holds a credit back for that request meanwhile. Synthesis
    // keeps the four sums as nets, so that it cannot fold the send back into the adders.
    (* keep *) wire [5:0] req_kept = req_credits + {5'd0, ltx_req_credit};
    (* keep *) wire [5:0] req_spent = req_kept - 6'd1;
    (* keep *) wire [5:0] rsp_kept = rsp_credits + {5'd0, ltx_rsp_credit};
    (* keep *) wire [5:0] rsp_spent = rsp_kept - 6'd1;

    always @(posedge clk) begin
        if (rst) begin
            ltx_req_valid <= 1'b0;
            ltx_rsp_valid <= 1'b0;
            req_sent <= 1'b0;
            req_credits <= 6'd0;
            rsp_credits <= 6'd0;
        end else begin
            ltx_req_valid <= req_valid;
            ltx_rsp_valid <= rsp_valid;
            req_sent <= req_valid;
            req_credits <= req_sent ? req_spent : req_kept;
            rsp_credits <= rsp_valid ? rsp_spent : rsp_kept;
        end
        ltx_rsp_opcode <= rsp_opcode;
        ltx_rsp_snpid <= rsp_snpid;
    end

    // Data scheduler: read stage, then data stage into the port register.
    // Each half takes its own credit, and no other line starts between the two halves.
    reg [5:0] dat_credits;
    reg       credit_left;
    reg       take_open;
    reg       second_due;
    reg       read_valid;
    reg [8:0] read_txid;
    reg       read_push;
    reg       read_part;
    reg       read_zero;
    reg       data_valid;
    reg [8:0] data_txid;
    reg [6:0] data_desc;
    reg       data_beat;
    reg       data_push;
    reg       data_zero;

    // The take goes to every tracker entry and to the pick's position registers, so the
    // scheduler's side of it is one flop. credit_left is dat_credits != 0, and take_open
    // is credit_left with no second half due. take_open is never set in the cycle after
    // a take, because the pick search does not mask the line it has just given.
    // Nor is it set in the first flush cycle. The pick register was loaded before the
    // flush and can offer an owned line, which must stay, because a snoop decided in that
    // cycle answers the line RSP_I as a flush conflict.
    wire flush_start = flush_next && !flush;
    wire second_go = second_due && credit_left;
    wire second_next = pick_take || (second_due && !second_go);
    wire dat_spend = pick_take || second_go;
    wire [5:0] dat_next = dat_credits + {5'd0, ltx_dat_credit} - {5'd0, dat_spend};
    assign pick_take = pick_valid && take_open;
    assign merge_lookup = read_valid && read_part;
    assign merge_txid = read_txid;
    assign merge_beat = rd_beat;
    assign idle = !second_due && !read_valid && !data_valid;

    // Line leaving at the next edge, for the tracker's registered decode of done_txid
    assign done_next_valid = data_valid && data_beat;
    assign done_next_txid = data_txid;

    // A push that leaves during a flush carries no data and no enables
    wire take_zero = flush && pick_kind == PUSH;

    always @(posedge clk) begin
        if (rst) begin
            dat_credits <= 6'd0;
            credit_left <= 1'b0;
            take_open <= 1'b0;
            second_due <= 1'b0;
            read_valid <= 1'b0;
            rd_en <= 1'b0;
            data_valid <= 1'b0;
            done_valid <= 1'b0;
        end else begin
            dat_credits <= dat_next;
            credit_left <= dat_next != 6'd0;
            take_open <= !second_next && dat_next != 6'd0 && !flush_start;
            second_due <= second_next;
            read_valid <= pick_take || second_go;
            rd_en <= pick_take ? !take_zero : second_go && !read_zero;
            data_valid <= read_valid;
            done_valid <= done_next_valid;
        end
        if (pick_take) begin
            read_txid <= pick_txid;
            read_push <= pick_kind == PUSH;
            read_part <= pick_kind == PART;
            read_zero <= take_zero;
            rd_slot <= pick_slot;
        end
        rd_beat <= second_go;
        data_txid <= read_txid;
        data_desc <= slot_desc;
        data_beat <= rd_beat;
        data_push <= read_push;
        data_zero <= read_zero;
        done_txid <= data_txid;
        done_desc <= data_desc;
    end

    // Data port register
    wire dat_clk;

    clock_gate u_dat_gate (
        .clk         (clk),
        .enable      (data_valid),
        .test_enable (scan_en),
        .gated_clk   (dat_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            ltx_dat_valid <= 1'b0;
        end else begin
            ltx_dat_valid <= data_valid;
        end
    end

    always @(posedge dat_clk) begin
        ltx_dat_opcode <= data_push ? PUSH_DATA : WB;
        ltx_dat_txid <= data_txid;
        ltx_dat_beat <= data_beat;
        ltx_dat_data <= data_zero ? 256'd0 : merged_data;
        ltx_dat_be <= data_zero ? 32'd0 : data_push ? rd_be : {32{1'b1}};
    end

    // Slot releases, two per clk_dp cycle at most, none into a domain in reset.
    // A slot is returned in the cycle its second half is read, since the dp side can
    // write it again no earlier than two core cycles later.
    reg [1:0] release_head;
    reg [1:0] release_tail;
    reg [2:0] release_count;
    reg [6:0] release_queue [0:3];

    wire release_push = read_valid && rd_beat && !read_zero;
    wire [2:0] release_pop = !dp_last ? 3'd0
                           : release_count >= 3'd2 ? 3'd2
                           : release_count;

    always @(posedge clk) begin
        if (rst || flush) begin
            release_head <= 2'd0;
            release_tail <= 2'd0;
            release_count <= 3'd0;
            release_valid <= 2'b00;
        end else begin
            if (release_push) begin
                release_tail <= release_tail + 2'd1;
            end
            release_head <= release_head + release_pop[1:0];
            release_count <= release_count + {2'd0, release_push} - release_pop;
            if (dp_last) begin
                release_valid <= {release_pop == 3'd2, release_pop != 3'd0};
            end
        end
        if (release_push) begin
            release_queue[release_tail] <= rd_slot;
        end
        if (dp_last) begin
            release_slot0 <= release_queue[release_head];
            release_slot1 <= release_queue[release_head + 2'd1];
        end
    end

endmodule
