// Divider netlist whose 4:1 flop leaves reset one core cycle after the 2:1 flop
module clock_reset (clk_core, rst_core_n, rst_dp_n, rst_dq_n, scan_mode, flush_done, phase_dp, phase_dq);
  input clk_core;
  input rst_core_n;
  input rst_dp_n;
  input rst_dq_n;
  input scan_mode;
  input flush_done;
  output phase_dp;
  output phase_dq;
  wire first_n;
  wire run;
  wire late_hold;
  wire dp;
  wire dq;
  wire dp_d;
  wire dq_d;
  wire phase_dq_d;
  wire scan_mode_n;
  wire clk_dp;
  wire clk_dq;

  DFFHQNx1_ASAP7_75t_R \sync_first  (.CLK(clk_core), .D(rst_core_n), .QN(first_n));
  DFFHQNx1_ASAP7_75t_R \sync_second  (.CLK(clk_core), .D(first_n), .QN(run));
  DFFHQNx1_ASAP7_75t_R \hold_late  (.CLK(clk_core), .D(run), .QN(late_hold));

  assign dp_d = dp | ~run;
  assign dq_d = ~((dq ^ ~dp) & ~late_hold);
  DFFHQNx1_ASAP7_75t_R \dp_divider  (.CLK(clk_core), .D(dp_d), .QN(dp));
  DFFHQNx1_ASAP7_75t_R \dq_divider  (.CLK(clk_core), .D(dq_d), .QN(dq));

  assign phase_dq_d = ~(~dp_d & ~dq_d);
  DFFHQNx1_ASAP7_75t_R \phase_dp_reg  (.CLK(clk_core), .D(dp_d), .QN(phase_dp));
  DFFHQNx1_ASAP7_75t_R \phase_dq_reg  (.CLK(clk_core), .D(phase_dq_d), .QN(phase_dq));

  INVx1_ASAP7_75t_R \u_scan_inv  (.A(scan_mode), .Y(scan_mode_n));
  AO22x2_ASAP7_75t_R \u_clk_dp_mux.u_cell  (.A1(clk_core), .A2(scan_mode), .B1(dp), .B2(scan_mode_n), .Y(clk_dp));
  AO22x2_ASAP7_75t_R \u_clk_dq_mux.u_cell  (.A1(clk_core), .A2(scan_mode), .B1(dq), .B2(scan_mode_n), .Y(clk_dq));
endmodule
