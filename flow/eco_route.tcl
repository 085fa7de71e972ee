# Detailed routing after an ECO round
# Every signal net is routed again from the round's new global route
# (flow/eco.tcl), in a process of its own under jemalloc (flow/flow.mk). The
# router's incremental mode, which keeps the wires of the nets that the repair
# left alone, diverged on run 33: its first pass reported 3.1 million violations
# at 30% and 5.0 million at 70%, and took 49 GB.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]

if {![grt::have_routes]} {
  error "eco: $::env(ECO_INPUT) holds no route guides"
}
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getTermCount] > 1 && ![llength [$net getGuides]]} {
    incr unguided
  }
}
if {$unguided} {
  error "eco: $unguided nets have no guides"
}

# The flow's own arguments (scripts/detail_route.tcl of the flow), with the
# round's own last pass
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args ECO_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -drc_report_iter_step 5
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_$::env(ECO_ROUND)_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco_$::env(ECO_ROUND).log {*}$route_args

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
