// Line records taken from the splitter, waiting for their lookup
module line_queue (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        capture,
    input  wire [1:0]  in_valid,
    input  wire [83:0] in_addr,
    input  wire [1:0]  in_push,
    input  wire [1:0]  in_full,
    input  wire [31:0] in_steer,
    input  wire [11:0] in_desc,
    input  wire        pop,
    output wire        head_valid,
    output wire [65:0] head_line,
    output wire        next_valid,
    output wire [65:0] next_line,
    output wire        third_valid,
    output wire [65:0] third_line,
    output wire        empty,
    output reg         line_room
);

    localparam DEPTH = 12;

    reg  [3:0]  head;
    reg  [3:0]  tail;
    reg  [3:0]  count;
    wire [3:0] tail_next = (tail == DEPTH - 1) ? 4'd0 : tail + 4'd1;
    wire [3:0] head_next = (head == DEPTH - 1) ? 4'd0 : head + 4'd1;
    wire [1:0] pushes = capture ? {1'b0, in_valid[0]} + {1'b0, in_valid[1]} : 2'd0;

    // record: {desc, steer, full, push, line address}
    wire [65:0] record0 = {in_desc[5:0], in_steer[15:0], in_full[0], in_push[0], in_addr[41:0]};
    wire [65:0] record1 = {in_desc[11:6], in_steer[31:16], in_full[1], in_push[1], in_addr[83:42]};

    assign head_valid = count != 4'd0;
    assign next_valid = count > 4'd1;
    assign third_valid = count > 4'd2;
    assign empty = count == 4'd0;

    // Entries alternate between two banks, so the head and the line after it are
    // read from different banks and each read selects among six rows only. The
    // third line sits in the head's bank, one row on.
    wire [2:0] head_row = head[3:1];
    wire [2:0] after_row = (head_row == 3'd5) ? 3'd0 : head_row + 3'd1;
    wire [2:0] even_row = head[0] ? after_row : head_row;
    wire [65:0] even_data = tail[0] ? record1 : record0;
    wire [65:0] odd_data = tail[0] ? record0 : record1;
    wire [66*DEPTH-1:0] entries;

    genvar k;
    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
            wire write0 = capture && in_valid[0] && tail == k;
            wire write1 = capture && in_valid[1] && tail_next == k;
            wire entry_clk;
            reg  [65:0] record;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (write0 | write1),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                record <= (k % 2 == 0) ? even_data : odd_data;
            end

            assign entries[66*k +: 66] = record;
        end
    endgenerate

    wire [65:0] even_read = entries[66*(2*even_row) +: 66];
    wire [65:0] odd_read = entries[66*(2*head_row + 1) +: 66];

    assign head_line = head[0] ? odd_read : even_read;
    assign next_line = head[0] ? even_read : odd_read;
    assign third_line = head[0] ? entries[66*(2*after_row + 1) +: 66] : entries[66*(2*after_row) +: 66];

    // The pop comes late from the lookup's decision, so both next counts are formed
    // first and the pop picks one. Synthesis keeps them as nets so that it cannot fold
    // the pop back into the adder.
    (* keep *) wire [3:0] count_kept = count + {2'b00, pushes};
    (* keep *) wire [3:0] count_popped = count_kept - 4'd1;

    // Room is given only while six entries stay free, because up to two more
    // pairs can still arrive after room is withdrawn.
    always @(posedge clk) begin
        if (rst) begin
            head <= 4'd0;
            tail <= 4'd0;
            count <= 4'd0;
            line_room <= 1'b1;
        end else begin
            if (pop) begin
                head <= head_next;
            end
            if (pushes == 2'd1) begin
                tail <= tail_next;
            end
            if (pushes == 2'd2) begin
                tail <= (tail_next == DEPTH - 1) ? 4'd0 : tail_next + 4'd1;
            end
            count <= pop ? count_popped : count_kept;
            line_room <= (count <= 4'd6);
        end
    end

endmodule
