# SRAM clocks on the register tree, then the constraints read again with the tree

# Roots of the divided trees
# The tree builder moves the root buffer that flow/pre_cts.tcl puts beside each
# mux to the first buffer of its tree, 76 um away for clk_dp, which leaves the
# mux to drive that wire again. They go back beside their muxes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  set mux [[sta::sta_to_db_pin [get_property $clock sources]] getInst]
  set buffer [$block findInst clkbuf_root_[get_name $clock]]
  if {$buffer eq "NULL"} { error "post_cts: no root buffer for [get_name $clock]" }
  lassign [$mux getLocation] mux_x mux_y
  $buffer setLocation [expr {$mux_x + [[$mux getMaster] getWidth]}] $mux_y
}

# Macro clock pins
# The pins that flow/clock_tree.tcl left are the clk_dp write clocks of the
# buffer macros. The clk_dp tree ends 35 to 117 um south of them, and a buffer
# at a pin fed from the nearest leaf's parent had that wire on its input (the
# write clocks up to 451 ps, 100 ps after the latest register). So each pin gets
# a BUFx16f in the macro channel beside it, and the pins' buffers of one clock
# share a BUFx24 below the macro row, fed from the top net of that clock's tree.
# That is three stages to the pin, against four to a register.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_top [[$block getCoreArea] yMax]
set pin_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set branch_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set macro_loads {}
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm root_name
  set top [$block findNet $root_name]
  if {$top eq "NULL"} { error "post_cts: clock net $root_name is gone" }
  while {1} {
    set loads {}
    foreach load [$top getITerms] {
      if {[$load getIoType] eq "INPUT"} { lappend loads [$load getInst] }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} break
    set top [[[lindex $loads 0] findITerm Y] getNet]
  }

  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
    set x [expr {[$box xMax] + $dbu}]
  } else {
    set x [expr {[$box xMin] - $dbu - [$pin_master getWidth]}]
  }
  set y [expr {min($y - $row_height, $core_top - 2 * $row_height)}]
  set buffer [odb::dbInst_create $block $pin_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict lappend macro_loads [$top getName] [list [$buffer findITerm A] $x $y [$box yMin]]
  incr index
}
foreach top_name [dict keys $macro_loads] {
  set loads [dict get $macro_loads $top_name]
  set x [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]))}]
  set y [expr {[tcl::mathfunc::min {*}[lmap load $loads {lindex $load 3}]] - 2 * $row_height}]
  set branch [odb::dbInst_create $block $branch_master clkbuf_macro_branch_$top_name]
  set net [odb::dbNet_create $block clknet_macro_branch_$top_name]
  $net setSigType CLOCK
  [$branch findITerm A] connect [$block findNet $top_name]
  [$branch findITerm Y] connect $net
  foreach load $loads { [lindex $load 0] connect $net }
  $branch setLocation $x $y
  $branch setPlacementStatus PLACED
  puts "Clock tree: [llength $loads] macro clock pins under a branch buffer fed from $top_name"
}

# Divider flops behind a root buffer
# The divider flops, their lockup latch and the muxes' scan clock inputs share
# one small buffer on the net they came from, which is now the root of clk_core.
# Hung on the port net itself they had no tree, which sign-off's clock check
# fails. The buffer adds about 20 ps at SS to both divided clocks alike, so their
# phase is kept, and the balance below takes up the difference.
set divider_buffer ""
foreach entry $::divider_clock_pins {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  if {$root eq "NULL"} { error "post_cts: clock net $root_name is gone" }
  if {$divider_buffer eq ""} {
    set divider_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] clkbuf_divider_root]
    set divider_net [odb::dbNet_create $block clknet_divider_root]
    $divider_net setSigType CLOCK
    [$divider_buffer findITerm A] connect $root
    [$divider_buffer findITerm Y] connect $divider_net
    lassign [[$iterm getInst] getLocation] buffer_x buffer_y
    $divider_buffer setLocation $buffer_x [expr {$buffer_y + $row_height}]
    $divider_buffer setPlacementStatus PLACED
  } elseif {$root_name ne [[[$divider_buffer findITerm A] getNet] getName]} {
    error "post_cts: divider clock pins on $root_name and [[[$divider_buffer findITerm A] getNet] getName]"
  }
  $iterm connect $divider_net
  puts "Clock tree: [[$iterm getInst] getName] behind clkbuf_divider_root on $root_name"
}

# Constraints with the tree
# The SDC is read again with the tree in place, so at_mean_arrival gives each
# port delay its reference pin.
set ::clock_tree_built 1
source $::env(MODE_SDC)
estimate_parasitics -placement

# Divided trees against clk_core
# The divided clocks start at their divider flops on the clk_core root, and their
# trees are shallower than the core's. On run 9's placement clk_dq reached its
# registers about 55 ps before clk_core at the fast corner, and the line splitter's
# registers missed hold into the line queue by up to 68 ps. Each divided tree gets
# buffers at its root until its mean arrival at the fast corner is within 10 ps of
# clk_core's. The SDC is then read once more, for the port delays' reference pins.
proc mean_arrival {clock} {
  set pins [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
  if {![llength $pins]} { error "post_cts: no register on $clock" }
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_min_rise]}] }
  return [expr {$total / [llength $pins]}]
}

set delay_master BUFx2_ASAP7_75t_SL
foreach clock {clk_dp clk_dq} {
  set source [sta::sta_to_db_pin [lindex [get_property [get_clocks $clock] sources] 0]]
  lassign [$source getAvgXY] found x y
  set gap [expr {[mean_arrival clk_core] - [mean_arrival $clock]}]
  set count 0
  while {$gap > 10.0 && $count < 10} {
    insert_buffer -net [get_nets [[$source getNet] getName]] -buffer_cell $delay_master \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_delay_${clock}_$count -net_name clknet_delay_${clock}_$count
    incr count
    estimate_parasitics -placement
    set gap [expr {[mean_arrival clk_core] - [mean_arrival $clock]}]
  }
  puts [format "Clock tree: %d %s at the root of %s, mean arrival %.1f ps before clk_core at the fast corner" \
    $count $delay_master $clock $gap]
}

source $::env(PROJECT_ROOT)/flow/scan_clock_delay.tcl
scan_clock_delay {estimate_parasitics -placement}
source $::env(MODE_SDC)
estimate_parasitics -placement

# Timing repair
# Setup first, on the worst tenth of the failing endpoints, then hold. Most hold
# misses are scan links between registers on different branches, where the 5%
# derate on about 230 ps of fast-corner insertion leaves little of a flop's
# clock-to-output. The platform bars the hold buffers (HB*), and with plain
# buffers hold repair inserted 16,590 cells on run 8's tree and could not be
# legalized. With HB4 freed for this step, run 9's tree needed 8,209 cells and
# legalized.
repair_timing -setup -repair_tns 10 -max_passes 100 -verbose
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20 -verbose
set_dont_use $hold_cells

# Legalization
# Run 17's tree and hold cells left 46 registers at the core's west edge in the
# south-west corner with no free site within the default search (DPL-0036). Those
# are found a place in a second pass that searches 100 by 60 um.
if {[catch {detailed_placement} message]} {
  puts "Clock tree: legalization failed ($message), second pass with a wider search"
  detailed_placement -max_displacement {100 60}
}
check_placement -verbose

# Tree and slack
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
