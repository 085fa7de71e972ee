Path classes
============

Mode func, database 6_final.odb, constraints func.sdc, parasitics from SPEF 6_final.spef. Slack in ps.

.. list-table:: Clock tree offsets
   :header-rows: 1

   * - Clock
     - Mean insertion SS (ps)
     - Mean insertion FF (ps)
     - Offset to clk_core SS (ps)
     - Offset to clk_core FF (ps)
   * - clk_core
     - 341
     - 245
     - 0
     - 0
   * - clk_dp
     - 392
     - 255
     - 50
     - 10
   * - clk_dq
     - 393
     - 234
     - 52
     - -11

.. list-table:: Path classes
   :header-rows: 1

   * - Class
     - Clocks
     - Exception
     - Reason
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - cpl in
     - clk_dq to clk_dq
     - none
     - 
     - 1214
     - 106
     - 1541
     - 30
   * - cpl out
     - clk_dq to clk_dq
     - none
     - 
     - 1706
     - 100
     - 1785
     - 50
   * - desc in
     - clk_dq to clk_dq
     - none
     - 
     - 2022
     - 43
     - 2155
     - -3
   * - desc out
     - clk_dq to clk_dq
     - none
     - 
     - 2078
     - 169
     - 2176
     - 84
   * - lrx in
     - clk_core to clk_core
     - none
     - 
     - 100
     - 41
     - 328
     - -3
   * - lrx out
     - clk_core to clk_core
     - none
     - 
     - 275
     - 169
     - 398
     - 90
   * - ltx in
     - clk_core to clk_core
     - none
     - 
     - -2
     - 53
     - 223
     - 14
   * - ltx out
     - clk_core to clk_core
     - none
     - 
     - 177
     - 65
     - 338
     - 17
   * - mode in
     - 
     - ``set_case_analysis 0 [get_ports scan_mode]``
     - scan_mode = 0 selects the dividers at both clock muxes. scan_mode is held at 0 by case analysis in func mode.
     - no path
     - no path
     - no path
     - no path
   * - phase out
     - clk_core to clk_core
     - none
     - 
     - 465
     - 158
     - 574
     - 75
   * - reset in
     - clk_core to clk_core
     - ``set_max_delay 1000 -ignore_clock_latency -from $resets``, ``set_false_path -hold -from $resets``
     - The reset pins are asynchronous and meet two-flop synchronizers on clk_core. They keep a bound of one core period to the first stage and no hold check.
     - 920
     - no path
     - 960
     - no path
   * - scan in
     - clk_core to clk_dp
     - ``set_case_analysis 0 [get_ports scan_en]``
     - scan_en is left free while the flow reads this file, so that the scan paths get hold repair; the scan enable then gets ten core cycles, as in shift.
     - 80
     - 33
     - 350
     - -15
   * - scan out
     - clk_core to clk_core
     - none
     - 
     - 390
     - 105
     - 351
     - 37
   * - wdata in
     - clk_dp to clk_dp
     - none
     - 
     - 854
     - -8
     - 1005
     - -46
   * - wdata out
     - clk_dp to clk_dp
     - none
     - 
     - 904
     - 177
     - 994
     - 116
   * - core->core
     - clk_core to clk_core
     - none
     - 
     - -236
     - 4
     - 168
     - -33
   * - core->dp
     - clk_core to clk_dp
     - none
     - 
     - 409
     - 197
     - 671
     - 96
   * - dp->core
     - clk_dp to clk_core
     - none
     - 
     - 624
     - 104
     - 810
     - 14
   * - core->dq
     - clk_core to clk_dq
     - none
     - 
     - 460
     - 126
     - 653
     - 66
   * - dq->core
     - clk_dq to clk_core
     - none
     - 
     - 360
     - 92
     - 682
     - -6
   * - dp->dq
     - 
     - none
     - The write-data and descriptor units exchange nothing directly. Every transport crossing passes through the core domain.
     - no path
     - no path
     - no path
     - no path
   * - dq->dp
     - 
     - none
     - The write-data and descriptor units exchange nothing directly. Every transport crossing passes through the core domain.
     - no path
     - no path
     - no path
     - no path
   * - dp->dp
     - clk_dp to clk_dp
     - none
     - 
     - 960
     - 22
     - 1407
     - -15
   * - dq->dq
     - clk_dq to clk_dq
     - none
     - 
     - 2488
     - 3
     - 3119
     - -6
