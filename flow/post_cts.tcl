# SRAM clocks on the register tree, then the constraints read again with the tree

# Register clock pins on a net
proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Leaf nets of a tree
# A leaf is a net below the root, through the tree's buffers, that clocks registers
# directly. Branches behind clock gates are left out.
proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
        set below [[$inst findITerm Y] getNet]
        if {$below ne "NULL"} { lappend pending $below }
      }
    }
    if {[llength [register_pins $net]]} { lappend leaves $net }
  }
  return $leaves
}

# Macro clock pins
# Each pin taken off in flow/pre_cts.tcl gets a buffer of its own, placed beside
# the leaf buffer nearest to the pin and fed from the same net, so that it starts
# at the leaf level and drives the wire to the pin itself. The macros' clock pins
# load 25 fF, and hung on a leaf with the wire to them they would arrive 100 ps or
# more after the registers. A buffer at the pin, fed from the branch above the leaf,
# left up to 108 um of unbuffered wire on its input (run 7).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  if {$root eq "NULL"} { error "post_cts: clock net $root_name is gone" }
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach leaf [register_leaves $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest [$driver getInst]
      set best $distance
    }
  }
  if {$nearest eq ""} { error "post_cts: no register leaf below $root_name" }
  set parent [[$nearest findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$nearest getLocation] buffer_x buffer_y
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  incr index
  puts [format "Clock tree: %s/%s fed from %s, %.1f um from its leaf buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$parent getName] [expr {double($best) / $dbu}]]
}

# Divider flops at the root
# Each goes back on the net it came from, which is now the root of clk_core.
foreach entry $::divider_clock_pins {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  if {$root eq "NULL"} { error "post_cts: clock net $root_name is gone" }
  $iterm connect $root
  puts "Clock tree: [[$iterm getInst] getName] on $root_name"
}

# Constraints with the tree
# The SDC is read again with the tree in place, so at_mean_arrival gives each
# port delay its reference pin.
set ::clock_tree_built 1
source $::env(MODE_SDC)
estimate_parasitics -placement

# Timing repair
# Setup only, on the worst tenth of the failing endpoints. Hold repair with the
# flow's margin found 14,387 endpoints on run 8's tree and inserted 16,590 buffers
# (+5.5% area), after which detailed placement could not legalize the design
# (DPL-0036), so it is left out until the misses are split between scan and
# functional paths.
repair_timing -setup -repair_tns 10 -max_passes 100 -verbose
detailed_placement
check_placement -verbose

# Tree and slack
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
