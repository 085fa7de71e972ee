# Timing after an ECO round's detailed route

source $::env(PROJECT_ROOT)/flow/eco_load.tcl

# The routed-design check runs here, with the C library's allocator: under
# jemalloc it crashed in dbNet::getSignalWireCount on run 33.
if {![design_is_routed]} {
  error "eco: nets left unrouted after the $round round"
}

extract_and_time $::env(OBJECTS_DIR)/eco_${round}_after.spef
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
