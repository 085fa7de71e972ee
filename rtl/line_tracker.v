// Line tracker: TRACKER_WAYS ways of 64 sets, tags in one tag_ram per way, phases in flops.
// Every new line, snoop and address-needing request takes one slot of a four-stage lookup.
// Select drives the macro read address. Compare registers the tag match of each way and,
// in parallel, the flags of the set's entries with that cycle's events and write command.
// Decide works from those registers into the link port registers and a write stage, and
// the write stage updates the entries one cycle later. Select never issues an operation
// of the set in compare, so the decision sees every earlier decision of its set. A new
// line whose set is full moves to a hold table of six lines and is looked up again once a
// way of its set is freed, and a ready line of that set is sent next.
module line_tracker #(
    parameter TRACKER_WAYS = 4
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        flush,
    input  wire        flush_next,
    input  wire        dp_first,
    input  wire        dq_first,

    input  wire [1:0]  line_valid,
    input  wire [83:0] line_addr,
    input  wire [1:0]  line_push,
    input  wire [1:0]  line_full,
    input  wire [31:0] line_steer,
    input  wire [13:0] line_desc,
    input  wire [1:0]  line_first,
    input  wire [6:0]  line_lines,
    input  wire        line_third,
    input  wire        line_third_full,
    output wire        line_room,
    output wire [7:0]  retire_count,

    input  wire        arrive_valid,
    input  wire [6:0]  arrive_slot,
    input  wire        arrive_full,

    input  wire [6:0]  cfg_lookahead,
    output reg  [8:0]  stat_inflight,
    output reg  [31:0] stat_reissues,
    output reg  [31:0] stat_fallbacks,
    output reg         flush_done,

    input  wire        rsp_valid,
    input  wire [1:0]  rsp_opcode,
    input  wire [8:0]  rsp_txid,
    input  wire        beat_valid,
    input  wire [8:0]  beat_txid,
    output wire        beat_keep,
    input  wire        beat_room,
    input  wire        snoop_valid,
    input  wire [41:0] snoop_addr,
    input  wire [7:0]  snoop_id,
    output wire        snoop_take,
    output wire        snoop_answered,

    input  wire [5:0]  req_credits,
    input  wire        req_sent,
    input  wire [5:0]  rsp_credits,
    output wire        req_valid,
    output wire        req_load,
    output wire [2:0]  req_opcode,
    output wire [41:0] req_addr,
    output wire [8:0]  req_txid,
    output wire [15:0] req_steer,
    output wire        rsp_out_valid,
    output wire [1:0]  rsp_out_opcode,
    output wire [7:0]  rsp_out_snpid,

    output wire        pick_valid,
    output wire [8:0]  pick_txid,
    output wire [6:0]  pick_slot,
    output wire [1:0]  pick_kind,
    input  wire [6:0]  read_slot,
    output wire [6:0]  slot_desc,
    input  wire        pick_take,
    input  wire        done_valid,
    input  wire [8:0]  done_txid,
    input  wire [6:0]  done_desc,
    input  wire        done_next_valid,
    input  wire [8:0]  done_next_txid,
    input  wire        tx_idle,

    output reg         purge_valid,
    output reg  [8:0]  purge_txid,
    input  wire        merge_empty
);

    localparam WAYS = TRACKER_WAYS;
    localparam ENTRIES = 64 * TRACKER_WAYS;

    localparam OP_SNOOP = 2'd1;
    localparam OP_SERVICE = 2'd2;
    localparam OP_LINE = 2'd3;

    localparam FULL = 2'd0;
    localparam PART = 2'd1;
    localparam PUSH = 2'd2;

    localparam FREE     = 3'd0;
    localparam WAIT     = 3'd1;
    localparam ISSUE    = 3'd2;
    localparam REQ      = 3'd3;
    localparam READY    = 3'd4;
    localparam SEND     = 3'd5;
    localparam STALE    = 3'd6;
    localparam EVICTING = 3'd7;

    localparam GNT = 2'd1;
    localparam CMP = 2'd2;
    localparam RSP_I = 2'd1;

    // Entry flags gathered for the decision: {phase, kind, grant_wait, beats_wait, lost,
    // data_in, conflict_seen, parked, has_follower, retry}
    localparam FLAGS = 14;

    // Held lines, and the order queue mark for a held line's beat (way 7 is no entry)
    localparam HOLDS = 6;
    localparam HOLD_BITS = 3;
    localparam [2:0] MARK_WAY = 3'd7;

    // Set index from line address bits (byte address 11:6, reversed 17:12, 23:18)
    function [5:0] set_hash;
        input [41:0] line;
        integer j;
        begin
            for (j = 0; j < 6; j = j + 1) begin
                set_hash[j] = line[j] ^ line[11 - j] ^ line[12 + j];
            end
        end
    endfunction

    // Line address bits 5:0 back from the set and the tag
    function [5:0] set_unhash;
        input [5:0]  set;
        input [35:0] tag;
        integer j;
        begin
            for (j = 0; j < 6; j = j + 1) begin
                set_unhash[j] = set[j] ^ tag[5 - j] ^ tag[6 + j];
            end
        end
    endfunction

    function [2:0] way_index;
        input [WAYS-1:0] hot;
        integer j;
        begin
            way_index = 3'd0;
            for (j = 0; j < WAYS; j = j + 1) begin
                if (hot[j]) begin
                    way_index = way_index | j[2:0];
                end
            end
        end
    endfunction

    // Inputs from the divided domains
    reg        arrival_valid;
    reg  [6:0] arrival_slot;
    reg        arrival_full;
    reg  [6:0] lookahead;
    reg  signed [7:0] lookahead_less_one;
    reg  signed [7:0] lookahead_less_two;

    always @(posedge clk) begin
        if (rst || flush) begin
            arrival_valid <= 1'b0;
        end else begin
            arrival_valid <= dp_first && arrive_valid;
        end
        arrival_slot <= arrive_slot;
        arrival_full <= arrive_full;
        if (rst) begin
            lookahead <= 7'd64;
            lookahead_less_one <= 8'sd63;
            lookahead_less_two <= 8'sd62;
        end else if (dq_first) begin
            lookahead <= cfg_lookahead;
            lookahead_less_one <= $signed({1'b0, cfg_lookahead}) - 8'sd1;
            lookahead_less_two <= $signed({1'b0, cfg_lookahead}) - 8'sd2;
        end
    end

    wire capture = dq_first && !flush;

    // A third line is the one after lane 1, of the same descriptor
    wire [41:0] third_addr = line_addr[83:42] + 42'd1;

    // Line queue and front buffer
    wire        head_valid;
    wire [60:0] head_line;
    wire [5:0]  head_set = set_hash(head_line[41:0]);
    wire        front_room;
    wire        front_empty;
    wire        line_commit;
    wire        queue_pop;
    wire        front_load = head_valid && front_room;

    line_queue u_line_queue (
        .clk        (clk),
        .rst        (rst || flush),
        .scan_en    (scan_en),
        .capture    (capture),
        .in_valid   (line_valid),
        .in_addr    (line_addr),
        .in_push    (line_push),
        .in_full    (line_full),
        .in_steer   (line_steer),
        .in_first   (line_first),
        .in_third   (line_third),
        .in_third_addr (third_addr),
        .in_third_full (line_third_full),
        .pop        (front_load),
        .head_valid (head_valid),
        .head_line  (head_line),
        .line_room  (line_room)
    );

    retire_counter u_retire_counter (
        .clk          (clk),
        .rst          (rst || flush),
        .capture      (capture),
        .in_valid     (line_valid),
        .in_desc      (line_desc),
        .in_first     (line_first),
        .in_lines     (line_lines),
        .resolve      (done_valid),
        .resolve_desc (done_desc),
        .retire_count (retire_count)
    );

    // Compare stage registers
    reg         s1_valid;
    reg  [1:0]  s1_op;
    reg  [5:0]  s1_set;
    reg  [64*WAYS-1:0] s1_set_hot;
    reg  [2:0]  s1_way;
    reg  [41:0] s1_snoop_addr;
    reg  [60:0] s1_line;
    reg  [7:0]  s1_snpid;
    reg         s1_held;
    reg  [HOLD_BITS-1:0] s1_hold;

    // Operation kinds again as single flops, for the credit count of select
    reg         s1_snoop;
    reg         s1_request;
    reg         s2_snoop;
    reg         s2_request;

    wire s1_is_line = s1_valid && s1_op == OP_LINE;

    // Both candidates' records are registered, and the operation picks one in compare
    wire [41:0] s1_addr = s1_snoop ? s1_snoop_addr : s1_line[41:0];
    wire        s1_push = s1_line[42];
    wire        s1_full = s1_line[43];
    wire [15:0] s1_steer = s1_line[59:44];
    wire        s1_first = s1_line[60];
    wire [35:0] s1_tag = s1_addr[41:6];

    // Decision stage registers
    reg         s2_valid;
    reg  [1:0]  s2_op;
    reg  [5:0]  s2_set;
    reg  [2:0]  s2_way;
    reg  [41:0] s2_addr;
    reg  [7:0]  s2_snpid;
    reg  [15:0] s2_steer;
    reg  [WAYS-1:0] s2_equal;
    reg  [35:0] s2_service_tag;
    reg  [15:0] s2_service_steer;
    reg         s2_push;
    reg         s2_full;
    reg         s2_first;
    reg         s2_held;
    reg  [HOLD_BITS-1:0] s2_hold;
    reg         line_failed;
    reg         s1_from_queue;
    reg         s2_from_queue;

    // Flags of the set's entries in the compare cycle, with that cycle's events and command
    reg  [FLAGS*WAYS-1:0] s2_flags;
    reg  [WAYS-1:0] s2_grant;
    reg  [WAYS-1:0] s2_complete;
    reg  [WAYS-1:0] s2_beat;
    reg  [WAYS-1:0] s2_arrive;
    reg  [WAYS-1:0] s2_take;
    reg  [WAYS-1:0] s2_done;
    reg  [WAYS-1:0] s2_answered;
    reg  [WAYS-1:0] s2_alloc;
    reg  [WAYS-1:0] s2_follow;
    reg  [WAYS-1:0] s2_park;
    reg  [WAYS-1:0] s2_conflict;
    reg  [WAYS-1:0] s2_cancel;
    reg  [WAYS-1:0] s2_service;
    reg         s2_alloc_wait;
    reg  [1:0]  s2_alloc_kind;
    reg         s2_grant_met;
    reg         s2_beat_room;
    reg         s2_arrive_full;
    reg         s2_flush;

    wire s2_is_snoop = s2_valid && s2_op == OP_SNOOP;
    wire s2_is_service = s2_valid && s2_op == OP_SERVICE;
    wire s2_is_line = s2_valid && s2_op == OP_LINE;
    wire [8:0] s2_index = {s2_way, s2_set};

    // Write stage registers. Each way has its own copy of the set decode and of the
    // command's fields, so that no register drives more than one way's 64 entries.
    reg         s3_valid;
    reg  [5:0]  s3_set;
    reg  [64*WAYS-1:0] s3_set_hot;
    reg  [WAYS-1:0] s3_alloc;
    reg  [WAYS-1:0] s3_follow;
    reg  [WAYS-1:0] s3_park;
    reg  [WAYS-1:0] s3_conflict;
    reg  [WAYS-1:0] s3_cancel;
    reg  [WAYS-1:0] s3_service;
    reg  [WAYS-1:0] s3_wait;
    reg  [2*WAYS-1:0] s3_kind;
    reg  [WAYS-1:0] s3_met;
    reg         s3_parked;
    reg  [8:0]  s3_parked_txid;
    reg         s3_reissue;
    reg         s3_fallback;

    // Pick registers
    localparam GROUPS = ENTRIES / 16;

    wire service_pick_valid;
    wire [8:0] service_pick;
    wire [GROUPS-1:0] service_group;
    wire [15:0] service_member;
    wire data_pick_valid;
    wire [8:0] data_pick;
    wire [GROUPS-1:0] data_group;
    wire [15:0] data_member;
    wire s0_service;

    // Entry state
    wire [ENTRIES-1:0] entry_valid;
    wire [FLAGS*ENTRIES-1:0] entry_flags;
    wire [ENTRIES-1:0] entry_parked;
    wire [ENTRIES-1:0] entry_needs;
    wire [ENTRIES-1:0] entry_ready;
    wire [ENTRIES-1:0] entry_keep;
    wire [ENTRIES-1:0] entry_first;
    wire [2*ENTRIES-1:0] entry_kind;
    wire [7*ENTRIES-1:0] entry_slot;

    // Tag writes in flight. Same-set lookups are at least two cycles apart, so the tags of
    // the decisions two and three cycles before a decision can be missing from its macro
    // read: one is still in the write register and the other is written at the edge of
    // the read.
    reg         write_valid;
    reg  [5:0]  write_set;
    reg  [2:0]  write_way;
    reg  [35:0] write_tag;
    reg  [15:0] write_steer;
    reg         written_valid;
    reg  [5:0]  written_set;
    reg  [2:0]  written_way;
    reg  [35:0] written_tag;

    wire [64*WAYS-1:0] tag_data;
    wire [35:0] s2_tag = s2_addr[41:6];
    wire write_equal = write_tag == s1_tag;
    wire written_equal = written_tag == s1_tag;
    wire [WAYS-1:0] way_equal;

    // Per-way view of the looked-up set in the decision cycle
    wire [WAYS-1:0] way_valid;
    wire [WAYS-1:0] way_waiting;
    wire [WAYS-1:0] way_follower;
    wire [WAYS-1:0] way_park;
    wire [WAYS-1:0] way_conflict;
    wire [WAYS-1:0] way_cancel;
    wire [WAYS-1:0] way_parked;
    wire [WAYS-1:0] way_needs;
    wire [WAYS-1:0] way_retry;
    wire [WAYS-1:0] way_ready;
    wire [3*WAYS-1:0] way_op;
    wire [WAYS-1:0] way_hit;
    wire [WAYS-1:0] way_oldest;
    wire [WAYS-1:0] way_free;
    wire [WAYS-1:0] way_live;
    wire [WAYS-1:0] line_hit;
    wire [WAYS-1:0] line_youngest;
    wire [WAYS-1:0] way_service;

    wire s0_go;
    wire read_enable;
    wire [5:0] s0_set;

    // Events that the entries take in this cycle
    wire       order_event;
    wire [8:0] order_txid;
    wire       order_full;
    wire       done_parked;

    // The leaving line is decoded from link_tx's data stage into one flop per set and one
    // per way, so it reaches the entries at the same edge as done_txid. A parked answer
    // is decoded the same way from the cycle in which it is written, so its entry takes
    // it one cycle later.
    reg [63:0]     done_set;
    reg [WAYS-1:0] done_way;
    reg [63:0]     answer_set;
    reg [WAYS-1:0] answer_way;
    reg        answer_valid;
    reg  [8:0] answer_txid;

    // Parked snoop answers, sent when the decision stage holds no snoop
    wire park_ready;
    wire [1:0] park_opcode;
    wire [7:0] park_snpid;
    wire [8:0] park_txid;
    wire park_empty;
    wire rsp_first = s1_snoop ? rsp_credits > 6'd1 : rsp_credits != 6'd0;
    wire rsp_second = s1_snoop ? rsp_credits > 6'd2 : rsp_credits > 6'd1;
    wire park_send = park_ready && !s2_snoop && rsp_first;

    // An entry's flags after one cycle, computed as the entry computes them from its write
    // stage command and its events. The decision uses it to bring the flags gathered in the
    // compare cycle up to the start of its own cycle.
    function [9:0] after_cycle;
        input [FLAGS-1:0] flags;
        input alloc;
        input alloc_wait;
        input [1:0] alloc_kind;
        input follow;
        input park;
        input conflict;
        input cancel;
        input grant_met;
        input serviced;
        input grant;
        input complete;
        input host_beat;
        input beat_room_then;
        input arrive;
        input arrive_full_then;
        input take;
        input done;
        input answered;
        input flush_then;
        reg [2:0] phase;
        reg [1:0] kind;
        reg       grant_wait;
        reg [1:0] beats_wait;
        reg       lost;
        reg       data_in;
        reg       conflict_seen;
        reg       parked;
        reg       has_follower;
        reg       retry;
        reg [2:0] next_phase;
        reg [1:0] next_kind;
        reg       next_grant_wait;
        reg [1:0] next_beats_wait;
        reg       next_lost;
        reg       next_data_in;
        reg       next_conflict;
        reg       next_parked;
        reg       next_follower;
        reg       next_retry;
        reg       keep;
        reg       mismatch;
        begin
            {phase, kind, grant_wait, beats_wait, lost, data_in, conflict_seen, parked, has_follower, retry} = flags;
            keep = phase == REQ && kind == PART && data_in && !lost && beats_wait != 2'd0 && !conflict;
            mismatch = arrive && (alloc ? alloc_kind : kind) == FULL && !arrive_full_then;
            next_phase = phase;
            next_kind = kind;
            next_grant_wait = grant_wait;
            next_beats_wait = beats_wait;
            next_lost = lost;
            next_data_in = data_in;
            next_conflict = conflict_seen;
            next_parked = parked;
            next_follower = has_follower;
            next_retry = retry;

            if (alloc) begin
                next_phase = alloc_wait ? WAIT : REQ;
                next_kind = alloc_kind;
                next_grant_wait = !alloc_wait && alloc_kind != PUSH;
                next_beats_wait = (!alloc_wait && alloc_kind == PART) ? 2'd2 : 2'd0;
                next_lost = 1'b0;
                next_data_in = 1'b0;
                next_conflict = 1'b0;
                next_retry = 1'b0;
                next_parked = 1'b0;
                next_follower = 1'b0;
            end
            if (arrive) begin
                next_data_in = 1'b1;
            end
            if (mismatch) begin
                next_kind = PART;
            end
            if (mismatch && (alloc ? !alloc_wait : phase == REQ)) begin
                next_lost = 1'b1;
            end
            if (grant) begin
                next_grant_wait = 1'b0;
            end
            if (complete && phase == EVICTING) begin
                next_phase = ISSUE;
            end
            if (host_beat && beats_wait != 2'd0) begin
                next_beats_wait = beats_wait - 2'd1;
            end
            if (host_beat && phase == REQ && !(keep && (beat_room_then || beats_wait != 2'd2))) begin
                next_lost = 1'b1;
            end
            if (follow) begin
                next_follower = 1'b1;
            end
            if (serviced) begin
                if (phase == READY) begin
                    next_phase = parked ? FREE : ISSUE;
                    next_lost = 1'b1;
                    next_parked = 1'b0;
                end else if (lost) begin
                    next_phase = EVICTING;
                    next_lost = 1'b0;
                end else begin
                    next_retry = 1'b0;
                    next_phase = REQ;
                    next_grant_wait = kind != PUSH;
                    next_beats_wait = kind == PART ? 2'd2 : 2'd0;
                    next_lost = mismatch;
                end
            end
            if (park) begin
                next_parked = 1'b1;
            end
            if (conflict) begin
                next_phase = STALE;
                next_lost = grant_wait || grant_met;
                next_retry = 1'b1;
                if (conflict_seen) begin
                    next_kind = PUSH;
                end else begin
                    next_conflict = 1'b1;
                end
            end
            if (cancel) begin
                next_lost = grant_wait || grant_met;
            end
            if (take) begin
                next_phase = SEND;
            end

            if (next_phase == REQ && next_kind == PUSH && (next_data_in || flush_then)) begin
                next_phase = READY;
            end
            if (next_phase == REQ && next_kind != PUSH && !next_grant_wait && next_beats_wait == 2'd0) begin
                if (next_lost || (flush_then && !next_data_in)) begin
                    next_phase = ISSUE;
                    next_lost = 1'b1;
                end else if (next_data_in) begin
                    next_phase = READY;
                end
            end
            if (next_phase == STALE && !next_grant_wait && next_beats_wait == 2'd0) begin
                next_phase = ISSUE;
            end
            if (flush_then && (next_phase == WAIT || (next_phase == ISSUE && !next_lost))) begin
                next_phase = FREE;
            end
            if (done && !next_parked) begin
                next_phase = FREE;
            end
            if (answered && phase == SEND) begin
                next_phase = FREE;
            end
            after_cycle = {next_phase, next_kind, next_lost, next_data_in, next_parked, next_follower, next_retry};
        end
    endfunction

    genvar w;
    generate
        for (w = 0; w < WAYS; w = w + 1) begin : g_way
            localparam [2:0] WAY = w;
            wire [35:0] macro_tag = tag_data[64*w +: 36];
            wire cover_write = write_valid && write_set == s1_set && write_way == w;
            wire cover_written = written_valid && written_set == s1_set && written_way == w;

            // Compare stage: the macro misses the tags of the two lookups of this set before
            assign way_equal[w] = cover_write   ? write_equal
                                : cover_written ? written_equal
                                :                 macro_tag == s1_tag;

            // Compare stage: the set's entry flags through one 64:1 select
            reg [FLAGS-1:0] gathered;
            integer i;
            always @* begin
                gathered = {FLAGS{1'b0}};
                for (i = 0; i < 64; i = i + 1) begin
                    gathered = gathered | ({FLAGS{s1_set_hot[64*w + i]}} & entry_flags[FLAGS*(64*w + i) +: FLAGS]);
                end
            end

            wire [8:0] txid = {WAY, s1_set};

            always @(posedge clk) begin
                s2_flags[FLAGS*w +: FLAGS] <= gathered;
                s2_grant[w] <= rsp_valid && rsp_opcode == GNT && rsp_txid == txid;
                s2_complete[w] <= rsp_valid && rsp_opcode == CMP && rsp_txid == txid;
                s2_beat[w] <= beat_valid && beat_txid == txid;
                s2_arrive[w] <= order_event && order_txid == txid;
                s2_take[w] <= pick_take && pick_txid == txid;
                s2_done[w] <= done_valid && done_txid == txid;
                s2_answered[w] <= answer_valid && answer_txid == txid;
                s2_alloc[w] <= s3_alloc[w] && s3_set == s1_set;
                s2_follow[w] <= s3_follow[w] && s3_set == s1_set;
                s2_park[w] <= s3_park[w] && s3_set == s1_set;
                s2_conflict[w] <= s3_conflict[w] && s3_set == s1_set;
                s2_cancel[w] <= s3_cancel[w] && s3_set == s1_set;
                s2_service[w] <= s3_service[w] && s3_set == s1_set;
            end

            // Decision stage: the flags brought forward by the command and the events of the
            // compare cycle, then classed with this cycle's flush
            wire [2:0] phase;
            wire [1:0] kind;
            wire lost;
            wire data_in;

            assign {phase, kind, lost, data_in, way_parked[w], way_follower[w], way_retry[w]} =
                after_cycle(s2_flags[FLAGS*w +: FLAGS], s2_alloc[w], s2_alloc_wait, s2_alloc_kind,
                    s2_follow[w], s2_park[w], s2_conflict[w], s2_cancel[w], s2_grant_met, s2_service[w], s2_grant[w], s2_complete[w], s2_beat[w], s2_beat_room,
                    s2_arrive[w], s2_arrive_full, s2_take[w], s2_done[w], s2_answered[w], s2_flush);

            wire own = kind != PUSH;
            assign way_valid[w] = phase != FREE;
            assign way_waiting[w] = phase == WAIT;
            assign way_park[w] = own && (phase == SEND || (phase == READY && !flush));
            assign way_conflict[w] = own && (phase == REQ || (phase == READY && flush));
            assign way_cancel[w] = (phase == ISSUE || phase == STALE) && lost;
            // The service picker offers only lines whose data rule is met, and that rule
            // holds until the request leaves, so only the flush is checked again here.
            assign way_needs[w] = (phase == ISSUE && (lost || !flush)) || (phase == READY && flush && own);
            assign way_ready[w] = phase == READY && (!own || !flush);
            // A beat arriving now with an enable clear makes a whole line partial
            wire turns_partial = order_event && order_txid == {WAY, s2_set} && !order_full;
            assign way_op[3*w +: 3] = !way_service[w]                 ? 3'd0
                                    : phase == READY                  ? 3'd0
                                    : lost                            ? 3'd4
                                    : kind == FULL && !turns_partial  ? 3'd1
                                    : kind != PUSH                    ? 3'd2
                                    :                                   3'd3;

            // A line freed in this cycle, or whose parked answer is written in this cycle
            // or the one before, no longer counts as a match for a snoop. A new line still
            // matches a line answered in this cycle and waits behind it for one cycle, so
            // that its request leaves after the answer.
            wire leave_here = done_valid && !way_parked[w] && done_txid == {WAY, s2_set};
            wire answer_before = answer_valid && answer_txid == {WAY, s2_set};
            wire answer_here = (park_send && park_txid == {WAY, s2_set}) || answer_before;
            assign way_hit[w] = way_valid[w] && !leave_here && !answer_here && s2_equal[w];
            assign way_oldest[w] = way_hit[w] && !way_waiting[w];

            // Valid at the start of the decision cycle, leaving out the flush. A new or held
            // line is never in decide in the cycle after a flush cycle, so the line decisions
            // take this short form instead of the full phase.
            wire [2:0] gathered_phase = s2_flags[FLAGS*w + 11 +: 3];
            wire gathered_parked = s2_flags[FLAGS*w + 2];
            wire parked_after = s2_park[w]
                              || (!s2_alloc[w] && gathered_parked && !(s2_service[w] && gathered_phase == READY));
            wire stays_free = !s2_conflict[w] && !s2_take[w]
                            && (s2_service[w] ? (gathered_phase == READY && gathered_parked)
                                              : (!s2_alloc[w] && gathered_phase == FREE));
            assign way_live[w] = !(stays_free || (s2_done[w] && !parked_after)
                                   || (s2_answered[w] && gathered_phase == SEND));
            assign line_hit[w] = way_live[w] && !leave_here && !answer_before && s2_equal[w];
            assign line_youngest[w] = line_hit[w] && !way_follower[w];
            assign way_service[w] = s2_way == w;

            tag_ram u_tag_ram (
                .clk     (clk),
                .rd_en   (read_enable),
                .rd_set  (s0_set),
                .rd_data (tag_data[64*w +: 64]),
                .wr_en   (write_valid && write_way == w),
                .wr_set  (write_set),
                .wr_data ({12'd0, write_steer, write_tag})
            );
        end
    endgenerate

    always @(posedge clk) begin
        s2_alloc_wait <= s3_wait[0];
        s2_alloc_kind <= s3_kind[1:0];
        s2_grant_met <= s3_met[0];
        s2_beat_room <= beat_room;
        s2_arrive_full <= order_full;
        s2_flush <= flush;
    end

    // Decision stage
    assign way_free = ~way_live & (way_live + {{(WAYS-1){1'b0}}, 1'b1});

    wire set_full = &way_live;
    wire [2:0] free_way = way_index(way_free);
    wire [2:0] leader_way = way_index(line_youngest);
    wire [2:0] oldest_way = way_index(way_oldest);
    wire line_waits = |line_hit;

    wire data_ahead;
    wire ahead_full;
    wire signed [8:0] lines_ahead;

    // Hold table
    reg  [HOLDS-1:0] held_valid;
    reg  [HOLDS-1:0] held_wake;
    reg  [HOLDS-1:0] held_data;
    reg  [HOLDS-1:0] held_event;
    reg  [HOLDS-1:0] held_redirect;
    reg  [HOLDS-1:0] held_full;
    reg  [HOLDS-1:0] held_behind [0:HOLDS-1];
    reg  [5:0]       held_set [0:HOLDS-1];
    reg  [6:0]       held_slot [0:HOLDS-1];
    reg  [2:0]       held_way [0:HOLDS-1];
    wire [59:0]      held_line [0:HOLDS-1];

    wire [HOLDS-1:0] held_busy = held_valid | held_event | held_redirect;
    wire queue_event;
    wire [8:0] queue_txid;
    wire queue_first;
    wire [6:0] queue_slot;
    wire queue_full;
    wire mark_event = queue_event && queue_txid[8:6] == MARK_WAY;
    wire [HOLD_BITS-1:0] mark_hold = queue_txid[HOLD_BITS-1:0];

    reg [HOLDS-1:0] held_match;
    reg [HOLD_BITS-1:0] hold_free;
    reg hold_room;
    integer b;
    always @* begin
        hold_free = {HOLD_BITS{1'b0}};
        hold_room = 1'b0;
        for (b = HOLDS - 1; b >= 0; b = b - 1) begin
            held_match[b] = held_valid[b] && held_set[b] == s2_set;
            if (!held_busy[b]) begin
                hold_free = b[HOLD_BITS-1:0];
                hold_room = 1'b1;
            end
        end
    end

    // A later line of a held line's set is held behind it, which keeps lines to one address
    // in order. A held line is not committed in the cycle in which its beat is paired.
    wire s2_new_line = s2_is_line && !s2_held;
    wire s2_held_line = s2_is_line && s2_held;
    wire line_blocked = set_full || |held_match;
    wire hold_now = s2_new_line && line_blocked && hold_room && !flush;
    wire line_fail = s2_new_line && line_blocked && !hold_now;
    wire held_late = mark_event && mark_hold == s2_hold && !held_data[s2_hold];
    wire held_commit = s2_held_line && !set_full && !held_late;
    assign queue_pop = (s2_new_line && !line_blocked) || hold_now;

    assign line_commit = (s2_new_line && !line_blocked) || held_commit;
    wire line_request = line_commit && !line_waits;
    // The beat's enables decide when the beat is already in the buffer, else the coverage
    wire known_ahead = s2_held ? held_data[s2_hold] : data_ahead;
    wire known_full = s2_held ? held_full[s2_hold] : ahead_full;
    wire [1:0] line_kind = s2_push ? PUSH
                         : (known_ahead ? known_full : s2_full) ? FULL
                         : PART;

    wire snoop_park = s2_is_snoop && |(way_oldest & way_park);
    wire snoop_conflict = s2_is_snoop && |(way_oldest & way_conflict);
    wire snoop_cancel = s2_is_snoop && |(way_oldest & way_cancel);
    wire respond_now = s2_is_snoop && !snoop_park;

    reg [2:0] service_op;
    integer o;
    always @* begin
        service_op = 3'd0;
        for (o = 0; o < WAYS; o = o + 1) begin
            service_op = service_op | way_op[3*o +: 3];
        end
    end

    // A line action taken in a flush without a request credit goes on only if it sends no
    // request. Otherwise it is dropped here, and the picker offers its line again.
    wire service_live = s2_is_service && |(way_needs & way_service) && (s2_request || service_op == 3'd0);
    wire service_request = service_live && service_op != 3'd0;
    wire service_clear = service_live && service_op == 3'd0;
    wire service_retry = service_request && service_op != 3'd4 && |(way_retry & way_service);

    // Address of the serviced line, taken from the macro in the compare stage
    reg [35:0] service_tag;
    reg [15:0] service_steer;
    integer v;
    always @* begin
        service_tag = 36'd0;
        service_steer = 16'd0;
        for (v = 0; v < WAYS; v = v + 1) begin
            if (s1_way == v[2:0]) begin
                service_tag = tag_data[64*v +: 36];
                service_steer = tag_data[64*v + 36 +: 16];
            end
        end
    end

    // Commands for the write stage, at most one for each way
    wire [WAYS-1:0] alloc_hot = line_commit ? way_free : {WAYS{1'b0}};
    wire [WAYS-1:0] follow_hot = (line_commit && line_waits) ? line_youngest : {WAYS{1'b0}};
    wire [WAYS-1:0] park_hot = snoop_park ? way_oldest : {WAYS{1'b0}};
    wire [WAYS-1:0] conflict_hot = snoop_conflict ? way_oldest : {WAYS{1'b0}};
    wire [WAYS-1:0] cancel_hot = snoop_cancel ? way_oldest : {WAYS{1'b0}};
    wire [WAYS-1:0] service_hot = service_live ? way_service : {WAYS{1'b0}};

    // A GNT for the conflicting line in the decision cycle has already reached the entry
    // when the command lands, and the command must still treat it as stale
    wire grant_met = rsp_valid && rsp_opcode == GNT && rsp_txid == {oldest_way, s2_set};

    // Link requests and snoop answers

    assign req_valid = line_request || service_request;
    assign req_load = s2_is_line || s2_is_service;
    assign req_opcode = s2_is_line ? {1'b0, line_kind == PUSH ? 2'd3 : line_kind == PART ? 2'd2 : 2'd1}
                                   : service_op;
    assign req_addr = s2_is_line ? s2_addr : {s2_service_tag, set_unhash(s2_set, s2_service_tag)};
    assign req_txid = {s2_is_line ? free_way : s2_way, s2_set};
    assign req_steer = s2_is_line ? s2_steer : s2_service_steer;

    assign rsp_out_valid = respond_now || park_send;
    assign rsp_out_opcode = respond_now ? RSP_I : park_opcode;
    assign rsp_out_snpid = respond_now ? s2_snpid : park_snpid;
    assign snoop_answered = rsp_out_valid;

    // A leave wakes the held lines of its set only if no snoop is parked on the line. A park
    // decided in the previous cycle reaches its entry in this one, together with that leave.
    wire done_parked_entry;
    assign done_parked = done_parked_entry || (s3_parked && s3_parked_txid == done_txid);

    snoop_park u_snoop_park (
        .clk         (clk),
        .rst         (rst),
        .park        (snoop_park),
        .park_txid   ({oldest_way, s2_set}),
        .park_snpid  (s2_snpid),
        .done_valid  (done_valid),
        .done_txid   (done_txid),
        .drop        (service_clear),
        .drop_txid   (s2_index),
        .send        (park_send),
        .send_ready  (park_ready),
        .send_opcode (park_opcode),
        .send_snpid  (park_snpid),
        .send_txid   (park_txid),
        .empty       (park_empty)
    );

    // Host data of a line that gave up its ownership is dropped from the merge queue
    always @(posedge clk) begin
        if (rst) begin
            purge_valid <= 1'b0;
        end else begin
            purge_valid <= snoop_conflict || service_clear;
        end
        purge_txid <= snoop_conflict ? {oldest_way, s2_set} : s2_index;
    end

    // Tag write pipeline
    always @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
            written_valid <= 1'b0;
        end else begin
            write_valid <= line_commit;
            written_valid <= write_valid;
        end
        write_set <= s2_set;
        write_way <= free_way;
        write_tag <= s2_tag;
        write_steer <= s2_steer;
        written_set <= write_set;
        written_way <= write_way;
        written_tag <= write_tag;
    end

    // Arrival pairing
    wire [GROUPS-1:0] queue_event_copies;

    order_queue #(
        .COPIES (GROUPS)
    ) u_order_queue (
        .clk          (clk),
        .rst          (rst || flush),
        .scan_en      (scan_en),
        .lookup       (queue_pop),
        .lookup_txid  (hold_now ? {MARK_WAY, {(6-HOLD_BITS){1'b0}}, hold_free} : {free_way, s2_set}),
        .lookup_first (s2_first),
        .arrive_valid (arrival_valid),
        .arrive_slot  (arrival_slot),
        .arrive_full  (arrival_full),
        .data_ahead   (data_ahead),
        .ahead_full   (ahead_full),
        .lines_ahead  (lines_ahead),
        .event_valid  (queue_event),
        .event_copies (queue_event_copies),
        .event_txid   (queue_txid),
        .event_first  (queue_first),
        .event_slot   (queue_slot),
        .event_full   (queue_full)
    );

    // Descriptor number of each buffer slot. Beats pair with lines in line order, so
    // the number of each paired line follows from the first-line flags. The data
    // scheduler reads it back in its read stage, while the line still holds the slot.
    reg  [6:0]       paired_desc;
    wire [6:0]       event_desc = !queue_first ? paired_desc
                                : (paired_desc == 7'd95) ? 7'd0
                                : paired_desc + 7'd1;
    wire [7*128-1:0] slot_descs;

    always @(posedge clk) begin
        if (rst || flush) begin
            paired_desc <= 7'd95;
        end else if (queue_event) begin
            paired_desc <= event_desc;
        end
    end

    genvar t;
    generate
        for (t = 0; t < 128; t = t + 1) begin : g_slot_desc
            wire desc_clk;
            reg  [6:0] desc;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (queue_event && queue_slot == t),
                .test_enable (scan_en),
                .gated_clk   (desc_clk)
            );

            always @(posedge desc_clk) begin
                desc <= event_desc;
            end

            assign slot_descs[7*t +: 7] = desc;
        end
    endgenerate

    assign slot_desc = slot_descs[7*read_slot +: 7];

    // The beat paired with a mark goes to its held line, or to the entry that line has
    // taken since. A held line that took its entry after its beat had come gets its
    // arrival event later, in a cycle without a queue event.
    wire mark_capture = mark_event && !held_redirect[mark_hold];
    wire mark_redirect = mark_event && held_redirect[mark_hold];

    reg [HOLD_BITS-1:0] event_hold;
    integer a;
    always @* begin
        event_hold = {HOLD_BITS{1'b0}};
        for (a = HOLDS - 1; a >= 0; a = a - 1) begin
            if (held_event[a]) begin
                event_hold = a[HOLD_BITS-1:0];
            end
        end
    end

    wire [HOLD_BITS-1:0] out_hold = queue_event ? mark_hold : event_hold;
    assign order_event = queue_event ? !mark_capture : |held_event;
    assign order_txid = !queue_event || mark_redirect ? {held_way[out_hold], held_set[out_hold]} : queue_txid;
    assign order_full = queue_event ? queue_full : held_full[event_hold];

    // Retry choice
    wire s0_held;
    reg [HOLD_BITS-1:0] retry_hold;
    reg [HOLDS-1:0] held_ready;
    integer c;
    always @* begin
        retry_hold = {HOLD_BITS{1'b0}};
        held_ready = {HOLDS{1'b0}};
        for (c = HOLDS - 1; c >= 0; c = c - 1) begin
            held_ready[c] = held_valid[c] && held_wake[c] && held_behind[c] == {HOLDS{1'b0}};
            if (held_ready[c]) begin
                retry_hold = c[HOLD_BITS-1:0];
            end
        end
    end

    generate
        for (w = 0; w < HOLDS; w = w + 1) begin : g_hold
            wire allocate = hold_now && hold_free == w;
            wire take_line = s2_new_line && hold_room && hold_free == w;
            wire [5:0] watched_set = allocate ? s2_set : held_set[w];
            wire freed = (done_valid && !done_parked && done_txid[5:0] == watched_set)
                       || (answer_valid && answer_txid[5:0] == watched_set);
            wire commit = held_commit && s2_hold == w;
            wire late = s2_held_line && held_late && s2_hold == w;
            wire retried = s0_held && retry_hold == w;
            wire captured = mark_capture && mark_hold == w;
            wire redirected = mark_redirect && mark_hold == w;
            wire reported = !queue_event && held_event[w] && event_hold == w;

            always @(posedge clk) begin
                if (rst || flush) begin
                    held_valid[w] <= 1'b0;
                    held_wake[w] <= 1'b0;
                    held_data[w] <= 1'b0;
                    held_event[w] <= 1'b0;
                    held_redirect[w] <= 1'b0;
                end else begin
                    if (allocate) begin
                        held_valid[w] <= 1'b1;
                        held_data[w] <= 1'b0;
                    end
                    if (commit) begin
                        held_valid[w] <= 1'b0;
                        held_event[w] <= held_data[w];
                        held_redirect[w] <= !held_data[w];
                    end
                    if (captured) begin
                        held_data[w] <= 1'b1;
                    end
                    if (reported) begin
                        held_event[w] <= 1'b0;
                    end
                    if (redirected) begin
                        held_redirect[w] <= 1'b0;
                    end
                    held_wake[w] <= freed || late || (held_wake[w] && !retried && !allocate);
                end
                if (allocate) begin
                    held_set[w] <= s2_set;
                end
                // older held lines of the same set
                held_behind[w] <= (allocate ? held_match : held_behind[w])
                                & ~({{(HOLDS-1){1'b0}}, held_commit} << s2_hold);
                if (captured) begin
                    held_slot[w] <= queue_slot;
                    held_full[w] <= queue_full;
                end
                if (commit) begin
                    held_way[w] <= free_way;
                end
            end

            wire line_clk;
            reg [59:0] line;

            // The line register loads every new line that could be held here, since
            // the hold decision comes too late for a gate enable.
            clock_gate u_gate (
                .clk         (clk),
                .enable      (take_line),
                .test_enable (scan_en),
                .gated_clk   (line_clk)
            );

            always @(posedge line_clk) begin
                line <= {s2_steer, s2_full, s2_push, s2_addr};
            end

            assign held_line[w] = line;
        end
    endgenerate


    // Event decoders
    wire [63:0]     grant_set;
    wire [WAYS-1:0] grant_way;
    wire [63:0]     complete_set;
    wire [WAYS-1:0] complete_way;
    wire [63:0]     beat_set;
    wire [WAYS-1:0] beat_way;
    wire [63:0]     arrive_set;
    wire [WAYS-1:0] arrive_way;

    txid_decode #(
        .TRACKER_WAYS (WAYS)
    ) u_grant_decode (
        .valid   (rsp_valid && rsp_opcode == GNT),
        .txid    (rsp_txid),
        .set_hot (grant_set),
        .way_hot (grant_way)
    );

    txid_decode #(
        .TRACKER_WAYS (WAYS)
    ) u_complete_decode (
        .valid   (rsp_valid && rsp_opcode == CMP),
        .txid    (rsp_txid),
        .set_hot (complete_set),
        .way_hot (complete_way)
    );

    txid_decode #(
        .TRACKER_WAYS (WAYS)
    ) u_beat_decode (
        .valid   (beat_valid),
        .txid    (beat_txid),
        .set_hot (beat_set),
        .way_hot (beat_way)
    );

    // Arrival events are decoded once for the queue's event and once for a beat kept by
    // a held line. Each group of 16 entries takes one of the two by its own copy of the
    // queue's event flag, so that flag reaches the entries through one gate.
    wire queue_mark = queue_txid[8:6] == MARK_WAY;
    wire [6:0] kept_slot = held_slot[event_hold];
    wire kept_full = held_full[event_hold];
    wire [63:0]     kept_set;
    wire [WAYS-1:0] kept_way;

    txid_decode #(
        .TRACKER_WAYS (WAYS)
    ) u_arrive_decode (
        .valid   (!queue_mark || held_redirect[mark_hold]),
        .txid    (queue_mark ? {held_way[mark_hold], held_set[mark_hold]} : queue_txid),
        .set_hot (arrive_set),
        .way_hot (arrive_way)
    );

    txid_decode #(
        .TRACKER_WAYS (WAYS)
    ) u_kept_decode (
        .valid   (|held_event),
        .txid    ({held_way[event_hold], held_set[event_hold]}),
        .set_hot (kept_set),
        .way_hot (kept_way)
    );

    wire [63:0]     done_next_set;
    wire [WAYS-1:0] done_next_way;
    wire [63:0]     answer_next_set;
    wire [WAYS-1:0] answer_next_way;

    txid_decode #(
        .TRACKER_WAYS (WAYS)
    ) u_done_decode (
        .valid   (done_next_valid),
        .txid    (done_next_txid),
        .set_hot (done_next_set),
        .way_hot (done_next_way)
    );

    txid_decode #(
        .TRACKER_WAYS (WAYS)
    ) u_answer_decode (
        .valid   (park_send),
        .txid    (park_txid),
        .set_hot (answer_next_set),
        .way_hot (answer_next_way)
    );

    always @(posedge clk) begin
        if (rst) begin
            done_set <= 64'd0;
            done_way <= {WAYS{1'b0}};
            answer_set <= 64'd0;
            answer_way <= {WAYS{1'b0}};
            answer_valid <= 1'b0;
        end else begin
            done_set <= done_next_set;
            done_way <= done_next_way;
            answer_set <= answer_next_set;
            answer_way <= answer_next_way;
            answer_valid <= park_send;
        end
        answer_txid <= park_txid;
    end

    // Flush copies, one for each group of 16 entries. Each is loaded exactly as the
    // sequencer's own flush register, so the entries see the flush in the same cycle
    // without one register driving all 256 of them.
    wire [GROUPS-1:0] entry_flush;

    generate
        for (w = 0; w < GROUPS; w = w + 1) begin : g_flush
            (* keep *)
            reg copy;

            (* keep *)
            always @(posedge clk) begin
                copy <= flush_next;
            end

            assign entry_flush[w] = copy;
        end
    endgenerate

    // Write stage: the decision's command, applied by the entries in the next cycle
    integer c3;
    always @(posedge clk) begin
        if (rst) begin
            s3_valid <= 1'b0;
            s3_alloc <= {WAYS{1'b0}};
            s3_follow <= {WAYS{1'b0}};
            s3_park <= {WAYS{1'b0}};
            s3_conflict <= {WAYS{1'b0}};
            s3_cancel <= {WAYS{1'b0}};
            s3_service <= {WAYS{1'b0}};
            s3_parked <= 1'b0;
            s3_reissue <= 1'b0;
            s3_fallback <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
            s3_alloc <= alloc_hot;
            s3_follow <= follow_hot;
            s3_park <= park_hot;
            s3_conflict <= conflict_hot;
            s3_cancel <= cancel_hot;
            s3_service <= service_hot;
            s3_parked <= snoop_park;
            s3_reissue <= service_retry && service_op != 3'd3;
            s3_fallback <= service_retry && service_op == 3'd3;
        end
        s3_set <= s2_set;
        for (c3 = 0; c3 < 64 * WAYS; c3 = c3 + 1) begin
            s3_set_hot[c3] <= s2_set == c3[5:0];
        end
        s3_wait <= {WAYS{line_waits}};
        s3_kind <= {WAYS{line_kind}};
        s3_met <= {WAYS{grant_met}};
        s3_parked_txid <= {oldest_way, s2_set};
    end

    // Park, conflict and cancel commands, the leader of an allocated line and the leave
    // of a line that a park lands on, one copy for each group of 16 entries
    // A single register per way drove its 64 entries across the core through a buffer
    // tree of about 370 ps (run 8), so each group gets a copy loaded exactly as the
    // way's s3 register. The s3 registers stay for the compare-stage bypass. Only the
    // commands that missed are copied.
    wire [GROUPS-1:0] group_park;
    wire [GROUPS-1:0] group_conflict;
    wire [GROUPS-1:0] group_cancel;
    wire [3*GROUPS-1:0] group_leader;
    wire [GROUPS-1:0] group_leave_parked;

    // Only one line leaves per cycle, so one flag says whether this cycle's park lands
    // on it, and the leave's own entry need not look at its set's park command.
    wire leave_parked = snoop_park && done_next_valid && done_next_txid == {oldest_way, s2_set};

    generate
        for (w = 0; w < GROUPS; w = w + 1) begin : g_command
            (* keep *)
            reg park;
            (* keep *)
            reg conflict;
            (* keep *)
            reg cancel;
            (* keep *)
            reg [2:0] leader;
            (* keep *)
            reg leave;

            (* keep *)
            always @(posedge clk) begin
                if (rst) begin
                    park <= 1'b0;
                    conflict <= 1'b0;
                    cancel <= 1'b0;
                    leave <= 1'b0;
                end else begin
                    park <= park_hot[w / 4];
                    conflict <= conflict_hot[w / 4];
                    cancel <= cancel_hot[w / 4];
                    leave <= leave_parked;
                end
                leader <= leader_way;
            end

            assign group_park[w] = park;
            assign group_conflict[w] = conflict;
            assign group_cancel[w] = cancel;
            assign group_leader[3*w +: 3] = leader;
            assign group_leave_parked[w] = leave;
        end
    endgenerate

    // Entries
    generate
        for (w = 0; w < WAYS; w = w + 1) begin : g_ways
            genvar s;
            for (s = 0; s < 64; s = s + 1) begin : g_sets
                localparam integer POSITION = w * 64 + s;
                wire in_set = s3_set_hot[POSITION];
                wire [WAYS-1:0] set_freed;

                // Lines of the set freed in this cycle. A leave does not free a line
                // that has a parked snoop, or one that a park lands on in this cycle.
                genvar u;
                for (u = 0; u < WAYS; u = u + 1) begin : g_freed
                    localparam integer SIBLING = u * 64 + s;
                    assign set_freed[u] = (done_set[s] && done_way[u] && !entry_parked[SIBLING]
                                           && !group_leave_parked[POSITION / 16])
                                        || (answer_set[s] && answer_way[u]);
                end

                line_entry #(
                    .TRACKER_WAYS (WAYS)
                ) u_entry (
                    .clk            (clk),
                    .rst            (rst),
                    .scan_en        (scan_en),
                    .flush          (entry_flush[POSITION / 16]),
                    .alloc          (in_set && s3_alloc[w]),
                    .alloc_wait     (s3_wait[w]),
                    .alloc_kind     (s3_kind[2*w +: 2]),
                    .alloc_leader   (group_leader[3*(POSITION / 16) +: 3]),
                    .follow         (in_set && s3_follow[w]),
                    .park           (in_set && group_park[POSITION / 16]),
                    .conflict       (in_set && group_conflict[POSITION / 16]),
                    .cancel         (in_set && group_cancel[POSITION / 16]),
                    .grant_met      (s3_met[w]),
                    .serviced       (in_set && s3_service[w]),
                    .grant          (grant_set[s] && grant_way[w]),
                    .complete       (complete_set[s] && complete_way[w]),
                    .host_beat      (beat_set[s] && beat_way[w]),
                    .beat_room      (beat_room),
                    .arrive         (queue_event_copies[POSITION / 16] ? arrive_set[s] && arrive_way[w]
                                                                       : kept_set[s] && kept_way[w]),
                    .arrive_slot    (queue_event_copies[POSITION / 16] ? queue_slot : kept_slot),
                    .arrive_full    (queue_event_copies[POSITION / 16] ? queue_full : kept_full),
                    .take           (pick_take && data_group[POSITION / 16] && data_member[POSITION % 16]),
                    .done           (done_set[s] && done_way[w]),
                    .answered       (answer_set[s] && answer_way[w]),
                    .set_freed      (set_freed),
                    .valid          (entry_valid[POSITION]),
                    .phase          (entry_flags[FLAGS*POSITION + 11 +: 3]),
                    .kind           (entry_kind[2*POSITION +: 2]),
                    .grant_wait     (entry_flags[FLAGS*POSITION + 8]),
                    .beats_wait     (entry_flags[FLAGS*POSITION + 6 +: 2]),
                    .lost           (entry_flags[FLAGS*POSITION + 5]),
                    .data_in        (entry_flags[FLAGS*POSITION + 4]),
                    .conflict_seen  (entry_flags[FLAGS*POSITION + 3]),
                    .parked         (entry_parked[POSITION]),
                    .has_follower   (entry_flags[FLAGS*POSITION + 1]),
                    .retry          (entry_flags[FLAGS*POSITION]),
                    .needs_slot     (entry_needs[POSITION]),
                    .ready          (entry_ready[POSITION]),
                    .keep           (entry_keep[POSITION]),
                    .first_due      (entry_first[POSITION]),
                    .slot           (entry_slot[7*POSITION +: 7])
                );

                assign entry_flags[FLAGS*POSITION + 9 +: 2] = entry_kind[2*POSITION +: 2];
                assign entry_flags[FLAGS*POSITION + 2] = entry_parked[POSITION];
            end
        end
    endgenerate

    // Entry flags at the TXIDs of this cycle's host beat and leaving line
    wire [WAYS-1:0] beat_keeps;
    wire [WAYS-1:0] beat_firsts;
    wire [WAYS-1:0] done_parks;

    generate
        for (w = 0; w < WAYS; w = w + 1) begin : g_flags
            assign beat_keeps[w] = beat_way[w] && |(entry_keep[64*w +: 64] & beat_set);
            assign beat_firsts[w] = beat_way[w] && |(entry_first[64*w +: 64] & beat_set);
            assign done_parks[w] = done_way[w] && |(entry_parked[64*w +: 64] & done_set);
        end
    endgenerate

    assign done_parked_entry = |done_parks;
    assign beat_keep = |beat_keeps && (beat_room || !(|beat_firsts));

    // Pickers for address-needing requests and for lines ready to leave
    wire urgent_force;
    wire [GROUPS-1:0] urgent_group;
    wire [15:0] urgent_member;

    round_robin #(
        .WIDTH (ENTRIES),
        .INDEX (9),
        .REGISTERED_GROUP (1),
        .MASK_ACCEPTED (1)
    ) u_service_pick (
        .clk         (clk),
        .rst         (rst),
        .request     (entry_needs),
        .accept      (s0_service),
        .jump        (1'b0),
        .jump_group  ({GROUPS{1'b0}}),
        .jump_member (16'd0),
        .hold_position (1'b0),
        .pick_valid  (service_pick_valid),
        .pick_index  (service_pick),
        .pick_group  (service_group),
        .pick_member (service_member)
    );

    // Partial lines first. A ready partial line holds two merge queue entries, which are
    // lrx_dat credits. While the queue has no room for the first beat of another line,
    // ready partial lines are offered ahead of the others so that the credits turn over.
    // The take after a partial line is left to the round robin, which keeps every second
    // turn for full lines and pushes, and a partial pick does not move its position.
    wire [ENTRIES-1:0] entry_partial;
    wire [ENTRIES-1:0] data_request;
    wire [GROUPS-1:0]  group_partial_first;
    reg                last_partial;

    wire partial_turn = pick_take ? pick_kind != PART : !last_partial;
    wire partial_waiting = |(entry_ready & entry_partial) && partial_turn && !beat_room;

    always @(posedge clk) begin
        if (rst) begin
            last_partial <= 1'b0;
        end else if (pick_take) begin
            last_partial <= pick_kind == PART;
        end
    end

    generate
        for (w = 0; w < GROUPS; w = w + 1) begin : g_partial_first
            (* keep *)
            reg copy;

            (* keep *)
            always @(posedge clk) begin
                if (rst) begin
                    copy <= 1'b0;
                end else begin
                    copy <= partial_waiting;
                end
            end

            assign group_partial_first[w] = copy;
        end

        for (w = 0; w < ENTRIES; w = w + 1) begin : g_data_request
            assign entry_partial[w] = entry_kind[2*w +: 2] == PART;
            assign data_request[w] = entry_ready[w] && (!group_partial_first[w / 16] || entry_partial[w]);
        end
    endgenerate

    round_robin #(
        .WIDTH (ENTRIES),
        .INDEX (9),
        .REGISTERED_GROUP (0),
        .MASK_ACCEPTED (0)
    ) u_data_pick (
        .clk         (clk),
        .rst         (rst),
        .request     (data_request),
        .accept      (pick_take),
        .jump        (urgent_force),
        .jump_group  (urgent_group),
        .jump_member (urgent_member),
        .hold_position (group_partial_first[0]),
        .pick_valid  (data_pick_valid),
        .pick_index  (data_pick),
        .pick_group  (data_group),
        .pick_member (data_member)
    );

    // A line that finds its set full has a ready line of that set sent next. The ready line
    // was chosen in the decision cycle, so it is still ready until it is taken.

    reg urgent_valid;
    reg [8:0] urgent_txid;
    wire urgent_taken = pick_take && pick_txid == urgent_txid;
    wire [WAYS-1:0] ready_first = way_ready & ~(way_ready - {{(WAYS-1){1'b0}}, 1'b1});
    wire [8:0] ready_txid = {way_index(ready_first), s2_set};
    wire urgent_set = !urgent_valid && s2_is_line && set_full && |way_ready
                    && !(pick_take && pick_txid == ready_txid) && !flush;

    always @(posedge clk) begin
        if (rst || flush) begin
            urgent_valid <= 1'b0;
        end else if (urgent_set) begin
            urgent_valid <= 1'b1;
        end else if (urgent_taken) begin
            urgent_valid <= 1'b0;
        end
        if (urgent_set) begin
            urgent_txid <= ready_txid;
        end
    end

    assign urgent_force = urgent_valid && !urgent_taken && !flush;
    assign urgent_group = {{(GROUPS-1){1'b0}}, 1'b1} << urgent_txid[8:4];
    assign urgent_member = 16'd1 << urgent_txid[3:0];

    // Table of the picked line, read through the picker's one-hot group and member
    wire [9*GROUPS-1:0] group_record;

    generate
        for (w = 0; w < GROUPS; w = w + 1) begin : g_pick_group
            reg [8:0] record;
            integer i;
            always @* begin
                record = 9'd0;
                for (i = 0; i < 16; i = i + 1) begin
                    record = record | ({9{data_member[i]}} & {entry_kind[2*(16*w + i) +: 2],
                                                               entry_slot[7*(16*w + i) +: 7]});
                end
            end
            assign group_record[9*w +: 9] = {9{data_group[w]}} & record;
        end
    endgenerate

    reg [8:0] pick_record;
    integer r;
    always @* begin
        pick_record = 9'd0;
        for (r = 0; r < GROUPS; r = r + 1) begin
            pick_record = pick_record | group_record[9*r +: 9];
        end
    end

    assign pick_valid = data_pick_valid;
    assign pick_txid = data_pick;
    assign pick_slot = pick_record[6:0];
    assign pick_kind = pick_record[8:7];


    // Select stage: snoops first, then address-needing requests, then a held line, then
    // new lines. Link credits are held back for the operations already in the compare
    // and decision stages, and for a request in the ltx_req port register, whose credit
    // the counter takes one cycle late. New lines in those stages are read from the
    // front buffer ahead of the next one. An operation whose set is in compare waits,
    // and the next one in priority may go instead.
    //
    // The credit tests compare the counters with constants and take the number of
    // operations held from single flops, so no adder or opcode decode sits in front of
    // the choice. A parked answer is sent only when the first credit is free, so the
    // snoop then needs the second.
    wire rsp_room = (s2_snoop || park_ready) ? rsp_second : rsp_first;

    wire req_one = s1_request || s2_request || req_sent;
    wire req_two = (s1_request && s2_request) || (s1_request && req_sent) || (s2_request && req_sent);
    wire req_three = s1_request && s2_request && req_sent;
    wire req_room = req_credits != 6'd0
                  && (!req_one || req_credits > 6'd1)
                  && (!req_two || req_credits > 6'd2)
                  && (!req_three || req_credits > 6'd3);
    // The limit less the lines in compare and decide is kept in registers, so the
    // count is compared without an adder in front
    wire room_none = lines_ahead < $signed({2'd0, lookahead});
    wire room_one = lines_ahead < $signed({lookahead_less_one[7], lookahead_less_one});
    wire room_two = lines_ahead < $signed({lookahead_less_two[7], lookahead_less_two});
    wire lookahead_room = !s1_from_queue && !s2_from_queue ? room_none
                        : s1_from_queue && s2_from_queue   ? room_two
                        :                                    room_one;

    // New lines come from the front buffer only, so nothing in this cycle reads the
    // line queue. A line that stays at the head for a full set stays in the buffer's
    // first slot, since only decide pops it.
    wire [60:0] queue_record;
    wire [5:0] queue_set;
    wire line_present;
    wire queue_busy;

    front_buffer u_front_buffer (
        .clk           (clk),
        .rst           (rst || flush),
        .scan_en       (scan_en),
        .load          (front_load),
        .load_line     (head_line),
        .load_set      (head_set),
        .pop           (queue_pop),
        .pop_possible  (s2_new_line),
        .compare_valid (s1_valid),
        .compare_set   (s1_set),
        .compare_line  (s1_from_queue),
        .decide_line   (s2_from_queue),
        .room          (front_room),
        .empty         (front_empty),
        .line_valid    (line_present),
        .line          (queue_record),
        .line_set      (queue_set),
        .line_busy     (queue_busy)
    );

    wire [5:0] snoop_set = set_hash(snoop_addr);
    wire [5:0] retry_set = held_set[retry_hold];
    wire snoop_busy = s1_valid && s1_set == snoop_set;
    wire service_busy = s1_valid && s1_set == service_pick[5:0];
    // Each held set is compared with compare's set before the retry choice picks one
    reg [HOLDS-1:0] held_set_busy;
    integer n;
    always @* begin
        for (n = 0; n < HOLDS; n = n + 1) begin
            held_set_busy[n] = s1_valid && s1_set == held_set[n];
        end
    end
    wire retry_busy = held_set_busy[retry_hold];

    // Each candidate is first qualified without the ones ahead of it and without the
    // request credit, which all of them need outside a flush. The set and record selects
    // use these terms, which are right whenever their choice is taken, so only the
    // operation kind waits for the whole priority chain. A held line in compare is always
    // a line operation, so s1_held alone marks it.
    wire service_first = service_pick_valid && !service_busy;
    // In a flush a line action is taken without a request credit too, because giving up a
    // ready line sends no request and may answer a parked snoop, which must not wait for one.
    wire service_ready = service_first && (req_room || flush);
    wire held_first = |held_ready && !retry_busy && !s1_held && !s2_held_line;

    wire s0_snoop = snoop_valid && rsp_room && !snoop_busy;
    assign s0_service = !s0_snoop && service_ready;
    // A held line is tried again once a way of its set has been freed
    assign s0_held = !s0_snoop && !service_ready && !flush && req_room && held_first;
    wire s0_line = !s0_snoop && !service_ready && !held_first && !flush && line_present && !queue_busy
                 && req_room && lookahead_room;
    wire [60:0] line_record = held_first ? {1'b0, held_line[retry_hold]} : queue_record;

    assign s0_go = s0_snoop || s0_service || s0_held || s0_line;
    assign s0_set = s0_snoop      ? snoop_set
                  : service_first ? service_pick[5:0]
                  : held_first    ? retry_set
                  :                 queue_set;
    assign snoop_take = s0_snoop;

    // The macros read whenever an operation may be taken, ahead of the full choice
    assign read_enable = snoop_valid || service_pick_valid || |held_ready || !front_empty;

    integer h;
    always @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
            s1_snoop <= 1'b0;
            s1_request <= 1'b0;
            s1_held <= 1'b0;
        end else begin
            s1_valid <= s0_go;
            s1_snoop <= s0_snoop;
            s1_request <= (s0_service && req_room) || s0_held || s0_line;
            s1_held <= s0_held;
        end
        s1_op <= s0_snoop ? OP_SNOOP : s0_service ? OP_SERVICE : OP_LINE;
        s1_set <= s0_set;
        for (h = 0; h < 64 * WAYS; h = h + 1) begin
            s1_set_hot[h] <= s0_set == h[5:0];
        end
        s1_way <= service_pick[8:6];
        s1_snoop_addr <= snoop_addr;
        s1_line <= line_record;
        s1_snpid <= snoop_id;
        s1_hold <= retry_hold;
    end

    // A new line that finds its set full with the hold table full stays at the head of the
    // front buffer. The new line behind it in compare is cancelled at once, and the one that
    // select took in the same cycle is cancelled a cycle later, so that select does not
    // wait for the decision. All of them then look up again in order. Select counts the
    // new lines in compare and decide that will not be cancelled from two registers,
    // loaded with the cancel of the cycle before, so line_failed stays out of select.
    always @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
            s2_snoop <= 1'b0;
            s2_request <= 1'b0;
            line_failed <= 1'b0;
            s1_from_queue <= 1'b0;
            s2_from_queue <= 1'b0;
        end else begin
            s2_valid <= s1_valid && !(s1_is_line && (flush || (!s1_held && (line_fail || line_failed))));
            s2_snoop <= s1_snoop;
            s2_request <= s1_request && !(s1_is_line && (flush || (!s1_held && (line_fail || line_failed))));
            line_failed <= line_fail;
            s1_from_queue <= s0_line && !line_fail;
            s2_from_queue <= s1_from_queue && !flush && !line_fail;
        end
        s2_op <= s1_op;
        s2_set <= s1_set;
        s2_way <= s1_way;
        s2_addr <= s1_addr;
        s2_snpid <= s1_snpid;
        s2_push <= s1_push;
        s2_full <= s1_full;
        s2_steer <= s1_steer;
        s2_first <= s1_first;
        s2_held <= s1_held;
        s2_hold <= s1_hold;
        s2_equal <= way_equal;
        s2_service_tag <= service_tag;
        s2_service_steer <= service_steer;
    end

    // Counters read through the configuration registers
    reg [5*GROUPS-1:0] group_count;
    reg [5*GROUPS-1:0] group_next;
    reg [8:0] group_sum;
    integer g;
    integer e;
    always @* begin
        group_sum = 9'd0;
        for (g = 0; g < GROUPS; g = g + 1) begin
            group_next[5*g +: 5] = 5'd0;
            for (e = 0; e < 16; e = e + 1) begin
                group_next[5*g +: 5] = group_next[5*g +: 5] + {4'd0, entry_valid[16*g + e]};
            end
            group_sum = group_sum + {4'd0, group_count[5*g +: 5]};
        end
    end

    always @(posedge clk) begin
        group_count <= group_next;
        if (rst) begin
            stat_inflight <= 9'd0;
            stat_reissues <= 32'd0;
            stat_fallbacks <= 32'd0;
        end else begin
            stat_inflight <= group_sum;
            if (s3_reissue) begin
                stat_reissues <= stat_reissues + 32'd1;
            end
            if (s3_fallback) begin
                stat_fallbacks <= stat_fallbacks + 32'd1;
            end
        end
    end

    // Flush end, over two cycles
    // The entries are ORed per group of 16 and registered with the other terms, and
    // flush_done follows a cycle later, which keeps the 256-entry gather off one path across
    // the core. Once every term holds in a flush, nothing can allocate an entry or fill a
    // queue, so the terms stay true and the late view never reports an early end. A snoop
    // can still enter the pipeline, but it finds no entry and changes nothing.
    wire [GROUPS-1:0] group_empty;

    generate
        for (w = 0; w < GROUPS; w = w + 1) begin : g_group_empty
            assign group_empty[w] = !(|entry_valid[16*w +: 16]);
        end
    endgenerate

    reg [GROUPS-1:0] group_idle;
    reg              rest_idle;

    always @(posedge clk) begin
        if (rst) begin
            group_idle <= {GROUPS{1'b0}};
            rest_idle <= 1'b0;
            flush_done <= 1'b0;
        end else begin
            group_idle <= group_empty;
            rest_idle <= flush && park_empty && !s1_valid && !s2_valid && !s3_valid && !write_valid
                      && merge_empty && tx_idle && !head_valid && front_empty && !(|held_busy);
            flush_done <= flush && rest_idle && &group_idle;
        end
    end

endmodule
