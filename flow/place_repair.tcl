# Setup repair on the placed netlist

# The placement step only repairs slew and capacitance. Run 17's placement missed
# clk_core by 225.2 ps on 135 endpoints, mostly on wires that cross the core between
# the line queue and select, and the tree's own repair (flow/post_cts.tcl) had to
# start from there. Repaired here, the same placement read -41.4 ps on 11 endpoints.
# The flow's detailed placement step reads the platform's wire figures after the
# design, so the project's own are read again.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing -setup -repair_tns 10 -max_passes 100 -verbose

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
