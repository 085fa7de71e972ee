// Write-data intake. The port register takes a beat at every clk_dp edge, and a beat that
// was accepted is written into the data buffer at the next edge, at the slot held in
// reserve for it, while its arrival is reported to the core. Free slots are kept as a
// 128-bit map with a count beside it, one slot is taken per beat and up to two come back
// per cycle from the core. wdata_ready is raised only while a slot is sure to be reserved.
module wdata_intake (
    input  wire         clk,
    input  wire         rst,
    input  wire         halt,
    input  wire         wdata_valid,
    output reg          wdata_ready,
    input  wire [511:0] wdata_data,
    input  wire [63:0]  wdata_be,
    output wire         wr_en,
    output reg  [6:0]   wr_slot,
    output reg  [511:0] wr_data,
    output reg  [63:0]  wr_be,
    output reg          arrive_valid,
    output reg  [6:0]   arrive_slot,
    output reg          arrive_full,
    input  wire [1:0]   release_valid,
    input  wire [6:0]   release_slot0,
    input  wire [6:0]   release_slot1
);

    // Port register
    reg port_valid;
    reg port_accepted;

    always @(posedge clk) begin
        port_valid <= wdata_valid;
        wr_data <= wdata_data;
        wr_be <= wdata_be;
        if (rst) begin
            port_accepted <= 1'b0;
        end else begin
            port_accepted <= wdata_ready;
        end
    end

    assign wr_en = port_valid & port_accepted;

    // Slot returns from the core
    reg [1:0] returned;
    reg [6:0] returned_slot0;
    reg [6:0] returned_slot1;

    always @(posedge clk) begin
        returned <= release_valid;
        returned_slot0 <= release_slot0;
        returned_slot1 <= release_slot1;
    end

    // First free slot
    // The map is searched in 16 groups of 8 (the first group with a free slot, then the
    // first free slot inside it) rather than as one 128-bit priority chain.
    reg  [127:0] free_map;
    reg  [7:0]   free_count;
    reg          reserved;
    wire [15:0]  group_free;
    reg  [3:0]   first_group;
    reg  [2:0]   first_member;

    genvar group;
    generate
        for (group = 0; group < 16; group = group + 1) begin : gen_group
            assign group_free[group] = |free_map[8*group +: 8];
        end
    endgenerate

    wire [7:0] group_map = free_map[8*first_group +: 8];

    integer position;

    always @* begin
        first_group = 4'd0;
        for (position = 15; position >= 0; position = position - 1) begin
            if (group_free[position]) begin
                first_group = position[3:0];
            end
        end
    end

    always @* begin
        first_member = 3'd0;
        for (position = 7; position >= 0; position = position - 1) begin
            if (group_map[position]) begin
                first_member = position[2:0];
            end
        end
    end

    wire [6:0] first_free = {first_group, first_member};
    wire       any_free = (free_count != 8'd0);

    // Reservation
    // The reserved slot is replaced once its beat has been written, or when none is held.
    wire         advance = wr_en | ~reserved;
    wire         take = advance & any_free;
    wire [127:0] take_mask;
    wire [127:0] return_mask;

    genvar slot;
    generate
        for (slot = 0; slot < 128; slot = slot + 1) begin : gen_slot
            assign take_mask[slot] = take & (first_free == slot);
            assign return_mask[slot] = (returned[0] & (returned_slot0 == slot)) | (returned[1] & (returned_slot1 == slot));
        end
    endgenerate

    wire [7:0]   returns = {7'd0, returned[0]} + {7'd0, returned[1]};
    wire [7:0]   free_count_next = free_count - {7'd0, take} + returns;
    wire         reserved_next = advance ? any_free : 1'b1;

    always @(posedge clk) begin
        if (rst) begin
            free_map <= {128{1'b1}};
            free_count <= 8'd128;
            reserved <= 1'b0;
        end else begin
            free_map <= (free_map & ~take_mask) | return_mask;
            free_count <= free_count_next;
            reserved <= reserved_next;
        end
        if (advance) begin
            wr_slot <= first_free;
        end
    end

    // Ready
    // A beat may transfer at the edge after next only if a slot will be reserved for it
    // then. The beat that may transfer at this edge is assumed to come whenever ready is
    // high, so that the pin itself feeds nothing but the port register.
    wire slot_after_next = wdata_ready ? (free_count_next != 8'd0) : (reserved_next | (free_count_next != 8'd0));

    always @(posedge clk) begin
        if (rst) begin
            wdata_ready <= 1'b0;
        end else begin
            wdata_ready <= ~halt & slot_after_next;
        end
    end

    // Arrival report, at the edge that writes the buffer
    always @(posedge clk) begin
        arrive_slot <= wr_slot;
        arrive_full <= &wr_be;
        if (rst) begin
            arrive_valid <= 1'b0;
        end else begin
            arrive_valid <= wr_en;
        end
    end

endmodule
