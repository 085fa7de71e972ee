# Scan clock delay at the clock muxes
# In shift the muxes pass clk_core from their scan inputs and skip the divider
# flops' clock-to-output and the inverters behind them. On run 33's tree the
# divided clocks then reached their registers 33 ps earlier at the fast corner
# than in func, and their paths into clk_core registers (the splitter's line
# address into the line queue) missed hold in shift alone. A chain of buffers
# between the divider root and both scan inputs takes up that delay. It is
# measured in func with scan_mode held at 1, which selects the scan inputs. The
# chain ends once the gap is under 6 ps (a buffer adds about 8 ps at the fast
# corner), because a divided clock later in shift than in func would move the
# misses to the paths from clk_core.

proc mean_clock_arrival {clock} {
  set pins [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
  if {![llength $pins]} { error "scan_clock_delay: no register on $clock" }
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_min_rise]}] }
  return [expr {$total / [llength $pins]}]
}

# Func arrival less scan arrival of each divided clock, the smaller of the two
proc scan_clock_gap {} {
  set scan_mode [get_ports scan_mode]
  set gap ""
  foreach clock {clk_dp clk_dq} {
    set func [mean_clock_arrival $clock]
    set_case_analysis 1 $scan_mode
    set scan [mean_clock_arrival $clock]
    set_case_analysis 0 $scan_mode
    puts [format "Scan clock: %s at %.1f ps in func and %.1f ps from the scan input" $clock $func $scan]
    if {$gap eq "" || $func - $scan < $gap} { set gap [expr {$func - $scan}] }
  }
  return $gap
}

# The muxes' scan inputs, which share one net
proc scan_clock_inputs {} {
  set inputs {}
  foreach clock {clk_dp clk_dq} {
    set mux [[sta::sta_to_db_pin [lindex [get_property [get_clocks $clock] sources] 0]] getInst]
    set input [$mux findITerm A1]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "scan_clock_delay: [$mux getName] has no scan input on a net"
    }
    lappend inputs $input
  }
  if {[[lindex $inputs 0] getNet] ne [[lindex $inputs 1] getNet]} {
    error "scan_clock_delay: the muxes' scan inputs are on different nets"
  }
  return $inputs
}

# Each buffer goes between the scan inputs and the net that feeds them, beside
# the first mux. The caller gives the command that sets the new wires' parasitics.
proc scan_clock_delay {parasitics} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
  set inputs [scan_clock_inputs]
  lassign [[[lindex $inputs 0] getInst] getLocation] x y
  set gap [scan_clock_gap]
  set count 0
  while {$gap > 6.0 && $count < 8} {
    set source [[lindex $inputs 0] getNet]
    set buffer [odb::dbInst_create $block $master clkbuf_scan_delay_$count]
    set net [odb::dbNet_create $block clknet_scan_delay_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach input $inputs { $input connect $net }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
    {*}$parasitics
    set gap [scan_clock_gap]
  }
  puts [format "Scan clock: %d %s on the muxes' scan inputs, divided clocks %.1f ps earlier in shift than in func" \
    $count [$master getName] $gap]
  return $count
}
