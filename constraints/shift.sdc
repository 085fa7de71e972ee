# aqaba_wpa scan shift mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# clk_core on every flop
# scan_mode = 1 makes both clock muxes pass clk_core, so there are no divided clocks here.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Test controls
# scan_mode = 1 makes both clock muxes pass clk_core.
set_case_analysis 1 [get_ports scan_mode]
# scan_en = 1 makes every scan flop take SI.
set_case_analysis 1 [get_ports scan_en]

# Clock propagation
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Resets
# The reset pins are asynchronous and meet two-flop synchronizers on clk_core.
# They keep a bound of one core period to the first stage and no hold check.
set resets [get_ports {rst_core_n rst_dp_n rst_dq_n}]
set_input_delay 0 -clock clk_core $resets
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Scan chains
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
# In shift they are timed against clk_core with the same external delays as in
# func, which leaves them far from binding at 10 ns.
set_input_delay {*}$outside -max 450 [get_ports -filter "direction == input" {lrx_* ltx_*}]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" {lrx_* ltx_*}]
set_output_delay {*}$outside -max 450 [get_ports -filter "direction == output" {lrx_* ltx_*}]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" {lrx_* ltx_*}]
set_output_delay {*}$outside -max 450 [get_ports {phase_dp phase_dq}]
set_output_delay {*}$outside -min 0 [get_ports {phase_dp phase_dq}]
set_input_delay {*}$outside -max 800 [get_ports {wdata_valid wdata_data[*] wdata_be[*]}]
set_input_delay {*}$outside -min 0 [get_ports {wdata_valid wdata_data[*] wdata_be[*]}]
set_output_delay {*}$outside -max 800 [get_ports wdata_ready]
set_output_delay {*}$outside -min 0 [get_ports wdata_ready]
set_input_delay {*}$outside -max 1600 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$outside -max 1600 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]
set_input_delay {*}$outside -max 2000 [get_ports cpl_ready]
set_input_delay {*}$outside -min 0 [get_ports cpl_ready]
set_output_delay {*}$outside -max 2000 [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cpl_valid cpl_data[*]}]
