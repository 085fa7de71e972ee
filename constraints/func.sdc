# aqaba_wpa functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_dp and clk_dq
# Each divider flop on clk_core feeds a clock mux, and the generated clock sits
# on the mux output, where the tree of its domain starts.
create_generated_clock -name clk_dp -source [get_ports clk_core] -master_clock clk_core \
  -divide_by 2 [get_pins u_clock_reset.u_clk_dp_mux.u_cell/Y]
create_generated_clock -name clk_dq -source [get_ports clk_core] -master_clock clk_core \
  -divide_by 4 [get_pins u_clock_reset.u_clk_dq_mux.u_cell/Y]
set_clock_uncertainty -setup 60 [get_clocks clk_dp]
set_clock_uncertainty -setup 120 [get_clocks clk_dq]
set_clock_uncertainty -hold 8 [get_clocks {clk_dp clk_dq}]

# Test controls
# scan_mode = 0 selects the dividers at both clock muxes.
set_case_analysis 0 [get_ports scan_mode]

# scan_en is left free while the flow reads this file, so that the scan paths
# get hold repair; the scan enable then gets ten core cycles, as in shift.
if {[info exists ::env(FLOW_SCAN_EN_FREE)]} {
  set_multicycle_path -setup -start 10 -from [get_ports scan_en]
  set_multicycle_path -hold -start 9 -from [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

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

# Link in and out, against clk_core
set outside [at_mean_arrival clk_core]
set link_in [get_ports -filter "direction == input" {lrx_* ltx_*}]
set link_out [get_ports -filter "direction == output" {lrx_* ltx_*}]
set_input_delay {*}$outside -max 450 $link_in
set_input_delay {*}$outside -min 0 $link_in
set_output_delay {*}$outside -max 450 $link_out
set_output_delay {*}$outside -min 0 $link_out

# Phase outputs, test ports and scan enable, against clk_core
set west_in [get_ports {scan_in[*] scan_en}]
set west_out [get_ports {phase_dp phase_dq scan_out[*]}]
set_input_delay {*}$outside -max 300 $west_in
set_input_delay {*}$outside -min 0 $west_in
set_output_delay {*}$outside -max 300 $west_out
set_output_delay {*}$outside -min 0 $west_out

# Write data, against clk_dp
set outside [at_mean_arrival clk_dp]
set_input_delay {*}$outside -max 800 [get_ports {wdata_valid wdata_data[*] wdata_be[*]}]
set_input_delay {*}$outside -min 0 [get_ports {wdata_valid wdata_data[*] wdata_be[*]}]
set_output_delay {*}$outside -max 800 [get_ports wdata_ready]
set_output_delay {*}$outside -min 0 [get_ports wdata_ready]

# Descriptors, against clk_dq
set outside [at_mean_arrival clk_dq]
set_input_delay {*}$outside -max 1600 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$outside -max 1600 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# Completions, against clk_dq
set_input_delay {*}$outside -max 2000 [get_ports cpl_ready]
set_input_delay {*}$outside -min 0 [get_ports cpl_ready]
set_output_delay {*}$outside -max 2000 [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cpl_valid cpl_data[*]}]
