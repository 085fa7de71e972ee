// Two-flop synchronizer for an asynchronous active-low reset pin
module reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    output wire reset_out_n
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        first_stage <= reset_in_n;
        second_stage <= first_stage;
    end

    assign reset_out_n = second_stage;

endmodule
