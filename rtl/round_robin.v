// Registered round-robin pick over a request vector
module round_robin #(
    parameter WIDTH = 256,
    parameter INDEX = 9
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] request,
    input  wire             accept,
    output reg              pick_valid,
    output reg  [INDEX-1:0] pick_index
);

    reg  [INDEX-1:0] last;
    wire [WIDTH-1:0] upper;
    reg  [WIDTH-1:0] upper_below;
    reg  [WIDTH-1:0] all_below;
    wire [WIDTH-1:0] first;
    reg  [INDEX-1:0] first_index;
    integer step;
    integer i;
    integer b;

    genvar k;
    generate
        for (k = 0; k < WIDTH; k = k + 1) begin : g_upper
            if (k == 0) begin : g_first
                assign upper[k] = 1'b0;
            end else begin : g_rest
                assign upper[k] = request[k] && (k > last);
            end
        end
    endgenerate

    // lowest request above the last pick, else the lowest request
    always @* begin
        upper_below = upper << 1;
        all_below = request << 1;
        for (step = 1; step < WIDTH; step = step * 2) begin
            upper_below = upper_below | (upper_below << step);
            all_below = all_below | (all_below << step);
        end
    end

    assign first = (|upper) ? (upper & ~upper_below) : (request & ~all_below);

    always @* begin
        first_index = {INDEX{1'b0}};
        for (b = 0; b < INDEX; b = b + 1) begin
            for (i = 0; i < WIDTH; i = i + 1) begin
                if (((i >> b) & 1) == 1) begin
                    first_index[b] = first_index[b] | first[i];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            pick_valid <= 1'b0;
            last <= {INDEX{1'b1}};
        end else begin
            pick_valid <= |request;
            if (accept) begin
                last <= pick_index;
            end
        end
        pick_index <= first_index;
    end

endmodule
