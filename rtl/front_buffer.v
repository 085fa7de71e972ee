// Front buffer: the first four line records of the lookup order, in flops. Select reads
// only these, taking the record after the new lines already in compare and decide, and
// decide pops the head as it used to pop the line queue's head. The line queue's head
// moves in whenever the last slot is free, a choice made from registers alone, so that
// move has a whole cycle to cross the block. The sets, which reach the priority chain
// and the macro address, are held apart from the line records with their own copy of the
// valid bits, so that they can be placed beside select.
module front_buffer (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        load,
    input  wire [65:0] load_line,
    input  wire [5:0]  load_set,
    input  wire        pop,
    input  wire        pop_possible,
    input  wire        compare_valid,
    input  wire [5:0]  compare_set,
    input  wire        compare_line,
    input  wire        decide_line,
    output wire        room,
    output wire        empty,
    output wire        line_valid,
    output wire [65:0] line,
    output wire [5:0]  line_set,
    output wire        line_busy
);

    localparam SLOTS = 4;

    // Slot of the new line that select may take: the head, the next or the third
    wire [2:0] choose = {compare_line && decide_line,
                         compare_line != decide_line,
                         !compare_line && !decide_line};

    // Line records. Slots fill from 0 upwards, so the valid bits are a thermometer code.
    reg  [SLOTS-1:0] valid;
    wire [66*SLOTS-1:0] records;

    wire [SLOTS:0] valid_above = {1'b0, valid};
    wire [SLOTS-1:0] kept = pop ? valid_above[SLOTS:1] : valid;
    wire [SLOTS:0] kept_below = {kept, 1'b1};
    wire [SLOTS-1:0] target = {SLOTS{load}} & ~kept & kept_below[SLOTS-1:0];

    assign room = !valid[SLOTS-1];
    assign empty = !valid[0];

    // The pop comes late from the decision, so it only selects at the slot inputs.
    // The clock gate opens for every line in decide, which may pop.
    wire records_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (load || pop_possible),
        .test_enable (scan_en),
        .gated_clk   (records_clk)
    );

    genvar k;
    generate
        for (k = 0; k < SLOTS; k = k + 1) begin : g_slot
            reg  [65:0] record;
            wire [65:0] above;
            wire [65:0] shifted = pop ? above : record;

            if (k == SLOTS - 1) begin : g_last
                assign above = record;
            end else begin : g_inner
                assign above = records[66*(k+1) +: 66];
            end

            always @(posedge records_clk) begin
                record <= target[k] ? load_line : shifted;
            end

            assign records[66*k +: 66] = record;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            valid <= {SLOTS{1'b0}};
        end else begin
            valid <= kept | target;
        end
    end

    reg [65:0] chosen;
    integer i;
    always @* begin
        chosen = 66'd0;
        for (i = 0; i < 3; i = i + 1) begin
            chosen = chosen | ({66{choose[i]}} & records[66*i +: 66]);
        end
    end

    assign line = chosen;

    // Sets beside select. Their valid bits are a copy loaded exactly as the record
    // slots' own, and the copy is kept, or synthesis merges the two.
    (* keep *)
    reg  [SLOTS-1:0] set_valid;
    wire [6*SLOTS-1:0] sets;

    wire [SLOTS:0] set_valid_above = {1'b0, set_valid};
    wire [SLOTS-1:0] set_kept = pop ? set_valid_above[SLOTS:1] : set_valid;
    wire [SLOTS:0] set_kept_below = {set_kept, 1'b1};
    wire [SLOTS-1:0] set_target = {SLOTS{load}} & ~set_kept & set_kept_below[SLOTS-1:0];

    generate
        for (k = 0; k < SLOTS; k = k + 1) begin : g_set
            reg  [5:0] set;
            wire [5:0] above;

            if (k == SLOTS - 1) begin : g_last
                assign above = set;
            end else begin : g_inner
                assign above = sets[6*(k+1) +: 6];
            end

            always @(posedge clk) begin
                set <= set_target[k] ? load_set : pop ? above : set;
            end

            assign sets[6*k +: 6] = set;
        end
    endgenerate

    (* keep *)
    always @(posedge clk) begin
        if (rst) begin
            set_valid <= {SLOTS{1'b0}};
        end else begin
            set_valid <= set_kept | set_target;
        end
    end

    // Each set is compared with compare's set ahead of the choice
    reg [2:0] busy;
    reg [5:0] chosen_set;
    integer j;
    always @* begin
        chosen_set = 6'd0;
        for (j = 0; j < 3; j = j + 1) begin
            busy[j] = compare_valid && compare_set == sets[6*j +: 6];
            chosen_set = chosen_set | ({6{choose[j]}} & sets[6*j +: 6]);
        end
    end

    assign line_valid = |(choose & set_valid[2:0]);
    assign line_busy = |(choose & busy);
    assign line_set = chosen_set;

endmodule
