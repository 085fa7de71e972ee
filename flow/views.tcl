# Hand-off views of the routed block
# VIEW is model or sdc (with VIEW_MODE func or shift), with one corner in CORNERS.

# Each view is written in a session of its own corner. With several corners
# loaded, a timing model takes the slow clock-to-output into the fast view, and
# a divided clock's latency at the fast corner holds the slow corner's up to its
# divider, which moves the register that the port budgets count from.
if {[llength $::env(CORNERS)] != 1} { error "views: a view needs exactly one corner, not '$::env(CORNERS)'" }

set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set view $::env(VIEW)
set mode [expr {$view eq "model" ? "func" : $::env(VIEW_MODE)}]
set spef $::env(RESULTS_DIR)/6_final.spef

source $::env(SCRIPTS_DIR)/load.tcl

# Libraries
# In shift the clock gates' falling arc is read unconditional (flow/gate_arcs.tcl),
# so that the registers behind the gates are clocked and count in the mean clock
# arrival that the port budgets are measured from, as in sign-off.
if {$mode eq "shift"} {
  source $::env(PROJECT_ROOT)/flow/gate_arcs.tcl
  gate_arcs_in_corner_libraries $::env(OBJECTS_DIR)
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)

# Constraints as signed off
# The flow leaves scan_en free so that scan paths get hold repair. The views hold
# it by case analysis, as sign-off does.
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
set sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc

if {$view eq "model"} {
  # The model is written without the constraints' drivers, which write_timing_model
  # would count into every arc (about 25 ps), and without their port delays, which
  # are the chip's to set. Clocks, case analysis and derates stay, and the clock
  # of each input is kept for the arcs below.
  set skipped {set_driving_cell set_input_delay set_output_delay}
  foreach command $skipped {
    rename $command sdc_$command
    proc $command {args} {}
  }
  set ::input_clocks {}
  proc set_input_delay {args} {
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    foreach port [lindex $args end] {
      dict set ::input_clocks [get_full_name $port] $clock
    }
  }
  read_sdc $sdc
  foreach command $skipped {
    rename $command {}
    rename sdc_$command $command
  }
  read_spef -corner $corner $spef
} else {
  # Constraints views and abstract
  # The SPEF is read first, as sign-off reads it, because at_mean_arrival picks
  # the register that each port budget counts from when the SDC runs, and
  # write_sdc keeps that register as the delay's reference pin. The kit has one
  # set of extraction rules, so each corner reads the same SPEF.
  read_spef -corner $corner $spef
  read_sdc $sdc
  write_sdc -no_timestamp $views/${design}_${mode}_$corner.sdc
  if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
  }
  exit
}

# Timing model
# write_timing_model gives the ports, their capacitance and the clock tree paths.
# Its arcs are replaced below: it sets the derates aside, makes no arc for a clock
# that is not defined on a port, and leaves the wire to an output pin in the pin's
# capacitance, which not every reader adds to the load.
set stock $views/${design}_${corner}_stock.lib
write_timing_model -scene $corner -library_name ${design}_$corner $stock

# Every arc is related to clk_core, the block's one clock pin, and counts from its
# rising edge. On the ports of clk_dp and clk_dq the arcs therefore hold the divider
# and clock mux as well as the tree.
set inputs {}
set outputs {}
set output_names {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk_core"} continue
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    lappend inputs $port
  } elseif {$direction eq "output"} {
    lappend outputs $port
    dict set output_names $name 1
  }
}

# Each input is launched at 0 ps on its own clock, as in the constraints. Launched
# on clk_core, a clk_dp register's target latency reads one core period short.
foreach port $inputs {
  set name [get_full_name $port]
  set clock [expr {[dict exists $::input_clocks $name] ? [dict get $::input_clocks $name] : "clk_core"}]
  set_input_delay 0 -clock $clock $port
}

# Input checks, with the derates
# Setup is the data delay less the early capture clock latency plus the setup time,
# hold is the late latency less the early data delay plus the hold time, each the
# worst over the registers that the input reaches. The data delay counts from the
# input's own arrival, which holds the divided clock's latency up to its mux,
# since OpenSTA's source_clk_latency gives 0 for an input.
proc port_arrival {port edge side} {
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  set found ""
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock*" [$path tag]]} continue
    set arrival [$path arrival]
    if {$found eq "" || ($side eq "max" ? $arrival > $found : $arrival < $found)} {
      set found $arrival
    }
  }
  $paths finish
  return $found
}

set checks {}
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
      if {![$end is_check] && ![$end is_latch_check] && ![$end is_path_delay]} continue
      set data [expr {[$end data_arrival_time] - [port_arrival $port $edge [$end min_max]]}]
      set latency [$end target_clk_delay]
      if {[$end min_max] eq "max"} {
        set type setup
        set value [expr {($data - $latency + [$end margin]) * 1e12}]
      } else {
        set type hold
        set value [expr {($latency - $data + [$end margin]) * 1e12}]
      }
      set clock_edge [expr {[[$end target_clk_edge] transition] eq "v" ? "falling" : "rising"}]
      set key [list $name ${type}_$clock_edge $edge]
      if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
        dict set checks $key $value
      }
    }
  }
}

# Clock-to-output at each external load, with the derates
# The table is indexed by the load outside the block, and the wire from the output
# buffer to the pin is in every value, so the output pins get no capacitance.
# The late arrival goes into the model for max analysis, the early one into the
# model for min analysis, because OpenSTA keeps only one arc between two pins.
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set edges {}
foreach load $loads {
  # Each load needs the SPEF read again, because OpenSTA keeps every net's
  # reduced parasitics with the load it had when they were made.
  set_load $load $outputs
  read_spef -corner $corner $spef

  # The path iterator reads the arrivals as they stand, so the search runs first.
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach port $outputs {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach side {max min} {
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^])} [$path tag] -> scene clock mark]} continue
          if {$scene ne $corner || [string match "*(clock*" [$path tag]]} continue
          set clock_edge [expr {$mark eq "^" ? "rising" : "falling"}]
          set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
          set arrival [expr {([$path arrival] - $edge_time) * 1e12}]
          set key [list $name $side $clock_edge $edge $load]
          if {![dict exists $edges $key] || ($side eq "max" ? $arrival > [dict get $edges $key] : $arrival < [dict get $edges $key])} {
            dict set edges $key $arrival
          }
        }
        $paths finish
        dict set edges [list $name $side slew $edge $load] [get_property $port slew_${side}_$edge]
      }
    }
  }
}

# Liberty
proc check_group {indent type rise fall} {
  set text "$indent  timing() {\n$indent    related_pin : \"clk_core\";\n$indent    timing_type : $type;\n"
  foreach {group value} [list rise_constraint $rise fall_constraint $fall] {
    if {$value eq ""} continue
    append text "$indent    $group\(scalar) {\n$indent      values(\"[format %.4f $value]\");\n$indent    }\n"
  }
  return "$text$indent  }\n"
}

proc table {indent group values} {
  global loads
  set numbers [lmap value $values { format %.4f $value }]
  return "$indent    $group\(port_load) {\n$indent      index_1(\"[join $loads {, }]\");\n$indent      values(\"[join $numbers {, }]\");\n$indent    }\n"
}

proc edge_group {indent name side clock_edge} {
  global edges loads
  set text "$indent  timing() {\n$indent    related_pin : \"clk_core\";\n$indent    timing_type : ${clock_edge}_edge;\n"
  foreach {edge delay slew} {rise cell_rise rise_transition fall cell_fall fall_transition} {
    if {![dict exists $edges [list $name $side $clock_edge $edge [lindex $loads 0]]]} continue
    append text [table $indent $delay [lmap load $loads { dict get $edges [list $name $side $clock_edge $edge $load] }]]
    append text [table $indent $slew [lmap load $loads { dict get $edges [list $name $side slew $edge $load] }]]
  }
  return "$text$indent  }\n"
}

set handle [open $stock]
set lines [split [read $handle] "\n"]
close $handle
if {[lsearch -regexp $lines {timing_type\s*:\s*combinational}] >= 0} {
  error "views: $stock has a combinational arc, which the arcs below do not replace"
}
file delete $stock

foreach side {max min} {
  set suffix [expr {$side eq "max" ? "" : "_min"}]
  set text ""
  set pin ""
  set skip 0
  set depth 0
  foreach line $lines {
    set opened [regexp -all {\{} $line]
    set closed [regexp -all {\}} $line]
    if {$skip} {
      incr depth [expr {$opened - $closed}]
      if {$depth <= $skip_depth} { set skip 0 }
      continue
    }
    if {[regexp {^library\s*\(} $line]} {
      set line "library (${design}_$corner$suffix) \{"
    } elseif {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{} $line -> indent pin]} {
      set pin_depth $depth
    } elseif {$pin ne "" && $pin ne "clk_core" && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set skip 1
      set skip_depth $depth
      incr depth $opened
      continue
    } elseif {$pin ne "" && [regexp {^(\s*)capacitance\s*:} $line -> space] && [dict exists $output_names $pin]} {
      set line "${space}capacitance : 0.0000;"
    } elseif {[regexp {^\s*cell\s*\(} $line]} {
      append text "  lu_table_template(port_load) {\n    variable_1 : total_output_net_capacitance;\n"
      append text "    index_1(\"[join $loads {, }]\");\n  }\n"
    }
    incr depth [expr {$opened - $closed}]
    if {$pin ne "" && $depth == $pin_depth} {
      foreach type {setup_rising hold_rising setup_falling hold_falling} {
        set rise [expr {[dict exists $checks [list $pin $type rise]] ? [dict get $checks [list $pin $type rise]] : ""}]
        set fall [expr {[dict exists $checks [list $pin $type fall]] ? [dict get $checks [list $pin $type fall]] : ""}]
        if {$rise ne "" || $fall ne ""} {
          append text [check_group $indent $type $rise $fall]
        }
      }
      foreach clock_edge {rising falling} {
        if {[dict exists $edges [list $pin $side $clock_edge rise [lindex $loads 0]]] ||
            [dict exists $edges [list $pin $side $clock_edge fall [lindex $loads 0]]]} {
          append text [edge_group $indent $pin $side $clock_edge]
        }
      }
      set pin ""
    }
    append text "$line\n"
  }
  set handle [open $views/${design}_$corner$suffix.lib w]
  puts -nonewline $handle $text
  close $handle
}
