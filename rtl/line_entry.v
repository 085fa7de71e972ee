// One tracker entry: the phase of its line and the messages it still expects.
// Every event that can reach the entry in one cycle is applied in a fixed order
// (data and link events, then the lookup decision, then the data scheduler), so a
// grant that meets a snoop decision in the same cycle is taken as stale.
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
    input  wire [5:0] alloc_desc,
    input  wire [2:0] alloc_leader,
    input  wire       follow,
    input  wire       snooped,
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
    output wire       waiting,
    output reg        has_follower,
    output wire       park_class,
    output wire       conflict_class,
    output reg        retry,
    output reg        parked,
    output wire       needs_slot,
    output wire [2:0] service_op,
    output wire       ready,
    output reg  [1:0] kind,
    output wire       keep,
    output wire       first_due,
    output reg  [6:0] slot,
    output reg  [5:0] desc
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

    reg [2:0] phase;
    reg       grant_wait;
    reg [1:0] beats_wait;
    reg       lost;
    reg       data_in;
    reg       conflict_seen;
    reg [2:0] leader;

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

    wire [7:0] freed_ways = {{(8-TRACKER_WAYS){1'b0}}, set_freed};
    wire older_freed = freed_ways[leader];
    wire own = kind != PUSH;
    wire mismatch = arrive && kind == FULL && !arrive_full;
    // The merge queue keeps a host beat of this line on the same terms as the tracker's
    // beat_keep, computed here so that the 256-entry select does not feed back.
    wire beat_kept = keep && (beat_room || beats_wait != 2'd2);

    // Classes read by the lookup pipeline
    assign valid = phase != FREE;
    assign waiting = phase == WAIT;
    assign park_class = own && (phase == SEND || (phase == READY && !flush));
    assign conflict_class = own && (phase == REQ || (phase == READY && flush));
    assign ready = phase == READY && (!own || !flush);
    assign keep = phase == REQ && kind == PART && data_in && !lost && beats_wait != 2'd0;
    assign first_due = beats_wait == 2'd2;

    // Requests that need the line address from the tag macro
    assign needs_slot = (phase == ISSUE && (lost || (!flush && (kind != PART || data_in))))
                      || (phase == READY && flush && own);
    assign service_op = phase == READY ? 3'd0
                      : lost           ? 3'd4
                      : kind == FULL   ? 3'd1
                      : kind == PART   ? 3'd2
                      :                  3'd3;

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
        if (mismatch && phase == REQ) begin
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
        if (phase == WAIT && older_freed) begin
            next_phase = ISSUE;
        end
        if (follow) begin
            next_follower = 1'b1;
        end

        // request sent from the lookup pipeline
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

        // snoop resolved against this line
        if (snooped) begin
            if (park_class) begin
                next_parked = 1'b1;
            end else if (conflict_class) begin
                // A grant still due (or arriving now) is stale, but the host may have sent it
                // after its snoop, so the line is given back by EVICT before it is reissued.
                // A later snoop answer does not cancel that EVICT.
                next_phase = STALE;
                next_lost = grant_wait;
                next_retry = 1'b1;
                if (conflict_seen) begin
                    next_kind = PUSH;
                end else begin
                    next_conflict = 1'b1;
                end
            end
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

    // Slot, descriptor and leader, written rarely. The slot and the data flag always
    // come with the line's arrival event, which is a cycle after the allocation when
    // the data was ahead.
    wire alloc_clk;
    wire arrive_clk;

    clock_gate u_alloc_gate (
        .clk         (clk),
        .enable      (alloc),
        .test_enable (scan_en),
        .gated_clk   (alloc_clk)
    );

    clock_gate u_arrive_gate (
        .clk         (clk),
        .enable      (arrive),
        .test_enable (scan_en),
        .gated_clk   (arrive_clk)
    );

    always @(posedge alloc_clk) begin
        desc <= alloc_desc;
        leader <= alloc_leader;
    end

    always @(posedge arrive_clk) begin
        slot <= arrive_slot;
    end

endmodule
