#!/bin/sh
# Path classes between the clocks, with exceptions and slack at SS and FF \
exec env PATH_CLASSES_OUT="$1" openroad -no_init -no_splash -exit -threads 3 "$0"

set project [file dirname [file dirname [file normalize [info script]]]]
set results $project/build/aqaba_wpa/results/asap7/aqaba_wpa/base
set work $project/build/scripts/path_classes
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$project/constraints/func.sdc"}]

set clocks {core clk_core dp clk_dp dq clk_dq}
set pairs {core->core core->dp dp->core core->dq dq->core dp->dq dq->dp dp->dp dq->dq}

# Port groups by interface, in and out
set interfaces {
  desc {desc_*} cpl {cpl_*} wdata {wdata_*} ltx {ltx_*} lrx {lrx_*}
  phase {phase_*} scan {scan_in* scan_out* scan_en} mode {scan_mode} reset {rst_*}
}

# Classes that have no paths by design
set empty {
  dp->dq {The write-data and descriptor units exchange nothing directly. Every transport crossing passes through the core domain.}
  dq->dp {The write-data and descriptor units exchange nothing directly. Every transport crossing passes through the core domain.}
  {mode in} {scan_mode is held at 0 by case analysis in func mode.}
}

# Corner sessions, then the table
if {![info exists ::env(CORNER)]} {
  if {![info exists ::env(PATH_CLASSES_OUT)] || $::env(PATH_CLASSES_OUT) eq ""} {
    puts "PATH_CLASSES FAIL no output file given"
    exit 1
  }
  set output [file normalize $::env(PATH_CLASSES_OUT)]
  file mkdir $work
  foreach corner {SS FF} {
    file delete $work/$corner.tcl
    set ::env(CORNER) $corner
    set log $work/$corner.log
    if {[catch {exec openroad -no_init -no_splash -exit -threads 3 [info script] > $log 2>@1}]} {
      catch {puts [exec grep -h "PATH_CLASSES FAIL\\|Error" $log]}
      puts "PATH_CLASSES FAIL the $corner session stopped (see $log)"
      exit 1
    }
    set handle [open $work/$corner.tcl]
    set figures($corner) [read $handle]
    close $handle
  }
  unset ::env(CORNER)

  proc slack {corner class kind} {
    global figures
    set value [lindex [dict get $figures($corner) slack $class $kind] 0]
    return [expr {$value eq "" ? "no path" : [format %.0f $value]}]
  }

  # Launch and capture clock of the worst path found
  proc clocks_of {class} {
    global figures
    foreach corner {SS FF} {
      foreach kind {setup hold} {
        set worst [dict get $figures($corner) slack $class $kind]
        if {$worst ne ""} {
          return "[lindex $worst 1] to [lindex $worst 2]"
        }
      }
    }
    return ""
  }

  # Plain text for a table cell, with trailing underscores and stars escaped
  proc rst_text {text} {
    regsub -all {\*} $text {\\*} text
    regsub -all {_(\W|$)} $text {\\_\1} text
    return $text
  }

  set rows {}
  set failures {}
  set exceptions [dict get $figures(SS) exceptions]
  foreach class [dict keys [dict get $figures(SS) slack]] {
    set found 0
    foreach corner {SS FF} {
      foreach kind {setup hold} {
        if {[dict get $figures($corner) slack $class $kind] ne ""} {
          set found 1
        }
      }
    }
    set listed [dict exists $empty $class]
    if {!$found && !$listed} {
      lappend failures "$class has no paths"
    }
    if {$found && $listed} {
      lappend failures "$class is listed as empty but has paths"
    }
    set applied {}
    set reasons {}
    foreach exception $exceptions {
      if {$class in [dict get $exception classes]} {
        lappend applied [dict get $exception command]
        lappend reasons [dict get $exception reason]
      }
    }
    if {$listed} {
      lappend reasons [dict get $empty $class]
    }
    set applied [expr {$applied eq "" ? "none" : "``[join $applied "``, ``"]``"}]
    lappend rows [list $class [clocks_of $class] $applied [rst_text [join [lsort -unique $reasons] " "]] \
                    [slack SS $class setup] [slack SS $class hold] [slack FF $class setup] [slack FF $class hold]]
  }
  foreach exception $exceptions {
    if {[dict get $exception reason] eq ""} {
      lappend failures "no written reason for '[dict get $exception command]'"
    }
    if {[dict get $exception classes] eq ""} {
      lappend failures "'[dict get $exception command]' matches no class"
    }
  }

  # Table
  set handle [open $output w]
  puts $handle "Path classes"
  puts $handle "============"
  puts $handle ""
  puts $handle "Mode func, [dict get $figures(SS) source]. Slack in ps."
  puts $handle ""
  puts $handle ".. list-table:: Clock tree offsets"
  puts $handle "   :header-rows: 1"
  puts $handle ""
  puts $handle "   * - Clock\n     - Mean insertion SS (ps)\n     - Mean insertion FF (ps)\n     - Offset to clk_core SS (ps)\n     - Offset to clk_core FF (ps)"
  foreach name {clk_core clk_dp clk_dq} {
    set line "   * - $name"
    foreach corner {SS FF} {
      append line [format "\n     - %.0f" [dict get $figures($corner) insertion $name]]
    }
    foreach corner {SS FF} {
      set insertion [dict get $figures($corner) insertion]
      append line [format "\n     - %.0f" [expr {[dict get $insertion $name] - [dict get $insertion clk_core]}]]
    }
    puts $handle $line
  }
  puts $handle ""
  puts $handle ".. list-table:: Path classes"
  puts $handle "   :header-rows: 1"
  puts $handle ""
  puts $handle "   * - Class\n     - Clocks\n     - Exception\n     - Reason\n     - Setup SS\n     - Hold SS\n     - Setup FF\n     - Hold FF"
  foreach row $rows {
    set line "   * - [lindex $row 0]"
    foreach cell [lrange $row 1 end] {
      append line "\n     - [expr {$cell eq "" ? "" : $cell}]"
    }
    puts $handle $line
  }
  close $handle

  foreach row $rows {
    lassign $row class pair applied reason setup_ss hold_ss setup_ff hold_ff
    puts [format "%-10s %-22s setup %8s %8s  hold %8s %8s  %s" $class $pair $setup_ss $setup_ff $hold_ss $hold_ff $applied]
  }
  foreach failure $failures {
    puts "  $failure"
  }
  if {[llength $failures] > 0} {
    puts "PATH_CLASSES FAIL [llength $failures] problems, table in $output"
    exit 1
  }
  puts "PATH_CLASSES PASS [llength $rows] classes, table in $output"
  exit 0
}

# One corner
set corner $::env(CORNER)
proc stop {message} {
  global corner
  puts "$corner PATH_CLASSES FAIL $message"
  exit 1
}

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

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                   OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
                   SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $db

# The clk_core port net drives every register until a tree is built. This is looked
# at before the constraints are read, because propagated clocks without a tree take
# very long to time. The divider flops, their lockup latches and the clock muxes are
# tapped at the root on purpose (flow/pre_cts.tcl) and do not count.
set core_net [[[ord::get_db_block] findBTerm clk_core] getNet]
set direct 0
foreach iterm [$core_net getITerms] {
  if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
  if {[regexp {^(u_clock_reset\.(d[pq]_divider|u_clk_d[pq]_mux)|scan_lockup_)} [[$iterm getInst] getName]]} continue
  incr direct
}
if {$direct > 0} {
  stop "$direct clock pins hang on the clk_core port net, so no tree is built"
}

# Exceptions as the constraints run
# Each exception command is recorded with its file and its text as written, so
# that the comment above it can be found, and with its objects by name.
set recorded {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups set_disable_timing set_case_analysis} {
  rename ::$command ::sdc_$command
  proc ::$command {args} "
    set frame \[info frame -1\]
    set file \[expr {\[dict exists \$frame file\] ? \[dict get \$frame file\] : \$::sdc}\]
    lappend ::recorded \[list $command \$file \[dict get \$frame cmd\] \$args\]
    uplevel 1 \[linsert \$args 0 ::sdc_$command\]
  "
}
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
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    if {[regexp {^(u_clock_reset\.(d[pq]_divider|u_clk_d[pq]_mux)|scan_lockup_)} [[$iterm getInst] getName]]} continue
    incr direct
  }
  if {$direct > 0} {
    stop "$direct clock pins hang on [$root getName], the source net of $name, so no tree is built"
  }
}

set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $db].spef"}]
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Classes of ports
set port_class {}
foreach port [concat [get_ports *]] {
  set name [get_full_name $port]
  set terminal [[ord::get_db_block] findBTerm $name]
  if {$name eq "clk_core" || ($terminal ne "NULL" && [$terminal getSigType] in {POWER GROUND})} {
    continue
  }
  set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
  set class ""
  foreach {interface patterns} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set class "$interface $direction"
      }
    }
    if {$class ne ""} {
      break
    }
  }
  if {$class eq ""} {
    stop "port $name belongs to no interface"
  }
  dict lappend port_class $class $name
}

# Reasons from the comments
set used {}
proc reason_of {file text} {
  global used
  set handle [open $file]
  set sdc_lines [split [read $handle] "\n"]
  close $handle
  set first [string trim [lindex [split $text "\n"] 0]]
  set at -1
  for {set index 0} {$index < [llength $sdc_lines]} {incr index} {
    if {[string trim [lindex $sdc_lines $index]] eq $first && "$file:$index" ni $used} {
      set at $index
      break
    }
  }
  if {$at < 0} {
    return ""
  }
  lappend used "$file:$at"
  set comments {}
  for {set index [expr {$at - 1}]} {$index >= 0} {incr index -1} {
    set line [string trim [lindex $sdc_lines $index]]
    if {$line eq ""} {
      break
    }
    if {[string index $line 0] eq "#"} {
      set comments [linsert $comments 0 [string trim [string range $line 1 end]]]
    }
  }
  if {$comments eq ""} {
    for {set index [expr {$at + 1}]} {$index < [llength $sdc_lines]} {incr index} {
      set line [string trim [lindex $sdc_lines $index]]
      if {[string index $line 0] ne "#"} {
        break
      }
      lappend comments [string trim [string range $line 1 end]]
    }
  }
  set label [lindex $comments 0]
  if {[llength $comments] > 1 && [string first . $label] < 0 && [llength [split $label]] <= 5} {
    set comments [lrange $comments 1 end]
  }
  return [join $comments " "]
}

# Classes an exception touches
# Ports give their interface class, clocks and register pins the clock pairs.
proc names_of {object_list} {
  set names {}
  foreach object $object_list {
    if {[regexp {_p_(Port|Pin|Clock|Instance|Net)$} $object -> kind]} {
      lappend names [list $kind [get_full_name $object]]
    }
  }
  return $names
}
proc clock_short {name} {
  global clocks
  foreach {short long} $clocks {
    if {$long eq $name} {
      return $short
    }
  }
  return ""
}
proc classes_of {command arguments} {
  global port_class pairs
  set sides {from {} to {} other {}}
  set side other
  foreach argument $arguments {
    switch -glob -- $argument {
      -from - -rise_from - -fall_from { set side from; continue }
      -to - -rise_to - -fall_to { set side to; continue }
      -through - -group - -* { set side other; continue }
    }
    foreach named [names_of $argument] {
      dict lappend sides $side $named
    }
  }
  set classes {}
  set launch {}
  set capture {}
  foreach side {from to other} {
    foreach named [dict get $sides $side] {
      lassign $named kind name
      if {$kind eq "Port"} {
        dict for {class members} $port_class {
          if {$name in $members} {
            lappend classes $class
          }
        }
      } elseif {$kind eq "Clock"} {
        lappend [expr {$side eq "to" ? "capture" : "launch"}] [clock_short $name]
      } elseif {$kind eq "Pin" || $kind eq "Instance"} {
        set pin_clocks {}
        if {$kind eq "Pin"} {
          set pin_clocks [get_property [get_pins $name] clocks]
        }
        foreach clock $pin_clocks {
          lappend [expr {$side eq "to" ? "capture" : "launch"}] [clock_short [get_full_name $clock]]
        }
      }
    }
  }
  if {$launch ne "" || $capture ne ""} {
    foreach pair $pairs {
      lassign [split [string map {-> " "} $pair]] from to
      if {($launch eq "" || $from in $launch) && ($capture eq "" || $to in $capture)} {
        lappend classes $pair
      }
    }
  }
  return [lsort -unique $classes]
}

set exceptions {}
foreach record $recorded {
  lassign $record command file text arguments
  lappend exceptions [dict create command [string trim [lindex [split $text "\n"] 0]] \
                        reason [reason_of $file $text] classes [classes_of $command $arguments]]
}

# Worst slack of a query, empty when it finds no path
proc worst {kind arguments} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set result ""
  foreach end $ends {
    set value [get_property $end slack]
    if {[string is double -strict $value] && ($result eq "" || $value < [lindex $result 0])} {
      set launch [get_property $end startpoint_clock]
      set capture [get_property $end endpoint_clock]
      set result [list $value [expr {$launch eq "" ? "-" : [get_full_name $launch]}] [expr {$capture eq "" ? "-" : [get_full_name $capture]}]]
    }
  }
  return $result
}

set slack {}
foreach class [lsort [dict keys $port_class]] {
  set ports [get_ports [dict get $port_class $class]]
  set side [expr {[string match "* in" $class] ? "-from" : "-to"}]
  foreach kind {setup hold} {
    dict set slack $class $kind [worst $kind [list $side $ports]]
  }
}

# Clock pairs without the ports
# Ports are measured above, so they are cut here to keep them out of the pairs.
sdc_set_false_path -from [all_inputs]
sdc_set_false_path -to [all_outputs]
foreach pair $pairs {
  lassign [split [string map {-> " "} $pair]] from to
  foreach kind {setup hold} {
    dict set slack $pair $kind [worst $kind [list -from [get_clocks [dict get $clocks $from]] -to [get_clocks [dict get $clocks $to]]]]
  }
}

# Mean insertion per clock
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
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}
if {$macros ne ""} {
  foreach pin [get_pins -of_objects $macros -filter "direction == input && is_clock == 1"] {
    dict set clock_pins [get_full_name $pin] $pin
  }
}
set arrivals {clk_core {} clk_dp {} clk_dq {}}
foreach pin [dict values $clock_pins] {
  foreach clock [get_property $pin clocks] {
    set name [get_full_name $clock]
    if {[dict exists $arrivals $name]} {
      dict lappend arrivals $name [get_property $pin arrival_max_rise]
    }
  }
}
set insertion {}
foreach name {clk_core clk_dp clk_dq} {
  set values [dict get $arrivals $name]
  if {$values eq ""} {
    stop "$name reaches no register"
  }
  dict set insertion $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set handle [open $work/$corner.tcl w]
puts $handle [dict create source "database [file tail $db], constraints [file tail $sdc], parasitics from $parasitics" \
                exceptions $exceptions slack $slack insertion $insertion]
close $handle
puts "$corner path classes measured on [file tail $db]"
