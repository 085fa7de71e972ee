# ECO round on the detail-routed database

source $::env(SCRIPTS_DIR)/load.tcl

# Libraries
# shift.sdc holds scan_en at 1, and with the kit's clock gates the timer then
# drops every gate's rising arc and leaves the registers behind the gates
# untimed. In shift the sequential libraries are therefore read with the gates'
# falling arc unconditional (flow/gate_arcs.tcl), as scripts/path_classes.tcl
# reads them. The case analysis stays that of the SDC. Holding only the scan
# flops' SE pins instead would leave the gates' SE free, and the hold repair
# would then also work on the scan enable into every gate, a check that shift
# does not have.
set eco_sdc $::env(ECO_SDC)
set mode [file rootname [file tail $eco_sdc]]
set round [expr {$::env(ECO_REPAIR) eq "prune" ? "prune" : $mode}]
if {$mode eq "shift"} {
  source $::env(PROJECT_ROOT)/flow/gate_arcs.tcl
  gate_arcs_in_corner_libraries $::env(OBJECTS_DIR)
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Time and peak memory of each step
set step_start [clock seconds]
proc step_done {name} {
  set now [clock seconds]
  set peak [exec awk {/^VmHWM/ {print $2}} /proc/[pid]/status]
  puts [format "ECO step %s: %d s, peak memory so far %.1f GB" $name [expr {$now - $::step_start}] \
    [expr {$peak / 1048576.0}]]
  set ::step_start $now
}

# Extraction, one SPEF read by every corner
define_process_corner -ext_model_index 0 X
set spef $::env(OBJECTS_DIR)/eco_${round}.spef
proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_figures {when} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO %s, %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" $when $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  # sta::max_fanout_violation_count crashes in this build (CheckFanouts::check),
  # so fanout misses are counted from the report.
  sta::redirect_string_begin
  report_check_types -max_fanout -violators -max_count 100000
  set fanout [regexp -all {VIOLATED} [sta::redirect_string_end]]
  puts [format "ECO %s: %d setup and %d hold endpoints failing, %d slew, %d capacitance and %d fanout violations" \
    $when [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $fanout]
}

# Worst slack of each endpoint, setup or hold, over the corners, or of those under a limit
proc endpoint_slacks {kind {below ""}} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set limit [expr {$below eq "" ? "" : [list -slack_max $below]}]
  set found {}
  foreach path [find_timing_paths -path_delay $delay {*}$limit -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $found $name] || $slack < [dict get $found $name]} {
      dict set found $name $slack
    }
  }
  return $found
}

extract_and_read $spef
step_done extraction

# Constraints with the tree
# As in flow/post_cts.tcl, the SDC is sourced with the tree in place, here after
# the SPEF so that the port delays count from the routed tree, as in sign-off.
# In func scan_en stays free (FLOW_SCAN_EN_FREE), so that the scan links get
# hold repair.
# The flow runs this round three times: in func, then in shift for hold alone,
# then in func again to prune what the shift round did to func. In shift the clock
# muxes skip the divider flops, so the divided clocks arrive about 33 ps earlier
# than in func, and their paths into clk_core registers need hold buffers that
# no func repair inserts (run 26).
set ::clock_tree_built 1
source $eco_sdc

report_figures "$round before"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_2_eco_${round}_before.rpt
step_done report

# Func after the shift round
# The shift round times only shift, where every path has several ns of setup
# slack, so its hold buffers can take more than a path's func slack. An HB4xp67
# costs about 130 ps at SS with its load, and three of them landed on one path
# from the splitter's line address into the line queue in a trial on run 32's
# clock tree. The prune round therefore times func again against the record of
# the func round. An endpoint is worse when it fails and its slack fell by more
# than 1 ps, and a corner when its worst slack fell by more than 1 ps.
set record_file $::env(OBJECTS_DIR)/eco_func_record.tcl
set buffers_file $::env(OBJECTS_DIR)/eco_shift_buffers.tcl
if {$round eq "func"} {
  file delete $record_file $buffers_file
}
if {$round eq "prune"} {
  foreach file [list $record_file $buffers_file] {
    if {![file exists $file]} {
      error "eco: no record of the earlier rounds ($file)"
    }
  }
  set handle [open $record_file]
  set record [read $handle]
  close $handle
}
proc worse_than_recorded {} {
  global record
  set findings {}
  foreach kind {setup hold} {
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    foreach corner $::env(CORNERS) {
      set before [dict get $record worst $corner $kind]
      set now [sta::worst_slack -$delay -scene $corner]
      if {$now < $before - 1.0} {
        lappend findings [list $kind $corner $now $before]
      }
    }
    set recorded [dict get $record $kind]
    dict for {name slack} [endpoint_slacks $kind 0] {
      set before [expr {[dict exists $recorded $name] ? [dict get $recorded $name] : 0.0}]
      if {$slack < min($before, 0.0) - 1.0} {
        lappend findings [list $kind $name $slack $before]
      }
    }
  }
  return $findings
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
} elseif {$::env(ECO_REPAIR) ni {hold prune}} {
  error "eco: ECO_REPAIR is '$::env(ECO_REPAIR)', not all, hold or prune"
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

# A round that changed nothing keeps its wires as they are.
if {[dict size $reroute]} {
  # Global routing of those nets alone
  # The incremental global route (-start_incremental, -end_incremental) left 1,040 of
  # them with neither wires nor guides on run 24's database, local nets and the nets of
  # repair_design's buffers among them, and detailed routing cannot route a net
  # without guides. Routing the nets by name gives each of them new guides and
  # leaves the others' guides as they are.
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

  # Detailed routing
  # The arguments are the flow's own (scripts/detail_route.tcl of the flow).
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
  } else {
    set route_args {}
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    lappend route_args -verbose 1
  }
  lappend route_args -output_drc $::env(REPORTS_DIR)/5_2_eco_${round}_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco_${round}.log

  # An incremental route can stop with DRT-1231 at a pin of a net that the repair
  # never touched. Removing that net's wires as well clears it, so the router's
  # output is kept, the pins named there lose their nets' wires and the route runs
  # again, up to three times.
  set route_log $::env(LOG_DIR)/5_2_eco_${round}_route.log
  set attempt 1
  while {[catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
    if {$message ne "DRT-1231" || $attempt == 3} {
      error "eco: detailed routing failed in attempt $attempt ($message), see $route_log"
    }
    set file [open $route_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    set nets {}
    foreach {line pin} $pins {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set term_name [string range $pin [expr {[string last / $pin] + 1}] end]
      if {$inst_name eq "PIN"} {
        set term [$block findBTerm $term_name]
      } else {
        set inst [$block findInst $inst_name]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term_name]}]
      }
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "eco: no net found for pin $pin of DRT-1231"
      }
      destroy_wire [$term getNet]
      lappend nets [[$term getNet] getName]
    }
    if {![llength $nets]} {
      error "eco: DRT-1231 without a pin name in $route_log"
    }
    puts "ECO: attempt $attempt stopped with DRT-1231, wires removed from [lsort -unique $nets]"
    incr attempt
  }
  if {![design_is_routed]} {
    error "eco: nets left unrouted"
  }
  step_done detailed_route
}

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

# Figures after the round
extract_and_read $spef
source $eco_sdc
step_done extraction
report_figures "$round after"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_2_eco_${round}_after.rpt

# Func after the prune
if {$round eq "prune"} {
  set findings [worse_than_recorded]
  foreach finding $findings {
    puts [format "ECO prune: %s %s at %.1f ps against %.1f ps after the func round" {*}$finding]
  }
  if {[llength $findings]} {
    error "eco: func timing is still worse than after the func round ([llength $findings] findings above)"
  }
  puts "ECO prune: func timing is no worse than after the func round"
}

# Record for the prune round
# The worst slack of each corner, the setup slack of every endpoint and the
# endpoints that fail hold.
if {$round eq "func"} {
  set record {}
  foreach corner $::env(CORNERS) {
    dict set record worst $corner setup [sta::worst_slack -max -scene $corner]
    dict set record worst $corner hold [sta::worst_slack -min -scene $corner]
  }
  dict set record setup [endpoint_slacks setup]
  dict set record hold [endpoint_slacks hold 0]
  set handle [open $record_file w]
  puts $handle $record
  close $handle
  puts "ECO: setup slack of [dict size [dict get $record setup]] endpoints recorded for the prune round"
  step_done record
}
