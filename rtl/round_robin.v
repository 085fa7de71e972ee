// Round-robin pick over a request vector in two levels of 16. Every group finds its
// own first request (above the last pick in the group that holds it), and a group
// stage chooses the group that holds the first request after the last accepted pick.
// With REGISTERED_GROUP the group choice is registered and the member is taken from
// that group in the next cycle, which shortens the path at the cost of a cycle of
// latency. With MASK_ACCEPTED an accepted pick is masked at once, because its request
// falls only at the end of the cycle that accepts it. The search then runs twice, once
// as if the pick were accepted, and the late accept only selects one result. Without
// MASK_ACCEPTED the accept only moves the round-robin position, so the search sees
// registers and the request vector alone, and the user must never accept in two
// consecutive cycles: the pick register then holds a stale pick for the one cycle
// after an accept. A jump loads the pick register with the given request instead,
// and its acceptance leaves the round-robin position where it was. So does that of a
// pick loaded while hold_position is set.
module round_robin #(
    parameter WIDTH = 256,
    parameter INDEX = 9,
    parameter GROUPS = WIDTH / 16,
    parameter REGISTERED_GROUP = 1,
    parameter MASK_ACCEPTED = 1
) (
    input  wire              clk,
    input  wire              rst,
    input  wire [WIDTH-1:0]  request,
    input  wire              accept,
    input  wire              jump,
    input  wire [GROUPS-1:0] jump_group,
    input  wire [15:0]       jump_member,
    input  wire              hold_position,
    output reg               pick_valid,
    output wire [INDEX-1:0]  pick_index,
    output reg  [GROUPS-1:0] pick_group,
    output reg  [15:0]       pick_member
);

    localparam GROUP_BITS = INDEX - 4;

    // Last accepted pick, one-hot, taken from the pick register in the cycle it is accepted
    reg  [GROUPS-1:0] last_group_hot;
    reg  [15:0]       last_member_hot;
    reg               forced;
    wire              advance = accept && !forced;

    // Lowest set bit, through a prefix OR of the bits below
    function [15:0] lowest16;
        input [15:0] bits;
        reg [15:0] below;
        integer step;
        begin
            below = bits << 1;
            for (step = 1; step < 16; step = step * 2) begin
                below = below | (below << step);
            end
            lowest16 = bits & ~below;
        end
    endfunction

    function [GROUPS-1:0] lowest_group;
        input [GROUPS-1:0] bits;
        reg [GROUPS-1:0] below;
        integer step;
        begin
            below = bits << 1;
            for (step = 1; step < GROUPS; step = step * 2) begin
                below = below | (below << step);
            end
            lowest_group = bits & ~below;
        end
    endfunction

    function [3:0] encode16;
        input [15:0] hot;
        integer j;
        begin
            encode16 = 4'd0;
            for (j = 0; j < 16; j = j + 1) begin
                if (hot[j]) begin
                    encode16 = encode16 | j[3:0];
                end
            end
        end
    endfunction

    function [GROUP_BITS-1:0] encode_group;
        input [GROUPS-1:0] hot;
        integer j;
        begin
            encode_group = {GROUP_BITS{1'b0}};
            for (j = 0; j < GROUPS; j = j + 1) begin
                if (hot[j]) begin
                    encode_group = encode_group | j[GROUP_BITS-1:0];
                end
            end
        end
    endfunction

    // The search runs once for a cycle without an accept and, with MASK_ACCEPTED, once
    // more as if the pick register were accepted now. The accept arrives late, so it
    // only chooses between the two results at the registers.
    localparam OUTCOMES = MASK_ACCEPTED != 0 ? 2 : 1;

    reg  [GROUPS-1:0] group;
    wire [GROUPS*OUTCOMES-1:0] outcome_group_next;
    wire [GROUPS*OUTCOMES-1:0] outcome_group_used;
    wire [16*OUTCOMES-1:0]     outcome_member_next;
    wire [OUTCOMES-1:0]        outcome_pick_any;

    genvar o;
    genvar g;
    generate
        for (o = 0; o < OUTCOMES; o = o + 1) begin : g_outcome
            wire              taken_now = o == 1;
            wire              moved_now = taken_now && !forced;
            wire [GROUPS-1:0] group_last = moved_now ? pick_group : last_group_hot;
            wire [15:0]       member_last = moved_now ? pick_member : last_member_hot;

            // Members above the last pick, as a mask
            reg [15:0] member_above;
            integer step;
            always @* begin
                member_above = member_last << 1;
                for (step = 1; step < 16; step = step * 2) begin
                    member_above = member_above | (member_above << step);
                end
            end

            // Per-group first requests, the accepted pick masked
            wire [GROUPS-1:0] group_any;
            wire [GROUPS-1:0] group_more;
            wire [16*GROUPS-1:0] group_open;
            wire [16*GROUPS-1:0] group_first;

            for (g = 0; g < GROUPS; g = g + 1) begin : g_group
                wire [15:0] open = request[16*g +: 16] & ~({16{taken_now && pick_group[g]}} & pick_member);
                wire [15:0] upper = open & member_above;

                assign group_open[16*g +: 16] = open;
                assign group_any[g] = |open;
                assign group_more[g] = group_last[g] && |upper;
                if (REGISTERED_GROUP == 0) begin : g_first
                    assign group_first[16*g +: 16] = group_more[g] ? lowest16(upper) : lowest16(open);
                end
            end

            // Group stage
            reg [GROUPS-1:0] group_above;
            integer span;
            always @* begin
                group_above = group_last << 1;
                for (span = 1; span < GROUPS; span = span * 2) begin
                    group_above = group_above | (group_above << span);
                end
            end

            // The group holding more requests above the last pick is the last group itself,
            // below every upper group, so one search over both finds the next group before
            // the wrap.
            wire [GROUPS-1:0] upper_groups = (group_any & group_above) | group_more;
            wire [GROUPS-1:0] group_next = (|upper_groups) ? lowest_group(upper_groups)
                                         :                   lowest_group(group_any);

            reg  [15:0] member_next;
            integer k;

            // Member stage. A registered group is read out first and searched once, and
            // a direct choice selects among the first requests that every group has found.
            if (REGISTERED_GROUP != 0) begin : g_registered
                reg [15:0] members;
                always @* begin
                    members = 16'd0;
                    for (k = 0; k < GROUPS; k = k + 1) begin
                        members = members | ({16{group[k]}} & group_open[16*k +: 16]);
                    end
                    if (|(group & group_last) && |(members & member_above)) begin
                        member_next = lowest16(members & member_above);
                    end else begin
                        member_next = lowest16(members);
                    end
                end
                assign outcome_group_used[GROUPS*o +: GROUPS] = group;

                // The first member is found exactly when the group has any
                assign outcome_pick_any[o] = |members;
            end else begin : g_direct
                always @* begin
                    member_next = 16'd0;
                    for (k = 0; k < GROUPS; k = k + 1) begin
                        member_next = member_next | ({16{group_next[k]}} & group_first[16*k +: 16]);
                    end
                end
                assign outcome_group_used[GROUPS*o +: GROUPS] = group_next;
                assign outcome_pick_any[o] = |group_any;
            end

            assign outcome_group_next[GROUPS*o +: GROUPS] = group_next;
            assign outcome_member_next[16*o +: 16] = member_next;
        end
    endgenerate

    wire              chosen = MASK_ACCEPTED != 0 && accept;
    wire [GROUPS-1:0] group_next = chosen ? outcome_group_next[GROUPS*(OUTCOMES-1) +: GROUPS]
                                 :          outcome_group_next[GROUPS-1:0];
    wire [GROUPS-1:0] group_used = chosen ? outcome_group_used[GROUPS*(OUTCOMES-1) +: GROUPS]
                                 :          outcome_group_used[GROUPS-1:0];
    wire [15:0]       member_next = chosen ? outcome_member_next[16*(OUTCOMES-1) +: 16]
                                  :          outcome_member_next[15:0];
    wire              pick_any = chosen ? outcome_pick_any[OUTCOMES-1] : outcome_pick_any[0];

    assign pick_index = {encode_group(pick_group), encode16(pick_member)};

    always @(posedge clk) begin
        if (rst) begin
            group <= {GROUPS{1'b0}};
            pick_valid <= 1'b0;
            forced <= 1'b0;
            last_group_hot <= {GROUPS{1'b0}};
            last_member_hot <= 16'd0;
        end else begin
            group <= group_next;
            pick_valid <= jump || pick_any;
            forced <= jump || hold_position;
            if (advance) begin
                last_group_hot <= pick_group;
                last_member_hot <= pick_member;
            end
        end
        pick_group <= jump ? jump_group : group_used;
        pick_member <= jump ? jump_member : member_next;
    end

endmodule
