// Two stitched chains, the second with one flop whose scan enable is tied low
module scan_shift_broken (clk_core, scan_en, scan_mode, scan_in, scan_out);
  input clk_core;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire low;
  wire held;
  wire first_0;
  wire buffered_0;
  wire second_0;
  wire first_1;
  wire second_1;

  TIELOx1_ASAP7_75t_R \tie_low  (.L(low));
  TIELOx1_ASAP7_75t_R \tie_held  (.L(held));

  SDFHx1_ASAP7_75t_R \chain0_a  (.CLK(clk_core), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(first_0));
  HB1xp67_ASAP7_75t_R \hold_0  (.A(first_0), .Y(buffered_0));
  SDFHx1_ASAP7_75t_L \chain0_b  (.CLK(clk_core), .D(low), .SE(scan_en), .SI(buffered_0), .QN(second_0));
  SDFHx1_ASAP7_75t_SL \chain0_c  (.CLK(clk_core), .D(low), .SE(scan_en), .SI(second_0), .QN(scan_out[0]));

  SDFHx1_ASAP7_75t_R \chain1_a  (.CLK(clk_core), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(first_1));
  SDFHx1_ASAP7_75t_R \chain1_b  (.CLK(clk_core), .D(low), .SE(held), .SI(first_1), .QN(second_1));
  SDFHx1_ASAP7_75t_R \chain1_c  (.CLK(clk_core), .D(low), .SE(scan_en), .SI(second_1), .QN(scan_out[1]));
endmodule
