# ECO round on the routed database, up to global routing of the changed nets

source $::env(PROJECT_ROOT)/flow/eco_load.tcl

extract_and_time $::env(OBJECTS_DIR)/eco_${round}_before.spef
step_done extraction
report_figures "$round before"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_2_eco_${round}_before.rpt
step_done report

if {$round eq "func"} {
  file delete $record_file $buffers_file
}

# Cells before the repair
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Scan clock delay
# A tree built without the chain gets
# the chain here, in the first round. Its new nets are timed without wires.
if {$round eq "func"} {
  source $::env(PROJECT_ROOT)/flow/scan_clock_delay.tcl
  scan_clock_delay {}
  step_done scan_clock_delay
}

# Repair
# On a routed database the resizer routes the nets that it changes globally and
# incrementally, so the flow's own layers and capacity are set first. The setup
# repair's buffering moves fail there (RSZ-0075), and setup is repaired by sizing,
# threshold voltage, pin swaps and cloning.
source $::env(PRE_GLOBAL_ROUTE_TCL)

if {$::env(ECO_REPAIR) eq "all"} {
  repair_design -verbose
  step_done repair_design

  repair_timing -setup -repair_tns 10 -max_passes 100 -verbose
  step_done repair_setup
}

# Shift round's hold buffers on func paths that got worse
# Every hold buffer of the shift round in the fan-in of such an endpoint is
# removed, and the shift hold checks that they mended fail again.
if {$round eq "prune"} {
  set handle [open $buffers_file]
  set shift_buffers {}
  foreach name [read $handle] {
    dict set shift_buffers $name 1
  }
  close $handle
  set endpoints {}
  foreach finding [worse_than_recorded] {
    lassign $finding kind name
    if {$kind eq "setup" && [sta::find_pin $name] ne "NULL"} {
      lappend endpoints $name
    }
  }
  set removed {}
  foreach name $endpoints {
    foreach cell [get_fanin -to [sta::find_pin $name] -flat -only_cells] {
      set cell_name [get_full_name $cell]
      if {[dict exists $shift_buffers $cell_name]} {
        dict set removed $cell_name $cell
      }
    }
  }
  if {[dict size $removed]} {
    remove_buffers {*}[dict values $removed]
  }
  puts "ECO: func setup worse at [llength $endpoints] endpoints, [dict size $removed] of the shift round's [dict size $shift_buffers] hold buffers removed"
  step_done prune
}

# Hold margin
# Timing here reads the extracted wires of every net that the repair leaves alone,
# so the flow's own margin is enough. Only the short nets of the new buffers are
# estimated. With 15 ps (the 10 ps that run 24 lost from global to detailed routing
# added) the round put 6,376 hold buffers into run 24, where 30 endpoints failed.
set hold_margin $::env(HOLD_SLACK_MARGIN)
if {$round ne "prune"} {
  set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 -verbose
  set_dont_use $hold_cells
  step_done repair_hold

  source $::env(PROJECT_ROOT)/flow/hold_buffers.tcl
  hold_buffers_at_pins $hold_margin 60 {}
  step_done hold_buffers
}

# The shift round's own hold buffers, for the prune round
if {$round eq "shift"} {
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]] && [string match HB* [[$inst getMaster] getName]]} {
      lappend added [$inst getName]
    }
  }
  set handle [open $buffers_file w]
  puts $handle $added
  close $handle
  puts "ECO: [llength $added] hold buffers of the shift round recorded"
}

# Legalization of new and resized cells
# Every other placed cell is locked while the legalizer runs, so that only the
# repair's own cells move. A threshold voltage swap keeps the cell's outline and
# pins, so it is neither moved nor rerouted.
proc same_footprint {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set box [$mterm getBBox]
    set other_box [$other getBBox]
    foreach side {xMin yMin xMax yMax} {
      if {[$box $side] != [$other_box $side]} {
        return 0
      }
    }
  }
  return 1
}

set db [ord::get_db]
set changed {}
set swapped 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $masters $name]} {
    lappend changed $inst
    continue
  }
  set old [dict get $masters $name]
  if {$old ne [$master getName]} {
    if {![same_footprint [$db findMaster $old] $master]} {
      lappend changed $inst
      continue
    }
    incr swapped
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $changed] new or resized cells, $swapped threshold voltage swaps"
if {[catch {detailed_placement} message]} {
  puts "ECO: legalization failed ($message), second pass with a wider search"
  detailed_placement -max_displacement {100 60}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
step_done legalization

# Global routing of every net
# The detailed route after the round routes every net again, so every net is
# routed globally again first, with the flow's own settings. Routed by name
# beside the wires of the other nets (run 33), the changed nets met capacity
# that the others' wires had taken twice (GRT-0113, underflow) and came out
# three to four times as long (net33678: 163.5 um before the round, 574.2 um
# after), and the route read -1,326.5 ps at SS.
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "ECO: wires of $removed nets removed"

set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args

set route_args {-congestion_iterations 30 -verbose}
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} {
  set route_args $::env(GLOBAL_ROUTE_ARGS)
}
append_env_var route_args ENABLE_RESISTANCE_AWARE -resistance_aware 0
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_${round}.rpt {*}$route_args
step_done global_route

# Timing of the new global route, before the detailed route
estimate_parasitics -global_routing
report_figures "$round global routing"

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
