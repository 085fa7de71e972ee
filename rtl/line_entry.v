// One tracker entry: the phase of its line and the messages it still expects.
// The lookup decides on flags gathered a cycle earlier, and its command reaches the entry
// one cycle after the decision. The entry applies that command first and then the events of
// its own cycle, so the result is the one it would have had if the command had landed at
// the end of the decision cycle. A conflict therefore makes a grant of either cycle stale.
module line_entry #(
    parameter TRACKER_WAYS = 4
) (
    input  wire       clk,
    input  wire       rst,
    input  wire       scan_en,
    input  wire       flush,

    input  wire       alloc,
    input  wire       alloc_wait,
    input  wire [1:0] alloc_kind,
    input  wire [2:0] alloc_leader,
    input  wire       follow,
    input  wire       park,
    input  wire       conflict,
    input  wire       cancel,
    input  wire       grant_met,
    input  wire       serviced,

    input  wire       grant,
    input  wire       complete,
    input  wire       host_beat,
    input  wire       beat_room,
    input  wire       arrive,
    input  wire [6:0] arrive_slot,
    input  wire       arrive_full,
    input  wire       take,
    input  wire       done,
    input  wire       answered,
    input  wire [TRACKER_WAYS-1:0] set_freed,

    output wire       valid,
    output reg  [2:0] phase,
    output reg        grant_wait,
    output reg  [1:0] beats_wait,
    output reg        lost,
    output reg        data_in,
    output reg        conflict_seen,
    output reg        has_follower,
    output reg        retry,
    output reg        parked,
    output wire       needs_slot,
    output wire       ready,
    output reg  [1:0] kind,
    output wire       keep,
    output wire       first_due,
    output reg  [6:0] slot
);

    localparam FREE     = 3'd0;
    localparam WAIT     = 3'd1;
    localparam ISSUE    = 3'd2;
    localparam REQ      = 3'd3;
    localparam READY    = 3'd4;
    localparam SEND     = 3'd5;
    localparam STALE    = 3'd6;
    localparam EVICTING = 3'd7;

    localparam FULL = 2'd0;
    localparam PART = 2'd1;
    localparam PUSH = 2'd2;

    localparam LEADER_BITS = $clog2(TRACKER_WAYS);

    reg [LEADER_BITS-1:0] leader;

    reg [2:0] next_phase;
    reg [1:0] next_kind;
    reg       next_grant_wait;
    reg [1:0] next_beats_wait;
    reg       next_lost;
    reg       next_data_in;
    reg       next_conflict;
    reg       next_retry;
    reg       next_parked;
    reg       next_follower;

    // An allocation lands together with the events of its cycle, which then see the new line
    wire [2:0] start_phase = alloc ? (alloc_wait ? WAIT : REQ) : phase;
    wire [1:0] start_kind = alloc ? alloc_kind : kind;

    // A line in WAIT is never allocated over, so one select through the leader's next
    // value serves both the waiting line and a new line whose leader leaves at once.
    wire [LEADER_BITS-1:0] next_leader = alloc ? alloc_leader[LEADER_BITS-1:0] : leader;
    wire leader_freed = set_freed[next_leader];
    wire own = kind != PUSH;
    wire mismatch = arrive && start_kind == FULL && !arrive_full;
    // The merge queue keeps a host beat of this line on the same terms as the tracker's
    // beat_keep, computed here so that the 256-entry select does not feed back.
    wire beat_kept = keep && (beat_room || beats_wait != 2'd2);

    // A line with a conflict on its way in is neither offered to the data scheduler nor
    // given host data, even if its last event has just made it ready.
    assign valid = phase != FREE;
    assign ready = phase == READY && (!own || !flush) && !conflict;
    assign keep = phase == REQ && kind == PART && data_in && !lost && beats_wait != 2'd0 && !conflict;
    assign first_due = beats_wait == 2'd2;

    // Requests that need the line address from the tag macro
    assign needs_slot = (phase == ISSUE && (lost || (!flush && (kind != PART || data_in))))
                      || (phase == READY && flush && own);

    always @* begin
        next_phase = phase;
        next_kind = kind;
        next_grant_wait = grant_wait;
        next_beats_wait = beats_wait;
        next_lost = lost;
        next_data_in = data_in;
        next_conflict = conflict_seen;
        next_retry = retry;
        next_parked = parked;
        next_follower = has_follower;

        // new line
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

        // write data in the buffer
        if (arrive) begin
            next_data_in = 1'b1;
        end
        if (mismatch) begin
            next_kind = PART;
        end
        if (mismatch && start_phase == REQ) begin
            next_lost = 1'b1;
        end

        // link responses
        if (grant) begin
            next_grant_wait = 1'b0;
        end
        if (complete && phase == EVICTING) begin
            next_phase = ISSUE;
        end
        if (host_beat && beats_wait != 2'd0) begin
            next_beats_wait = beats_wait - 2'd1;
        end
        if (host_beat && phase == REQ && !beat_kept) begin
            next_lost = 1'b1;
        end

        // older line to the same address gone
        if (phase == WAIT && leader_freed) begin
            next_phase = ISSUE;
        end
        if (alloc && alloc_wait && leader_freed) begin
            next_phase = ISSUE;
        end
        if (follow) begin
            next_follower = 1'b1;
        end

        // request sent from the lookup pipeline
        if (serviced && phase != READY) begin
            if (lost) begin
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

        // owned line given up in a flush
        if (serviced && phase == READY) begin
            next_phase = parked ? FREE : ISSUE;
            next_lost = 1'b1;
            next_parked = 1'b0;
        end

        // snoop resolved against this line
        if (park) begin
            next_parked = 1'b1;
        end
        if (conflict) begin
            // A grant still due, or taken since the decision, is stale, but the host may have
            // sent it after its snoop, so the line is given back by EVICT before it is reissued.
            next_phase = STALE;
            next_lost = grant_wait || grant_met;
            next_retry = 1'b1;
            if (conflict_seen) begin
                next_kind = PUSH;
            end else begin
                next_conflict = 1'b1;
            end
        end
        // A later snoop answered RSP_I gives the line up, so a give-back not yet sent is
        // dropped. A grant still due is stale to that snoop as well and is still given back.
        if (cancel) begin
            next_lost = grant_wait || grant_met;
        end

        if (take) begin
            next_phase = SEND;
        end

        // settle
        if (next_phase == REQ && next_kind == PUSH && (next_data_in || flush)) begin
            next_phase = READY;
        end
        if (next_phase == REQ && next_kind != PUSH && !next_grant_wait && next_beats_wait == 2'd0) begin
            if (next_lost || (flush && !next_data_in)) begin
                next_phase = ISSUE;
                next_lost = 1'b1;
            end else if (next_data_in) begin
                next_phase = READY;
            end
        end
        if (next_phase == STALE && !next_grant_wait && next_beats_wait == 2'd0) begin
            next_phase = ISSUE;
        end
        if (flush && (next_phase == WAIT || (next_phase == ISSUE && !next_lost))) begin
            next_phase = FREE;
        end
        // A line with a parked snoop is held until its answer is written, so that a
        // younger line to the same address cannot request ownership before it.
        if (done && !next_parked) begin
            next_phase = FREE;
        end
        if (answered && phase == SEND) begin
            next_phase = FREE;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            phase <= FREE;
        end else begin
            phase <= next_phase;
        end
        kind <= next_kind;
        grant_wait <= next_grant_wait;
        beats_wait <= next_beats_wait;
        lost <= next_lost;
        data_in <= next_data_in;
        conflict_seen <= next_conflict;
        retry <= next_retry;
        parked <= next_parked;
        has_follower <= next_follower;
    end

    // Slot and leader, written rarely. The slot and the data flag always
    // come with the line's arrival event, which can come in the cycle of the allocation.
    // The leader has two or three bits, too few to pay for a clock gate.
    wire arrive_clk;

    always @(posedge clk) begin
        leader <= next_leader;
    end

    clock_gate u_arrive_gate (
        .clk         (clk),
        .enable      (arrive),
        .test_enable (scan_en),
        .gated_clk   (arrive_clk)
    );

    always @(posedge arrive_clk) begin
        slot <= arrive_slot;
    end

endmodule
