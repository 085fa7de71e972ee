// Clock gate for the entry proof, with the clock passed through
//
// The gated registers (slot, descriptor and leader) load from inputs that both copies
// share, and the leader only selects a bit of set_freed, which the proof leaves free.
// Loading them in every cycle therefore allows every behaviour of the gated entry.
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    assign gated_clk = clk;

endmodule
