# Repair with global routing parasitics

# Run 19 reached detailed routing with setup at -106.8 ps and hold at -65.7 ps as
# global routing read them, and 1,492 pins over the slew limit at sign-off, with
# nothing repaired after the tree. The sequence below is the flow's own incremental
# repair, with the tree step's setup and hold settings.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Slew, capacitance and fanout
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair_design.rpt

# Setup, then hold
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 10 -max_passes 100 -verbose
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20 -verbose
set_dont_use $hold_cells

global_route -start_incremental
if {[catch {detailed_placement} message]} {
  puts "Route repair: legalization failed ($message), second pass with a wider search"
  detailed_placement -max_displacement {100 60}
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair_timing.rpt

# Setup again on the final routes
# With less capacity held for global routing (run 27) setup read -18.7 ps after its
# repair and -40.6 ps once the hold buffers were in and their nets rerouted, so setup
# is repaired once more against those routes.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 10 -max_passes 100 -verbose
global_route -start_incremental
if {[catch {detailed_placement} message]} {
  puts "Route repair: legalization failed ($message), second pass with a wider search"
  detailed_placement -max_displacement {100 60}
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair_setup.rpt

# Slack after the repair
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
