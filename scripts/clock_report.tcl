#!/bin/sh
# Clock insertion delay, skew and SLVT share against the block's limits \
exec openroad -no_init -no_splash -exit -threads 3 "$0"

set project [file dirname [file dirname [file normalize [info script]]]]
set results $project/build/aqaba_wpa/results/asap7/aqaba_wpa/base
set work $project/build/scripts/clock_report

# One session per corner
# Each corner is read in an openroad session of its own, because a generated
# clock's latency mixes the corners when several are loaded together.
if {![info exists ::env(CORNER)]} {
  set failed 0
  file mkdir $work
  foreach corner {SS FF} {
    set ::env(CORNER) $corner
    set log $work/$corner.log
    if {[catch {exec openroad -no_init -no_splash -exit -threads 3 [info script] > $log 2>@1}]} {
      set failed 1
    }
    set shown 0
    foreach line [split [exec cat $log] "\n"] {
      if {[string match "$corner *" $line] || [string match "Error*" $line]} {
        puts $line
        set shown 1
      }
    }
    if {!$shown} {
      puts "$corner CLOCK_REPORT FAIL the session printed nothing (see $log)"
      set failed 1
    }
  }
  unset ::env(CORNER)
  puts [expr {$failed ? "CLOCK_REPORT FAIL" : "CLOCK_REPORT PASS"}]
  exit $failed
}

set corner $::env(CORNER)
set failures 0

proc judge {label value limit unit} {
  global failures corner
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%-3s %-34s %8.1f %-2s limit %5.1f  %s" $corner $label $value $unit $limit $verdict]
}

proc stop {message} {
  global corner
  puts "$corner CLOCK_REPORT FAIL $message"
  exit 1
}

# Database
if {[info exists ::env(DB)]} {
  set db $::env(DB)
} else {
  set db ""
  foreach stage {6_final 5_route 4_cts} {
    if {[file exists $results/$stage.odb]} {
      set db $results/$stage.odb
      break
    }
  }
}
if {$db eq "" || ![file exists $db]} {
  stop "no database with a clock tree (set DB)"
}

# Liberty of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {SS SS FF FF} $corner]
foreach vt {L R SL} {
  foreach group [list AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
                   OA_${vt}VT_${process}_nldm_211120.lib.gz SEQ_${vt}VT_${process}_nldm_220123.lib \
                   SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_db $db

# The clk_core port net drives every register until a tree is built. This is looked
# at before the constraints are read, because propagated clocks without a tree take
# very long to time.
# The divider flops and their scan lockup latches are the exception: the flow taps
# them at the root on purpose.
set core_net [[[ord::get_db_block] findBTerm clk_core] getNet]
set direct 0
foreach iterm [$core_net getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![regexp {^(u_clock_reset\.d[pq]_divider|scan_lockup_)} [[$iterm getInst] getName]]} {
    incr direct
  }
}
if {$direct > 0} {
  stop "$direct clock pins hang on the clk_core port net, so no tree is built"
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$project/constraints/func.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc

# Clock tree
# A built tree leaves no clock pin of a register or clock gate on the net at a
# clock's source.
set block [ord::get_db_block]
foreach name {clk_core clk_dp clk_dq} {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    stop "no clock $name in $sdc"
  }
  if {![get_property $clock is_propagated]} {
    stop "$name is not propagated"
  }
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  set port [$block findBTerm $source]
  if {$port ne "NULL"} {
    set root [$port getNet]
  } else {
    set root [$block findNet [get_full_name [get_nets -of_objects [get_pins $source]]]]
  }
  if {$root eq "NULL"} {
    stop "no net at the source of $name"
  }
  set direct 0
  foreach iterm [$root getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![regexp {^(u_clock_reset\.d[pq]_divider|scan_lockup_)} [[$iterm getInst] getName]]} {
      incr direct
    }
  }
  if {$direct > 0} {
    stop "$direct clock pins hang on [$root getName], the source net of $name, so no tree is built"
  }
}

# Parasitics
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $db].spef"}]
if {[info exists ::env(SPEF)] && ![file exists $spef]} {
  stop "no SPEF $spef"
}
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} else {
  # Clock wires are estimated on M5, as the tree is built (flow/pre_cts.tcl). The
  # platform's clock figure of 51 ohm/um put run 7's latest clk_core sink at 625 ps,
  # where M5 gave 525 and the global routing of that tree 412.
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires on M5"
}
puts "$corner database [file tail $db], constraints [file tail $sdc], parasitics from $parasitics"

# Limits
set skew_limit 80.0
set insertion_limit {clk_core 350.0 clk_dp 420.0 clk_dq 420.0}
set slvt_limit 35.0

# Register clock pins by the clock that reaches them
# The macros' write clock pins are not register clock pins to the timer, so every
# clock input of a macro is added.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
set macros [concat {*}[lmap master [dict keys $macros] {get_cells * -filter "ref_name == $master"}]]
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}
if {$macros ne ""} {
  foreach pin [get_pins -of_objects $macros -filter "direction == input && is_clock == 1"] {
    dict set clock_pins [get_full_name $pin] $pin
  }
}
set sinks {clk_core {} clk_dp {} clk_dq {}}
foreach pin [dict values $clock_pins] {
  foreach clock [get_property $pin clocks] {
    set name [get_full_name $clock]
    if {[dict exists $sinks $name]} {
      dict lappend sinks $name $pin
    }
  }
}

# Insertion and skew per clock
# Latency is the late arrival of the rising edge at each register clock pin, from
# the clk_core port and with the constraints' derates, so for the divided clocks it
# includes the divider flop and the clock mux. All three clocks rise at time 0.
# Skew is judged over every sink. The divider flops and their lockup latches are
# tapped at the root on purpose, so the skew of the tree below the root is also
# printed without them. Their data paths (the next state from the phase flops,
# and the latch in shift) are timed with this offset like any other path.
foreach name {clk_core clk_dp clk_dq} {
  set pins [dict get $sinks $name]
  if {[llength $pins] == 0} {
    stop "$name reaches no register"
  }

  set latencies {}
  set balanced {}
  set root_taps {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      stop "no clock arrival at [get_full_name $pin]"
    }
    lappend latencies $arrival
    if {[regexp {^(u_clock_reset\.d[pq]_divider|scan_lockup_)} [get_full_name $pin]]} {
      lappend root_taps $arrival
    } else {
      lappend balanced $arrival
    }
  }
  set latencies [lsort -real $latencies]
  set balanced [lsort -real $balanced]
  set high [lindex $latencies end]
  set mean [expr {[tcl::mathop::+ {*}$balanced] / [llength $balanced]}]
  puts [format "%-3s %-8s %5d sinks, insertion min %.1f mean %.1f max %.1f ps" $corner $name \
    [llength $balanced] [lindex $balanced 0] $mean [lindex $balanced end]]
  if {[llength $root_taps]} {
    puts [format "%-3s %-8s %5d divider flops and lockup latches at the root, %.1f to %.1f ps" $corner $name \
      [llength $root_taps] [lindex [lsort -real $root_taps] 0] [lindex [lsort -real $root_taps] end]]
    puts [format "%-3s %-8s skew without the root taps %.1f ps" $corner $name \
      [expr {[lindex $balanced end] - [lindex $balanced 0]}]]
  }
  judge "$name insertion (max)" $high [dict get $insertion_limit $name] ps
  judge "$name skew" [expr {$high - [lindex $latencies 0]}] $skew_limit ps
}

# SLVT share
# Fill, decap and tap cells and the macros are left out of the count.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr cells
  if {$flavour eq "SL"} {
    incr slvt
  }
}
if {$cells == 0} {
  stop "no standard cells in [file tail $db]"
}
puts [format "%-3s SLVT %d of %d standard cells" $corner $slvt $cells]
judge "SLVT share" [expr {100.0 * $slvt / $cells}] $slvt_limit %

if {$failures > 0} {
  puts "$corner CLOCK_REPORT FAIL $failures figures over their limits"
  exit 1
}
puts "$corner CLOCK_REPORT PASS"
