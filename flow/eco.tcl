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

# Cells and connections before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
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

# Wires of changed nets
# A net is rerouted when one of its cells is new or resized, or when its pins
# are not the ones it had before the repair.
proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set reroute [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net])} {
    dict set reroute $name $net
  }
}
foreach net [dict values $reroute] {
  destroy_wire $net
  grt::add_net_to_route $net
}
puts "ECO: wires of [dict size $reroute] nets removed"

# Global routing of the changed nets alone
# The incremental global route (-start_incremental, -end_incremental) left 1,040 of
# them with neither wires nor guides on run 24's database, local nets and the nets of
# repair_design's buffers among them, and detailed routing cannot route a net
# without guides. Routing the nets by name gives each of them new guides and
# leaves the others' guides as they are. A round that changed nothing keeps its
# wires as they are.
if {[dict size $reroute]} {
  set route_args {-congestion_iterations 30 -verbose}
  if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} {
    set route_args $::env(GLOBAL_ROUTE_ARGS)
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_${round}.rpt -allow_congestion {*}$route_args
  set unguided 0
  foreach net [dict values $reroute] {
    if {[$net getTermCount] > 1 && ![llength [$net getGuides]]} {
      incr unguided
    }
  }
  if {$unguided} {
    error "eco: $unguided nets to reroute have no guides"
  }
  step_done global_route
}

set handle [open $reroute_file w]
puts $handle [lsort [dict keys $reroute]]
close $handle
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
