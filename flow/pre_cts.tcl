# Clock tree preparation

# Clock wire estimate
# The platform estimates clock wires at 51 ohm/um, but clock nets route on M4 and
# above, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# SRAM clock pins off their nets
# Left on, they would get a macro tree of their own that arrives well ahead of the
# registers they talk to. They go back on the register tree in flow/post_cts.tcl.
# Hook scripts are sourced inside a proc, so the list is global.
set macros [get_cells * -filter "ref_name =~ fakeregfile_*"]
set ::macro_clock_pins {}
foreach pin [get_pins -of_objects $macros -filter "direction == input && is_clock == 1"] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "pre_cts: [get_full_name $pin] has no clock net" }
  lappend ::macro_clock_pins [list $iterm [$net getName]]
  $iterm disconnect
}
if {[llength $::macro_clock_pins] != 2 * [llength $macros] || ![llength $macros]} {
  error "pre_cts: [llength $::macro_clock_pins] clock pins on [llength $macros] macros"
}
puts "Clock tree: [llength $::macro_clock_pins] clock pins of [llength $macros] macros taken off their nets"

# Dividers off their net
# A divided clock starts at its divider flop, which feeds the clock mux through an
# inverter. Balanced with the registers, the flop would put the whole clk_core
# insertion ahead of the divided tree, so it is taken off here and tapped at the
# root of clk_core in flow/post_cts.tcl. The inverter and the mux are held beside
# the flop, because the tree builder moves the mux towards its loads and leaves a
# long unbuffered wire behind the inverter.
proc divider_paths {source} {
  set found {}
  set pending [list [list [[sta::sta_to_db_pin $source] getInst]]]
  while {[llength $pending]} {
    set pending [lassign $pending path]
    foreach iterm [[lindex $path 0] getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend found [linsert $path 0 $cell]
      } elseif {[regexp {^(INV|BUF)} $master]} {
        lappend pending [linsert $path 0 $cell]
      }
    }
  }
  return $found
}

# The flops and their cells go in the rows next to the clk_core pin, so the port
# net stays short. Placed where global placement left them (run 5, up to 87 um away),
# they loaded the port with 33 fF and cost 85 ps at the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x origin_y
  lappend rows [list [expr {abs($origin_y - [$pin_box yMin])}] $row_x $origin_y [[$row getSite] getWidth] [$row getOrient]]
}
lassign [lindex [lsort -integer -index 0 $rows] 0] distance row_x row_y site

set ::divider_clock_pins {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  set paths [divider_paths [get_property $clock sources]]
  if {[llength $paths] != 1} {
    error "pre_cts: [get_name $clock] has [llength $paths] divider flops ahead of its source"
  }
  set cells [lassign [lindex $paths 0] flop]

  # The scan lockup latch behind the flop (flow/scan_stitch.tcl) stays on the root too.
  # Placement may have buffered the net between them.
  set latches {}
  foreach inst [$block getInsts] {
    if {![string match DLL* [[$inst getMaster] getName]]} continue
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver ne "NULL" && [$driver getInst] eq $flop} {
      set latch_clock [$inst findITerm CLK]
      lappend ::divider_clock_pins [list $latch_clock [[$latch_clock getNet] getName]]
      $latch_clock disconnect
      lappend latches $inst
    }
  }
  if {[llength $latches] != 1} {
    error "pre_cts: [llength $latches] lockup latches behind [$flop getName], not 1"
  }

  set x [expr {$row_x + 4 * $site}]
  foreach cell [concat [list $flop] $cells $latches] {
    $cell setLocation $x $row_y
    $cell setPlacementStatus PLACED
    set x [expr {$x + [[$cell getMaster] getWidth] + 4 * $site}]
  }
  set row_y [expr {$row_y + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  foreach cell $cells { $cell setPlacementStatus FIRM }
  set iterm [$flop findITerm CLK]
  lappend ::divider_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
  puts "Clock tree: [$flop getName] and [llength $cells] cells up to the source of [get_name $clock] and its lockup latch placed at the clk_core pin, flop and latch taken off their net"
}
