// Tracker entry against a changed copy, compared as the tracker reads them
module entry_compare (
    input wire       clk,
    input wire       rst,
    input wire       scan_en,
    input wire       flush,
    input wire       alloc,
    input wire       alloc_wait,
    input wire [1:0] alloc_kind,
    input wire [2:0] alloc_leader,
    input wire       follow,
    input wire       park,
    input wire       conflict,
    input wire       cancel,
    input wire       grant_met,
    input wire       serviced,
    input wire       grant,
    input wire       complete,
    input wire       host_beat,
    input wire       beat_room,
    input wire       arrive,
    input wire [6:0] arrive_slot,
    input wire       arrive_full,
    input wire       take,
    input wire       done,
    input wire       answered,
    input wire [3:0] set_freed
);

    // Encodings and after_cycle, taken from line_tracker.v at run time
    `include "after_cycle.vh"

    wire       valid_built;
    wire [2:0] phase_built;
    wire       grant_wait_built;
    wire [1:0] beats_wait_built;
    wire       lost_built;
    wire       data_in_built;
    wire       conflict_seen_built;
    wire       has_follower_built;
    wire       retry_built;
    wire       parked_built;
    wire       needs_slot_built;
    wire       ready_built;
    wire [1:0] kind_built;
    wire       keep_built;
    wire       first_due_built;
    wire [6:0] slot_built;

    wire       valid_changed;
    wire [2:0] phase_changed;
    wire       grant_wait_changed;
    wire [1:0] beats_wait_changed;
    wire       lost_changed;
    wire       data_in_changed;
    wire       conflict_seen_changed;
    wire       has_follower_changed;
    wire       retry_changed;
    wire       parked_changed;
    wire       needs_slot_changed;
    wire       ready_changed;
    wire [1:0] kind_changed;
    wire       keep_changed;
    wire       first_due_changed;
    wire [6:0] slot_changed;

    line_entry #(
        .TRACKER_WAYS (4)
    ) u_built (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .flush         (flush),
        .alloc         (alloc),
        .alloc_wait    (alloc_wait),
        .alloc_kind    (alloc_kind),
        .alloc_leader  (alloc_leader),
        .follow        (follow),
        .park          (park),
        .conflict      (conflict),
        .cancel        (cancel),
        .grant_met     (grant_met),
        .serviced      (serviced),
        .grant         (grant),
        .complete      (complete),
        .host_beat     (host_beat),
        .beat_room     (beat_room),
        .arrive        (arrive),
        .arrive_slot   (arrive_slot),
        .arrive_full   (arrive_full),
        .take          (take),
        .done          (done),
        .answered      (answered),
        .set_freed     (set_freed),
        .valid         (valid_built),
        .phase         (phase_built),
        .grant_wait    (grant_wait_built),
        .beats_wait    (beats_wait_built),
        .lost          (lost_built),
        .data_in       (data_in_built),
        .conflict_seen (conflict_seen_built),
        .has_follower  (has_follower_built),
        .retry         (retry_built),
        .parked        (parked_built),
        .needs_slot    (needs_slot_built),
        .ready         (ready_built),
        .kind          (kind_built),
        .keep          (keep_built),
        .first_due     (first_due_built),
        .slot          (slot_built)
    );

    line_entry_changed #(
        .TRACKER_WAYS (4)
    ) u_changed (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .flush         (flush),
        .alloc         (alloc),
        .alloc_wait    (alloc_wait),
        .alloc_kind    (alloc_kind),
        .alloc_leader  (alloc_leader),
        .follow        (follow),
        .park          (park),
        .conflict      (conflict),
        .cancel        (cancel),
        .grant_met     (grant_met),
        .serviced      (serviced),
        .grant         (grant),
        .complete      (complete),
        .host_beat     (host_beat),
        .beat_room     (beat_room),
        .arrive        (arrive),
        .arrive_slot   (arrive_slot),
        .arrive_full   (arrive_full),
        .take          (take),
        .done          (done),
        .answered      (answered),
        .set_freed     (set_freed),
        .valid         (valid_changed),
        .phase         (phase_changed),
        .grant_wait    (grant_wait_changed),
        .beats_wait    (beats_wait_changed),
        .lost          (lost_changed),
        .data_in       (data_in_changed),
        .conflict_seen (conflict_seen_changed),
        .has_follower  (has_follower_changed),
        .retry         (retry_changed),
        .parked        (parked_changed),
        .needs_slot    (needs_slot_changed),
        .ready         (ready_changed),
        .kind          (kind_changed),
        .keep          (keep_changed),
        .first_due     (first_due_changed),
        .slot          (slot_changed)
    );

    // Commands are decided on the entry as it stood in the cycle before they land. Two
    // lookups of one set are two cycles apart (same-set spacing), so a command never lands
    // right after another, and a reset clears the lookup pipeline with the entries.
    wire      command = alloc || follow || park || conflict || cancel || serviced;
    reg       started;
    reg       reset_before;
    reg       command_before;
    reg [2:0] phase_before;
    reg [1:0] kind_before;
    reg       lost_before;
    reg       flush_before;
    reg       needs_slot_before;

    always @(posedge clk) begin
        started <= 1'b1;
        reset_before <= rst;
        command_before <= command;
        phase_before <= phase_built;
        kind_before <= kind_built;
        lost_before <= lost_built;
        flush_before <= flush;
        needs_slot_before <= needs_slot_built;
    end

    wire own_before = kind_before != PUSH;
    wire snoop_conflict_before = own_before
                               && (phase_before == REQ || (phase_before == READY && flush_before));

    // What the tracker and the host send an entry, at most one command at a time
    always @* begin
        assume ($onehot0({alloc, follow, park, conflict, cancel, serviced}));
        if (command)
            assume (started && !reset_before && !command_before);
        // alloc_hot is the lowest way that way_live leaves free
        if (alloc)
            assume (phase_before == FREE);
        if (serviced)
            assume (needs_slot_before);
        if (conflict)
            assume (snoop_conflict_before);
        // cancel_hot needs way_cancel, a line in ISSUE or STALE with its give-back due
        if (cancel)
            assume ((phase_before == ISSUE || phase_before == STALE) && lost_before);
        if (host_beat)
            assume (phase_built == REQ || phase_built == STALE);
        if (done || answered)
            assume (phase_built == SEND);
    end

    // What the tracker reads, directly or through after_cycle
    wire [FLAGS-1:0] flags_built = {phase_built, kind_built, grant_wait_built, beats_wait_built, lost_built, data_in_built,
                                conflict_seen_built, parked_built, has_follower_built, retry_built};
    wire [FLAGS-1:0] flags_changed = {phase_changed, kind_changed, grant_wait_changed, beats_wait_changed, lost_changed, data_in_changed,
                                conflict_seen_changed, parked_changed, has_follower_changed, retry_changed};

    wire [9:0] after_built = after_cycle(flags_built, alloc, alloc_wait, alloc_kind, follow, park, conflict, cancel,
                                     grant_met, serviced, grant, complete, host_beat, beat_room,
                                     arrive, arrive_full, take, done, answered, flush);
    wire [9:0] after_changed = after_cycle(flags_changed, alloc, alloc_wait, alloc_kind, follow, park, conflict, cancel,
                                     grant_met, serviced, grant, complete, host_beat, beat_room,
                                     arrive, arrive_full, take, done, answered, flush);

    always @* begin
        assert (valid_built == valid_changed);
        assert (phase_built == phase_changed);
        assert (kind_built == kind_changed);
        assert (lost_built == lost_changed);
        assert (data_in_built == data_in_changed);
        assert (conflict_seen_built == conflict_seen_changed);
        assert (has_follower_built == has_follower_changed);
        assert (retry_built == retry_changed);
        assert (parked_built == parked_changed);
        assert (needs_slot_built == needs_slot_changed);
        assert (ready_built == ready_changed);
        assert (keep_built == keep_changed);
        assert (slot_built == slot_changed);
        assert (!host_beat || first_due_built == first_due_changed);
        same_after: assert (after_built == after_changed);
    end

    // Decide's view of this entry, brought forward from the compare cycle as
    // line_tracker.v does it (after_cycle and the short form of way_live)
    localparam w = 0;
    reg [FLAGS-1:0] s2_flags;
    reg [0:0]       s2_alloc;
    reg [0:0]       s2_park;
    reg [0:0]       s2_conflict;
    reg [0:0]       s2_service;
    reg [0:0]       s2_take;
    reg [0:0]       s2_done;
    reg [0:0]       s2_answered;
    reg [9:0]       after_before;
    wire [0:0]      way_live;

    always @(posedge clk) begin
        s2_flags <= flags_built;
        s2_alloc <= alloc;
        s2_park <= park;
        s2_conflict <= conflict;
        s2_service <= serviced;
        s2_take <= take;
        s2_done <= done;
        s2_answered <= answered;
        after_before <= after_built;
    end

    `include "way_live.vh"

    // The rules on alloc and cancel above are what decide checks in that view, so they
    // hold for the entry only if the view agrees with it. A line in WAIT whose leader is
    // freed goes to ISSUE, which only the entry follows.
    wire [2:0] phase_after = after_before[9:7];

    always @* begin
        if (started && !reset_before) begin
            decide_phase: assert (phase_built == phase_after || (phase_after == WAIT && phase_built == ISSUE));
            decide_flags: assert ({kind_built, lost_built, data_in_built, parked_built, has_follower_built, retry_built}
                                  == after_before[6:0]);
            decide_live: assert (way_live[0] || phase_built == FREE);
        end
    end

    // The copies must really differ, on a line that goes on to request, or the proof
    // shows nothing
    always @* begin
        cover (serviced && phase_built == READY && !parked_built);
        cover (phase_built == ISSUE && grant_wait_built != grant_wait_changed);
    end

endmodule
