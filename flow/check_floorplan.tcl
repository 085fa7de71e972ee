# Placed database against the floorplan and scan rules
# openroad -exit -no_init flow/check_floorplan.tcl, from the project root.
# CHECK_RESULTS (the flow's results folder) and SPINE_ORDER may be set in the environment.

set results build/aqaba_wpa/results/asap7/aqaba_wpa/base
if {[info exists ::env(CHECK_RESULTS)]} { set results $::env(CHECK_RESULTS) }
set spine_file flow/spine_order.txt
if {[info exists ::env(SPINE_ORDER)]} { set spine_file $::env(SPINE_ORDER) }

set passed 0
set failed 0
proc verdict {ok what} {
  global passed failed
  if {$ok} {
    puts "PASS $what"
    incr passed
  } else {
    puts "FAIL $what"
    incr failed
  }
}

# Flow settings
set settings [dict create]
set config [open flow/config.mk]
while {[gets $config line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} { dict set settings $name [string trim $value] }
}
close $config
proc setting {name} { return [dict get $::settings $name] }

# Generated clock roots from the functional SDC
set roots [dict create]
set sdc [open constraints/func.sdc]
set text [read $sdc]
close $sdc
foreach {-> clock pin} [regexp -all -inline {create_generated_clock -name (\w+)[^\[]*\[get_ports[^\]]*\][^\n]*\n[^\n]*\[get_pins ([^\]/]+)/} $text] {
  dict set roots $pin $clock
}

set dbu 1
proc um {value} { return [expr {double($value) / $::dbu}] }
proc is_tap {master} { return [string match TAPCELL* [$master getName]] }

# Start utilization, on the floorplan
set start [odb::dbDatabase_create]
odb::read_db $start $results/2_floorplan.odb
set block [[$start getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_tap $master]} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
# The outline is held from RTL freeze, so later netlists may move the start
# utilization a little off the 52% that sized it.
verdict [expr {abs($utilization - [setting START_UTILIZATION]) <= 2.0}] \
  [format "start utilization %.1f%% in the held outline (target %s%%, within 2 points)" $utilization [setting START_UTILIZATION]]

# Supply via stacks on the M3 tracks: every V2 cut of VDD and VSS is centred on
# an M3 track, so that the stack's M3 pad keeps the kit's 18 nm from a wire on
# the next track but one (flow/pdn.tcl)
set m3_x [[$block findTrackGrid [[$start getTech] findLayer M3]] getGridX]
set m3_origin [lindex $m3_x 0]
set m3_pitch [expr {[lindex $m3_x 1] - $m3_origin}]
set cuts 0
set off_track {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [$wire getBlockVia]
      if {$via eq "NULL"} { set via [$wire getTechVia] }
      lassign [$wire getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] ne "V2"} continue
        incr cuts
        set center [expr {$via_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set offset [expr {fmod($center - $m3_origin, $m3_pitch)}]
        if {$offset != 0} { lappend off_track [format "%s at (%.3f, %.3f) um, %.1f nm off" $name [um $center] [um $via_y] [expr {1000.0 * [um $offset]}]] }
      }
    }
  }
}
verdict [expr {$cuts > 0 && ![llength $off_track]}] \
  "[llength $off_track] of $cuts supply V2 cuts off the M3 tracks ([join [lrange $off_track 0 2] {; }])"
odb::dbDatabase_destroy $start

# Placed database
read_db $results/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($ratio - 2.5) < 0.01}] \
  [format "outline %.2f x %.2f um is 5:2 with the long side south" [um [$die dx]] [um [$die dy]]]

# Held outline: the die and core of the Floorplan settings, within the
# specification's die area limit of 36,600 um2
set held_die [lmap value [setting DIE_AREA] {expr {round($value * $dbu)}}]
set held_core [lmap value [setting CORE_AREA] {expr {round($value * $dbu)}}]
verdict [expr {$held_die eq [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] && \
               $held_core eq [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]}] \
  "die and core are the held outline ([setting DIE_AREA]; [setting CORE_AREA])"
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
verdict [expr {$die_area <= 36600.0}] [format "die area %.1f um2 (at most 36,600)" $die_area]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# Keep-outs
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $halo_x}]
  set y1 [expr {[$box yMin] - $halo_y}]
  set x2 [expr {[$box xMax] + $halo_x}]
  set y2 [expr {[$box yMax] + $halo_y}]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMax] > $x1 && [$other xMin] < $x2 && [$other yMax] > $y1 && [$other yMin] < $y2} {
      lappend intruders "[$cell getName] at [$macro getName]"
    }
  }
}
verdict [expr {![llength $intruders]}] "no cell inside a macro keep-out of [setting MACRO_ROWS_HALO_X] um ([llength $intruders] found: [lrange $intruders 0 4])"

# Pin sides and spine order
set buses [dict create]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_ports
  set port [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $port -> name index]} {
    dict lappend buses $name [list $index $bterm]
  } else {
    dict lappend buses $port [list 0 $bterm]
  }
}
set order [dict create south {} west {}]
set listed 0
set spine [open $spine_file]
while {[gets $spine line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  foreach name [lassign $line edge group] {
    if {![dict exists $buses $name]} {
      verdict 0 "spine order names a port that does not exist: $name"
      continue
    }
    foreach bit [lsort -integer -index 0 [dict get $buses $name]] {
      dict lappend order $edge [lindex $bit 1]
      incr listed
    }
  }
}
close $spine
verdict [expr {$listed == $signal_ports}] "spine order lists $listed of $signal_ports signal and clock ports"

foreach {edge layers axis} {south {M5 M7} 0 west {M4 M6} 1} {
  set wrong {}
  set last -1
  set index 0
  foreach bterm [dict get $order $edge] {
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set at [expr {$edge eq "south" ? [$box yMin] == [$die yMin] : [$box xMin] == [$die xMin]}]
    set position [expr {$axis ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    if {[$pin getPlacementStatus] eq "NONE" || !$at || $layer ne [lindex $layers [expr {$index % 2}]] || $position <= $last} {
      lappend wrong [$bterm getName]
    }
    set last $position
    incr index
  }
  verdict [expr {![llength $wrong]}] "$edge edge: [llength [dict get $order $edge]] pins in spine order on [join $layers /] ([llength $wrong] out of place: [lrange $wrong 0 4])"
}

# Macro row
# Sorted west to east, each MY macro faces an R0 macro across its pin channel,
# or stands alone with its channel free. Every macro is flush with the core's north edge.
set row [lsort -integer -index 0 [lmap macro $macros { list [[$macro getBBox] xMin] $macro }]]
set channel [expr {round([setting MACRO_CHANNEL] * $dbu)}]
set faults {}
for {set index 0} {$index < [llength $row]} {incr index} {
  set macro [lindex $row $index 1]
  set box [$macro getBBox]
  if {[$core yMax] - [$box yMax] > 0.27 * $dbu} { lappend faults "[$macro getName] not at the north edge" }
  set next [lindex $row [expr {$index + 1}] 1]
  switch [$macro getOrient] {
    MY {
      if {$next ne "" && [$next getOrient] eq "R0"} {
        set gap [expr {[[$next getBBox] xMin] - [$box xMax]}]
        if {abs($gap - $channel) > 0.1 * $dbu} { lappend faults "[$macro getName] faces its pair across [um $gap] um" }
        incr index
      } elseif {$next ne "" && [[$next getBBox] xMin] - [$box xMax] < $channel - 0.1 * $dbu} {
        lappend faults "[$macro getName] has no free channel"
      }
    }
    default { lappend faults "[$macro getName] is [$macro getOrient] without an MY macro west of it" }
  }
}
verdict [expr {[llength $macros] == 13 && ![llength $faults]}] \
  "[llength $macros] macros in facing pairs along the north edge ([join [lrange $faults 0 3] {; }])"

# Routing layers
verdict [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M7"}] \
  "flow routes signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] { if {[[$shape getTechLayer] getRoutingLevel] > 7} { lappend high [$net getName] } }
}
verdict [expr {![llength $high]}] "no signal wire above M7 ([llength [lsort -unique $high]] nets)"
set supply {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { lappend supply [[$box getTechLayer] getName] }
    }
  }
}
set supply [lsort -unique $supply]
verdict [expr {[llength $supply] && [llength [lsearch -all -inline -not -regexp $supply {^M[89]$}]] == 0}] \
  "supply pins on M8 and M9 only ($supply)"

# Scan chains
# Each chain is traced in the netlist from scan_in through SI and QN to scan_out.
proc driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

proc clock_of {inst} {
  global roots
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set source [driver $net]
    if {$source eq ""} { return "undriven" }
    set cell [$source getInst]
    if {[dict exists $roots [$cell getName]]} { return [dict get $roots [$cell getName]] }
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return "$master"
    }
  }
  return "too deep"
}

set first_stages {}
foreach port {rst_core_n rst_dp_n rst_dq_n} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} { dict set first_stages [$iterm getInst] 1 }
  }
}

set flops {}
foreach cell $cells {
  set name [[$cell getMaster] getName]
  # The lockup latches behind the divider flops are the only latches allowed.
  if {[regexp {^(DFF|DHL|DLL)} $name] && !([string match DLL* $name] && [string match scan_lockup_* [$cell getName]])} {
    lappend faults_scan [$cell getName]
  }
  if {[string match SDFH* $name]} { dict set flops $cell 0 }
}
verdict [expr {![info exists faults_scan]}] "every flop is a scan flop"

# The next scan flop or scan_out beyond a net, through the buffers that repair added
proc next_stage {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list out $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set found [next_stage [[$inst findITerm Y] getNet]]
      if {[llength $found]} { return $found }
    }
    # A lockup latch leads straight on to the next scan flop.
    if {[string match scan_lockup_* [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
      set found [next_stage [[$inst findITerm Q] getNet]]
      if {[lindex $found 0] eq "flop"} { return $found }
    }
  }
  return {}
}

set chains 0
set problems {}
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last ""
  set ends_out 0
  while {$net ne "NULL"} {
    lassign [next_stage $net] kind next
    if {$kind eq "out"} { set ends_out 1 }
    if {$kind ne "flop"} break
    incr length
    dict set clocks [clock_of $next] 1
    dict incr flops $next
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {$length == 0} continue
  incr chains
  lappend lengths $length
  if {!$ends_out} { lappend problems "chain $index does not reach a scan_out" }
  if {[dict size $clocks] != 1 || [lindex [dict keys $clocks] 0] ni {clk_core clk_dp clk_dq}} {
    lappend problems "chain $index mixes clocks [dict keys $clocks]"
  }
  if {$length > [setting SCAN_CHAIN_LENGTH]} { lappend problems "chain $index holds $length flops" }
  if {[dict exists $first_stages $last]} { lappend problems "chain $index ends on synchronizer first stage [$last getName]" }
}
set unchained [llength [lsearch -all -exact [dict values $flops] 0]]
verdict [expr {$chains == [setting SCAN_CHAINS] && ![llength $problems] && !$unchained}] \
  "$chains scan chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, one clock each, $unchained flops unchained ([join [lrange $problems 0 3] {; }])"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
