#!/bin/sh
# Path classes between the clocks in both modes, with exceptions, reasons and slack at SS and FF \
exec env PATH_CLASSES_OUT="$1" openroad -no_init -no_splash -exit -threads "${THREADS:-3}" "$0"

set project [file dirname [file dirname [file normalize [info script]]]]
set results $project/build/aqaba_wpa/results/asap7/aqaba_wpa/base
set work $project/build/scripts/path_classes

set clocks {core clk_core dp clk_dp dq clk_dq}
set pairs {core->core core->dp dp->core core->dq dq->core dp->dq dq->dp dp->dp dq->dq}

# Port groups by interface, in and out
set interfaces {
  desc {desc_*} cpl {cpl_*} wdata {wdata_*} ltx {ltx_*} lrx {lrx_*}
  phase {phase_*} scan {scan_in* scan_out* scan_en} mode {scan_mode} reset {rst_*}
}

# Classes that have no paths by design
set empty {
  {func dp->dq} {The write-data and descriptor units exchange nothing directly. Every transport crossing passes through the core domain.}
  {func dq->dp} {The write-data and descriptor units exchange nothing directly. Every transport crossing passes through the core domain.}
  {func mode in} {scan_mode is held at 0 by case analysis in func mode.}
  {shift dp->dq} {No chain mixes the two trees, and no functional path joins their registers.}
  {shift dq->dp} {No chain mixes the two trees, and no functional path joins their registers.}
  {shift mode in} {scan_mode is held at 1 by case analysis in shift mode.}
}

# Reasons for the plain checks
# @core, @dp and @dq stand for the periods in ns, @ratio_dp and @ratio_dq for the
# divide ratios, as the constraints define them. Port classes get their reason
# from their external delays instead.
set reasons {
  {func core->core} {Paths inside clk_core are single-cycle by design, the tracker's one-cycle allocate-versus-snoop loop included. The plain check over the @core ns period is the requirement.}
  {func dp->dp} {The write-data unit and the buffer write ports take one clk_dp cycle per stage, and the plain check over @dp ns is what they need.}
  {func dq->dq} {The descriptor, splitter and completion units take one clk_dq cycle per stage, and the plain check over @dq ns is what they need.}
  {func core->dp} {Edge-aligned @ratio_dp:1 crossing, so the timer checks setup over one clk_core period (@core ns) and hold on the shared edge. The reset and halt levels for the dp domain can change at any core edge and need exactly that. The release registers are written only at core edges that are clk_dp edges and held for the dp cycle, so they have more time than is checked.}
  {func dp->core} {Edge-aligned @ratio_dp:1 crossing. The arrival report changes at a clk_dp edge and the core takes it at the end of that core cycle (enable dp_first), so setup over one clk_core period (@core ns) is the real requirement. Hold is checked on the shared edge with the offset between the trees.}
  {func core->dq} {Edge-aligned @ratio_dq:1 crossing, so the timer checks setup over one clk_core period (@core ns) and hold on the shared edge. The reset and halt levels can change at any core edge and need exactly that. line_room, retire_count and the statistics are levels and counts written at any core edge, taken at the next clk_dq edge, so one core period is the requirement.}
  {func dq->core} {Edge-aligned @ratio_dq:1 crossing. The line records and cfg_lookahead change at a clk_dq edge and the core takes them at the end of that core cycle (enable dq_first), so setup over one clk_core period (@core ns) is the real requirement. Hold is checked on the shared edge with the offset between the trees.}
  {shift all} {Every register, the dividers' own included, shifts on clk_core at @core ns with scan_en held at 1. A chain link is a single-cycle path, and the plain check is the requirement. This row also holds the SRAM macros, which the tree rows leave out.}
  {shift core->core} {Chain links and functional paths between registers of the clk_core tree, single-cycle at @core ns.}
  {shift dp->dp} {Chain links and functional paths inside the clk_dp tree, which in shift gets clk_core through its mux. Single-cycle at @core ns.}
  {shift dq->dq} {Chain links and functional paths inside the clk_dq tree, which in shift gets clk_core through its mux. Single-cycle at @core ns.}
  {shift core->dp} {No chain crosses trees, so these are the functional crossings. Their D inputs keep setup and hold checks in shift (the scan flops check D whatever scan_en is), and they are timed as plain clk_core paths at @core ns with the offset between the trees.}
  {shift dp->core} {No chain crosses trees, so these are the functional crossings. Their D inputs keep setup and hold checks in shift (the scan flops check D whatever scan_en is), and they are timed as plain clk_core paths at @core ns with the offset between the trees.}
  {shift core->dq} {No chain crosses trees, so these are the functional crossings. Their D inputs keep setup and hold checks in shift (the scan flops check D whatever scan_en is), and they are timed as plain clk_core paths at @core ns with the offset between the trees.}
  {shift dq->core} {No chain crosses trees, so these are the functional crossings. Their D inputs keep setup and hold checks in shift (the scan flops check D whatever scan_en is), and they are timed as plain clk_core paths at @core ns with the offset between the trees.}
}

# Sessions, then the tables
if {![info exists ::env(CORNER)]} {
  if {![info exists ::env(PATH_CLASSES_OUT)] || $::env(PATH_CLASSES_OUT) eq ""} {
    puts "PATH_CLASSES FAIL no output file given"
    exit 1
  }
  set output [file normalize $::env(PATH_CLASSES_OUT)]
  file delete -force $work
  file mkdir $work

  # The func sessions write the registers of each tree, which shift then reads
  foreach mode {func shift} {
    foreach corner {SS FF} {
      set ::env(MODE) $mode
      set ::env(CORNER) $corner
      set log $work/$mode-$corner.log
      if {[catch {exec openroad -no_init -no_splash -exit -threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}] [info script] > $log 2>@1}]} {
        catch {puts [exec grep -h "PATH_CLASSES FAIL\\|Error" $log]}
        puts "PATH_CLASSES FAIL the $mode $corner session stopped (see $log)"
        exit 1
      }
      set handle [open $work/$mode-$corner.tcl]
      set figures($mode,$corner) [read $handle]
      close $handle
    }
  }
  unset ::env(CORNER) ::env(MODE)

  proc slack {mode corner class kind} {
    global figures
    set value [lindex [dict get $figures($mode,$corner) slack $class $kind] 0]
    return [expr {$value eq "" ? "no path" : [format %.0f $value]}]
  }

  # Launch and capture clock of the worst path found
  proc clocks_of {mode class} {
    global figures
    foreach corner {SS FF} {
      foreach kind {setup hold} {
        set worst [dict get $figures($mode,$corner) slack $class $kind]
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

  proc ns {ps} {
    return [format %.1f [expr {$ps / 1000.0}]]
  }

  # Reason of a port class, from the external delays its ports carry
  proc port_reason {mode class} {
    global figures failures
    set budget [dict get $figures($mode,SS) budgets $class]
    if {[dict get $budget missing] ne ""} {
      set missing [dict get $budget missing]
      lappend failures "$mode $class: [llength $missing] ports without an external delay ([lindex $missing 0] first), so no reason can be given"
      return ""
    }
    set direction [expr {[string match "* in" $class] ? "input" : "output"}]
    set sentences {}
    foreach entry [dict get $budget entries] {
      lassign $entry clock period max min referenced
      set origin [expr {$referenced ? "the mean arrival of $clock at the block's registers" : "the ideal $clock edge"}]
      lappend sentences "The $direction delay is $max ps (min $min ps) against $clock, counted from $origin, which leaves [format %.0f [expr {$period - $max}]] ps of the [ns $period] ns period inside the block."
    }
    return "Registered at the block edge. [join $sentences " "]"
  }

  set failures {}
  set tables {}
  foreach mode {func shift} {
    set info [dict get $figures($mode,SS) clocks]
    set core_period [dict get $info clk_core period]
    set substitutions [list @core [ns $core_period]]
    foreach short {dp dq} {
      if {[dict exists $info clk_$short]} {
        set period [dict get $info clk_$short period]
        lappend substitutions @$short [ns $period] @ratio_$short [format %.0f [expr {$period / $core_period}]]
      }
    }

    set rows {}
    set exceptions [dict get $figures($mode,SS) exceptions]
    foreach class [dict keys [dict get $figures($mode,SS) slack]] {
      set found 0
      foreach corner {SS FF} {
        foreach kind {setup hold} {
          if {[dict get $figures($mode,$corner) slack $class $kind] ne ""} {
            set found 1
          }
        }
      }
      set listed [dict exists $empty "$mode $class"]
      if {!$found && !$listed} {
        lappend failures "$mode $class has no paths"
      }
      if {$found && $listed} {
        lappend failures "$mode $class is listed as empty but has paths"
      }

      set applied {}
      set written {}
      foreach exception $exceptions {
        if {$class in [dict get $exception classes]} {
          lappend applied [dict get $exception command]
          if {[dict get $exception reason] ni $written} {
            lappend written [dict get $exception reason]
          }
        }
      }

      # Reason of the plain check
      set plain ""
      if {[dict exists $reasons "$mode $class"]} {
        set plain [string map $substitutions [dict get $reasons "$mode $class"]]
      } elseif {[dict exists $figures($mode,SS) budgets $class] && ![string match "reset *" $class] && ![string match "mode *" $class]} {
        set plain [port_reason $mode $class]
      }

      # A plain crossing is right only while both clocks rise on clk_core rising edges
      if {$mode eq "func" && $applied eq "" && [regexp {^(\w+)->(\w+)$} $class -> from to] && $from ne $to} {
        foreach short [list $from $to] {
          set name [dict get $clocks $short]
          if {![dict exists $info $name]} {
            lappend failures "$mode $class: no clock $name"
            continue
          }
          set rise [dict get $info $name rise]
          set period [dict get $info $name period]
          set turns [expr {$rise / $core_period}]
          set cycles [expr {$period / $core_period}]
          if {abs($turns - round($turns)) > 1e-3 || abs($cycles - round($cycles)) > 1e-3} {
            lappend failures "$mode $class: $name rises at [format %.0f $rise] ps every [format %.0f $period] ps, not on clk_core rising edges, so the plain one-period check does not hold"
          }
        }
      }

      if {$listed} {
        lappend written [dict get $empty "$mode $class"]
      }
      set reason [join [concat [list $plain] $written] " "]
      if {[string trim $reason] eq ""} {
        lappend failures "$mode $class has no written reason"
      }
      set shown [expr {$applied eq "" ? "none" : "``[join $applied "``, ``"]``"}]
      set name [expr {$class eq "all" ? "all registers" : $class}]
      lappend rows [list $name [clocks_of $mode $class] $shown [rst_text [string trim $reason]] \
                      [slack $mode SS $class setup] [slack $mode SS $class hold] [slack $mode FF $class setup] [slack $mode FF $class hold]]
    }
    foreach exception $exceptions {
      if {[dict get $exception reason] eq ""} {
        lappend failures "$mode: no written reason for '[dict get $exception command]'"
      }
      if {[dict get $exception classes] eq ""} {
        lappend failures "$mode: '[dict get $exception command]' matches no class"
      }
    }
    dict set tables $mode $rows

    foreach corner {SS FF} {
      lassign [dict get $figures($mode,$corner) untimed] count total first
      if {$count > 0} {
        lappend failures "$mode $corner: $count of $total register and macro clock pins see no rising clock edge ($first first), so none of their paths is timed"
      }

      # A port budget counts from the mean clock arrival only while its reference
      # register is there with the parasitics that the slack is timed with.
      dict for {name entries} [dict get $figures($mode,$corner) references] {
        foreach entry $entries {
          lassign $entry pin offset
          if {abs($offset) > 2.0} {
            lappend failures [format "%s %s: the port budgets of %s count from %s, %.1f ps from the mean arrival" $mode $corner $name $pin $offset]
          }
        }
      }
    }
  }

  # Generator line
  set shown_db [dict get $figures(func,SS) database]
  if {[string first $project/ $shown_db] == 0} {
    set shown_db [string range $shown_db [string length $project/] end]
  }
  set commit unknown
  catch {set commit [exec git -C $project rev-parse --short HEAD]}
  set changed ""
  catch {set changed [exec git -C $project status --porcelain -- constraints scripts/path_classes.tcl]}
  set state [expr {$changed eq "" ? "" : ", with local changes to the constraints or this script"}]

  # Tables
  set handle [open $output w]
  puts $handle ".. Generated by scripts/path_classes.tcl at commit $commit$state, on $shown_db."
  puts $handle ""
  puts $handle "Path classes"
  puts $handle "============"
  puts $handle ""
  puts $handle "Every clock gate's falling CLK to GCLK arc is read without its ``(ENA) + (!ENA * SE)`` condition,\
    because with scan_en held at 1 the timer would otherwise drop the gate's rising arc and leave its registers unclocked."
  foreach mode {func shift} {
    set source [dict get $figures($mode,SS) source]
    puts $handle ""
    puts $handle "Mode $mode"
    puts $handle [string repeat - [string length "Mode $mode"]]
    puts $handle ""
    if {$mode eq "func"} {
      puts $handle "[string toupper $source 0 0]. Slack in ps, worst path of each class."
    } else {
      puts $handle "[string toupper $source 0 0]. Every register is on clk_core here, so the classes name the\
        func clock tree of each register, and the offsets are between those trees. Slack in ps."
    }
    lassign [dict get $figures($mode,SS) untimed] count total first
    if {$count > 0} {
      puts $handle ""
      puts $handle "No rising clock edge reaches $count of the $total register and macro clock pins\
        (``$first``, for example), so their paths are missing from the rows below, and the means leave them out."
    }
    puts $handle ""
    puts $handle ".. list-table:: Clock tree offsets, mode $mode"
    puts $handle "   :header-rows: 1"
    puts $handle ""
    set label [expr {$mode eq "func" ? "Clock" : "Tree (func clock)"}]
    puts $handle "   * - $label\n     - Mean insertion SS (ps)\n     - Mean insertion FF (ps)\n     - Offset to clk_core SS (ps)\n     - Offset to clk_core FF (ps)"
    foreach name {clk_core clk_dp clk_dq} {
      set line "   * - $name"
      foreach corner {SS FF} {
        append line [format "\n     - %.0f" [dict get $figures($mode,$corner) insertion $name]]
      }
      foreach corner {SS FF} {
        set insertion [dict get $figures($mode,$corner) insertion]
        append line [format "\n     - %.0f" [expr {[dict get $insertion $name] - [dict get $insertion clk_core]}]]
      }
      puts $handle $line
    }
    puts $handle ""
    puts $handle ".. list-table:: Registers the port budgets count from, mode $mode"
    puts $handle "   :header-rows: 1"
    puts $handle ""
    puts $handle "   * - Clock\n     - Register SS\n     - From the mean SS (ps)\n     - Register FF\n     - From the mean FF (ps)"
    foreach name [dict keys [dict get $figures($mode,SS) references]] {
      set line "   * - $name"
      foreach corner {SS FF} {
        set entries [dict get $figures($mode,$corner) references $name]
        set pins [lmap entry $entries {string cat `` [lindex $entry 0] ``}]
        set offsets [lmap entry $entries {format %.1f [expr {abs([lindex $entry 1]) < 0.05 ? 0.0 : [lindex $entry 1]}]}]
        append line "\n     - [join $pins ", "]\n     - [join $offsets ", "]"
      }
      puts $handle $line
    }
    puts $handle ""
    puts $handle ".. list-table:: Path classes, mode $mode"
    puts $handle "   :header-rows: 1"
    puts $handle ""
    puts $handle "   * - Class\n     - Clocks\n     - Exception\n     - Reason\n     - Setup SS\n     - Hold SS\n     - Setup FF\n     - Hold FF"
    foreach row [dict get $tables $mode] {
      set line "   * - [lindex $row 0]"
      foreach cell [lrange $row 1 end] {
        append line "\n     - $cell"
      }
      puts $handle $line
    }
  }
  close $handle

  foreach mode {func shift} {
    foreach row [dict get $tables $mode] {
      lassign $row class pair applied reason setup_ss hold_ss setup_ff hold_ff
      puts [format "%-5s %-13s %-22s setup %8s %8s  hold %8s %8s  %s" $mode $class $pair $setup_ss $setup_ff $hold_ss $hold_ff $applied]
    }
  }
  foreach failure $failures {
    puts "  $failure"
  }
  set count [expr {[llength [dict get $tables func]] + [llength [dict get $tables shift]]}]
  if {[llength $failures] > 0} {
    puts "PATH_CLASSES FAIL [llength $failures] problems, table in $output"
    exit 1
  }
  puts "PATH_CLASSES PASS $count classes in func and shift, each with its reason, table in $output"
  exit 0
}

# One mode at one corner
set corner $::env(CORNER)
set mode $::env(MODE)
proc stop {message} {
  global corner mode
  puts "$mode $corner PATH_CLASSES FAIL $message"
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
if {$mode eq "func"} {
  set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$project/constraints/func.sdc"}]
  set mode_clocks {clk_core clk_dp clk_dq}
} else {
  set sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "$project/constraints/shift.sdc"}]
  set mode_clocks {clk_core}
}

# Clock gate arcs
# The sessions read the sequential libraries with every clock gate's falling arc
# unconditional, because with scan_en held at 1 the timer otherwise drops the
# gates' rising arcs and leaves their registers unclocked (flow/gate_arcs.tcl).
source $project/flow/gate_arcs.tcl

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $work/liberty
foreach vt {L R SL} {
  foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                   OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
                   SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
    set library $lib_dir/asap7sc7p5t_$group
    if {[string match SEQ_* $group]} {
      set derived $work/liberty/$mode-asap7sc7p5t_$group
      if {[catch {gate_arcs_unconditional $library $derived} changed]} {
        stop $changed
      }
      puts "$changed clock gate arcs made unconditional in $group"
      set library $derived
    }
    read_liberty $library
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

# Parasitics
# They are read before the constraints, as sign-off reads them, because
# at_mean_arrival picks the reference register of every port budget from the
# clock arrivals at the time the SDC runs. Without wires it picks a register
# whose clock comes early once the wires are read.
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $db].spef"}]
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Exceptions and port delays as the constraints run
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
set delays {input {} output {}}
set references {}
proc record_delay {direction arguments} {
  global delays references
  set clock ""
  set referenced 0
  set reference ""
  set sides {max min}
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock {
        set clock [lindex $arguments [incr index]]
        if {[regexp {_p_Clock$} $clock]} {
          set clock [get_full_name $clock]
        }
      }
      -reference_pin {
        set reference [lindex $arguments [incr index]]
        set referenced 1
      }
      -max { set sides max }
      -min { set sides min }
      default {
        if {[string is double -strict $word] || [string index $word 0] ne "-"} {
          lappend positional $word
        }
      }
    }
  }
  lassign $positional value objects
  if {$referenced} {
    set reference [expr {[regexp {_p_Pin$} $reference] ? [get_full_name $reference] : $reference}]
    if {![dict exists $references $clock] || $reference ni [dict get $references $clock]} {
      dict lappend references $clock $reference
    }
  }
  foreach object $objects {
    set name [expr {[regexp {_p_(Port|Pin)$} $object] ? [get_full_name $object] : $object}]
    foreach side $sides {
      dict set delays $direction $name $side $value
    }
    dict set delays $direction $name clock $clock
    dict set delays $direction $name referenced $referenced
  }
}
foreach direction {input output} {
  rename ::set_${direction}_delay ::sdc_set_${direction}_delay
  proc ::set_${direction}_delay {args} "
    record_delay $direction \$args
    uplevel 1 \[linsert \$args 0 ::sdc_set_${direction}_delay\]
  "
}
set ::clock_tree_built 1
read_sdc $sdc

# Clock tree
# A built tree leaves no clock pin of a register or clock gate on the net at a
# clock's source.
set block [ord::get_db_block]
foreach name $mode_clocks {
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

# Period and first rising edge of each clock, in ps
set clock_info {}
foreach clock [all_clocks] {
  set waveform [$clock waveform]
  dict set clock_info [get_full_name $clock] period [sta::time_sta_ui [$clock period]]
  dict set clock_info [get_full_name $clock] rise [sta::time_sta_ui [lindex $waveform 0]]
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

# External delays of each port class
set budgets {}
dict for {class members} $port_class {
  set direction [expr {[string match "* in" $class] ? "input" : "output"}]
  set entries {}
  set missing {}
  foreach name $members {
    if {![dict exists $delays $direction $name max] || ![dict exists $delays $direction $name min]} {
      lappend missing $name
      continue
    }
    set clock [dict get $delays $direction $name clock]
    set period [expr {[dict exists $clock_info $clock] ? [dict get $clock_info $clock period] : 0}]
    set entry [list $clock $period [dict get $delays $direction $name max] [dict get $delays $direction $name min] \
                 [dict get $delays $direction $name referenced]]
    if {$entry ni $entries} {
      lappend entries $entry
    }
  }
  dict set budgets $class [dict create entries $entries missing $missing]
}

# Reasons from the comments
# The comment block right above a command is its reason. A command with none takes
# the comments of its paragraph, and a bare label heading them is dropped.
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
    if {[string index $line 0] ne "#"} {
      break
    }
    set comments [linsert $comments 0 [string trim [string range $line 1 end]]]
  }
  if {$comments eq ""} {
    for {set index [expr {$at - 1}]} {$index >= 0} {incr index -1} {
      set line [string trim [lindex $sdc_lines $index]]
      if {$line eq ""} {
        break
      }
      if {[string index $line 0] eq "#"} {
        set comments [linsert $comments 0 [string trim [string range $line 1 end]]]
      }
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

# Clock pins of the registers and macros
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
set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
  dict set register_pins [get_full_name $pin] 1
}
if {$macros ne ""} {
  foreach pin [get_pins -of_objects $macros -filter "direction == input && is_clock == 1"] {
    dict set clock_pins [get_full_name $pin] $pin
  }
}

# Trees
# In func each clock pin belongs to the tree of its one clock. Shift reads the
# trees that func wrote, since every pin has clk_core there.
set untimed {}
if {$mode eq "func"} {
  set trees {clk_core {registers {} pins {}} clk_dp {registers {} pins {}} clk_dq {registers {} pins {}}}
  dict for {name pin} $clock_pins {
    set pin_clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {$pin_clocks eq ""} {
      lappend untimed $name
      continue
    }
    if {[llength $pin_clocks] != 1 || ![dict exists $trees [lindex $pin_clocks 0]]} {
      stop "$name has the clocks '$pin_clocks', not one of clk_core, clk_dp and clk_dq"
    }
    dict with trees [lindex $pin_clocks 0] {
      lappend pins $name
      if {[dict exists $register_pins $name]} {
        lappend registers [get_full_name [$pin instance]]
      }
    }
  }
  set handle [open $work/trees.tcl w]
  puts $handle $trees
  close $handle
} else {
  if {![file exists $work/trees.tcl]} {
    stop "no register trees from the func session"
  }
  set handle [open $work/trees.tcl]
  set trees [read $handle]
  close $handle
}

# Clock pairs without the ports
# Ports are measured above, so they are cut here to keep them out of the pairs.
sdc_set_false_path -from [all_inputs]
sdc_set_false_path -to [all_outputs]
if {$mode eq "func"} {
  foreach pair $pairs {
    lassign [split [string map {-> " "} $pair]] from to
    foreach kind {setup hold} {
      dict set slack $pair $kind [worst $kind [list -from [get_clocks [dict get $clocks $from]] -to [get_clocks [dict get $clocks $to]]]]
    }
  }
} else {
  set members {}
  foreach {short name} $clocks {
    dict set members $short [lmap register [lsort -unique [dict get $trees $name registers]] {sta::find_instance $register}]
    if {[llength [dict get $members $short]] == 0 || "NULL" in [dict get $members $short]} {
      stop "the registers of the $name tree are not all found"
    }
  }
  foreach kind {setup hold} {
    dict set slack all $kind [worst $kind [list -from [get_clocks clk_core] -to [get_clocks clk_core]]]
  }
  foreach pair $pairs {
    lassign [split [string map {-> " "} $pair]] from to
    foreach kind {setup hold} {
      dict set slack $pair $kind [worst $kind [list -from [dict get $members $from] -to [dict get $members $to]]]
    }
  }
}

# Mean insertion of each func clock, or in shift of each func clock's tree
# A clock pin that its clock's rising edge does not reach has none of its paths
# timed, so such pins are counted and kept out of the means.
set insertion {}
set counted [dict size $clock_pins]
foreach name {clk_core clk_dp clk_dq} {
  set expected [expr {$mode eq "func" ? $name : "clk_core"}]
  set values {}
  foreach pin_name [dict get $trees $name pins] {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
      stop "no pin $pin_name"
    }
    set value [get_property $pin arrival_max_rise]
    if {$expected ni [lmap clock [get_property $pin clocks] {get_full_name $clock}] || \
          ![string is double -strict $value] || $value < -1e30} {
      lappend untimed $pin_name
    } else {
      lappend values $value
    }
  }
  if {$values eq ""} {
    stop "no rising edge of $expected reaches the $name tree"
  }
  dict set insertion $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Registers the port budgets count from
# Each is the register nearest its clock's mean arrival when the constraints run,
# and is measured here against that mean with this session's parasitics.
set offsets {}
dict for {clock pins} $references {
  set mean [mean_clock_arrival $clock]
  foreach pin_name $pins {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
      stop "no reference pin $pin_name"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      stop "no rising edge of $clock reaches the reference pin $pin_name"
    }
    set edge [dict get $clock_info $clock rise]
    dict lappend offsets $clock [list $pin_name [expr {($early + $late) / 2.0 - $edge - $mean}]]
  }
}

set handle [open $work/$mode-$corner.tcl w]
puts $handle [dict create source "database [file tail $db], constraints [file tail $sdc], parasitics from $parasitics" \
                database [expr {[file pathtype $db] eq "relative" ? [file join [pwd] $db] : $db}] exceptions $exceptions slack $slack insertion $insertion \
                budgets $budgets clocks $clock_info references $offsets \
                untimed [list [llength $untimed] $counted [lindex [lsort $untimed] 0]]]
close $handle
puts "$mode $corner path classes measured on [file tail $db]"
