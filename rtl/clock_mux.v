// Scan clock select for one divided clock
module clock_mux (
    input  wire clk_core,
    input  wire clk_divided,
    input  wire scan_mode,
    output wire clk_out
);

    // The library has no 2:1 mux cell, so one AO22 carries both clock paths and the
    // generated clock is defined on its Y pin. The inverter sits on the static select only.
    wire divided_select = ~scan_mode;

    AO22x2_ASAP7_75t_R u_cell (
        .A1 (clk_core),
        .A2 (scan_mode),
        .B1 (clk_divided),
        .B2 (divided_select),
        .Y  (clk_out)
    );

endmodule
