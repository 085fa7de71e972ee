# Scan chains stitched by location
# Chains never mix clk_core, clk_dp and clk_dq, so shift needs no lockup latch
# between domains, and no chain ends on a synchronizer's first stage.

set block [ord::get_db_block]

# Locations
# ORFS skips this placement when every pin is already placed, and the chains need it.
if {[all_pins_placed]} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Scan flops by clock
# Each flop goes by the clock that reaches its clock pin.
set domains [dict create clk_core {} clk_dp {} clk_dq {}]
set clocked {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks {}
  foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
  if {[llength $clocks] != 1 || ![dict exists $domains $clocks]} {
    error "scan stitch: [$inst getName] is clocked by '$clocks'"
  }
  dict set clocked $inst $clocks
  set box [$inst getBBox]
  dict lappend domains $clocks [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $clocked $inst]} {
    error "scan stitch: [$inst getName] has no functional clock"
  }
}

# Synchronizer first stages, whose D is a reset pin
set first_stages {}
foreach port {rst_core_n rst_dp_n rst_dq_n} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
      dict set first_stages [$iterm getInst] 1
    }
  }
}

# Chains per clock
# Each clock gets enough chains for the length limit, and the spare chains go
# one at a time to the clock whose chains are longest.
set limit $::env(SCAN_CHAIN_LENGTH)
set total $::env(SCAN_CHAINS)
set counts {}
dict for {clock flops} $domains {
  dict set counts $clock [expr {max(1, int(ceil([llength $flops] / double($limit))))}]
}
while {[tcl::mathop::+ {*}[dict values $counts]] < $total} {
  set longest ""
  dict for {clock count} $counts {
    set length [expr {[llength [dict get $domains $clock]] / double($count)}]
    if {$longest eq "" || $length > $best} { set longest $clock; set best $length }
  }
  dict incr counts $longest
}
if {[tcl::mathop::+ {*}[dict values $counts]] > $total} {
  error "scan stitch: [dict values $counts] chains for $total scan ports"
}

# Divider flops
# The clock tree clocks the divider flops at the root of clk_core, well ahead of
# the registers around them (flow/pre_cts.tcl), so each goes just before the last
# register of its chain, behind a lockup latch. The register after the latch then
# drives the scan output, like every other chain's, and the port skew stays that
# of the tree. With the latch itself on scan_out (run 21), its port skew was 303 ps.
set dividers {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  set pending {}
  foreach source [get_property $clock sources] { lappend pending [[sta::sta_to_db_pin $source] getInst] }
  while {[llength $pending]} {
    set pending [lassign $pending cell]
    foreach iterm [$cell getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set master [[[$driver getInst] getMaster] getName]
      if {[string match SDFH* $master]} {
        dict set dividers [$driver getInst] 1
      } elseif {[regexp {^(INV|BUF)} $master]} {
        lappend pending [$driver getInst]
      }
    }
  }
}
if {[dict size $dividers] != 2} {
  error "scan stitch: [dict size $dividers] divider flops found behind the generated clocks, not 2"
}

# Order by location
# A clock's flops are cut into horizontal bands, one a chain. Each chain runs
# east along the lower half of its band and back west along the upper half, so
# both of its ends lie at the west edge, beside the scan pins.
set chains {}
dict for {clock flops} $domains {
  set count [dict get $counts $clock]
  set flops [lsort -integer -index 2 $flops]
  for {set band_index 0} {$band_index < $count} {incr band_index} {
    set start [expr {$band_index * [llength $flops] / $count}]
    set end [expr {($band_index + 1) * [llength $flops] / $count - 1}]
    set band [lrange $flops $start $end]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order {}
    foreach flop [concat $outward $back] { lappend order [lindex $flop 0] }

    # A first stage at the end would make scan_out a second load of the synchronizer.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![dict exists $first_stages [lindex $order $index]]} break
    }
    if {$index < 0} { error "scan stitch: a chain of $clock holds only first stages" }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    set last {}
    foreach inst $order {
      if {[dict exists $dividers $inst]} { lappend last $inst }
    }
    if {[llength $last]} {
      set rest [lmap inst $order { expr {[dict exists $dividers $inst] ? [continue] : $inst} }]
      if {![llength $rest]} { error "scan stitch: a chain of $clock holds only divider flops" }
      set order [concat [lrange $rest 0 end-1] $last [lrange $rest end end]]
    }

    lappend chains [list [lindex [lindex $band 0] 2] $clock $order]
  }
}
set chains [lsort -integer -index 0 $chains]

# Stitching
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_qn]
    $iterm connect $net
  }
  return $net
}

proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs [$other getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dead_drivers $input }
  }
  odb::dbNet_destroy $net
}

set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach item $chains {
  lassign $item y clock order
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $order next [lrange $order 1 end] {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]

    # Lockup latch behind a divider flop
    # The divider flop is clocked at the root, about half a period ahead of the
    # register that follows it, so a latch open while the root clock is low passes
    # its state on half a period later, with no extra stage in the chain.
    if {[dict exists $dividers $inst] && ![dict exists $dividers $next]} {
      set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
      if {$master eq "NULL"} { error "scan stitch: no DLLx1_ASAP7_75t_L for the lockup latch of chain $chain" }
      set latch [odb::dbInst_create $block $master scan_lockup_$chain]
      lassign [$inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $net
    }
  }

  # scan_out is tied low in the RTL: its tie goes and the port moves to the end of the chain.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} { remove_dead_drivers $tied }
  $scan_out connect $net

  set names {}
  foreach inst $order { lappend names [$inst getName] }
  puts $record "chain $chain $clock [llength $order] $names"
  incr chain
}
close $record
puts "Scan stitch: $chain chains, [dict size $clocked] flops, [dict size $first_stages] synchronizer first stages, [dict size $dividers] divider flops before the last register of their chains, behind lockup latches"
