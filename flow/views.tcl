# Hand-off views of the routed block
# VIEW is model (with one corner in CORNERS) or sdc (with VIEW_MODE func or shift).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set view $::env(VIEW)
set mode [expr {$view eq "model" ? "func" : $::env(VIEW_MODE)}]

# Constraints as signed off
# The flow leaves scan_en free so that scan paths get hold repair. The views hold
# it by case analysis, as sign-off does.
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
set sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc

if {$view eq "model"} {
  # write_timing_model counts the clock port's driving cell into every arc (about
  # 25 ps), which hides hold at the top, so the model is written without drivers.
  rename set_driving_cell set_driving_cell_of_sdc
  proc set_driving_cell {args} {}
  read_sdc $sdc
  rename set_driving_cell {}
  rename set_driving_cell_of_sdc set_driving_cell
} else {
  read_sdc $sdc
}

# Parasitics
# The kit has one set of extraction rules, so each corner reads the same SPEF.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Views
if {$view eq "model"} {
  # A timing model from a session with several corners takes the slow clock-to-output
  # into the fast view, so each corner has a session of its own.
  if {[llength $::env(CORNERS)] != 1} { error "views: a timing model needs exactly one corner, not '$::env(CORNERS)'" }
  write_timing_model -scene $::env(CORNERS) -library_name ${design}_$::env(CORNERS) \
    $views/${design}_$::env(CORNERS).lib
} else {
  write_sdc -no_timestamp $views/${design}_$mode.sdc
  if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
  }
}
