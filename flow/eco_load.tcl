# ECO round: database, libraries and timing of one mode
# Sourced by flow/eco.tcl and flow/eco_check.tcl, which time the round's input
# and output. The round's detailed route runs in a process of its own
# (flow/eco_route.tcl).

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
if {$::env(ECO_REPAIR) ni {all hold prune}} {
  error "eco: ECO_REPAIR is '$::env(ECO_REPAIR)', not all, hold or prune"
}
if {$mode eq "shift"} {
  source $::env(PROJECT_ROOT)/flow/gate_arcs.tcl
  gate_arcs_in_corner_libraries $::env(OBJECTS_DIR)
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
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
# As in flow/post_cts.tcl, the SDC is sourced with the tree in place, here after
# the SPEF so that the port delays count from the routed tree, as in sign-off.
# In func scan_en stays free (FLOW_SCAN_EN_FREE), so that the scan links get
# hold repair.
define_process_corner -ext_model_index 0 X
proc extract_and_time {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  uplevel #0 [list source $::eco_sdc]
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
