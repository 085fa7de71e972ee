# Setup and hold per clock pair on the placed database (openroad, ORFS load.tcl)
# Run from the flow's work folder: openroad -exit flow/report_clock_pairs.tcl with the ORFS environment
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set clocks {clk_core clk_dp clk_dq}
puts "== setup per clock pair at slow (worst slack ps, failing endpoints, TNS ps)"
foreach from $clocks {
  foreach to $clocks {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]
    if {![llength $paths]} { puts "$from -> $to: no paths"; continue }
    set worst 1e9; set tns 0; set nfail 0
    foreach p $paths { set s [get_property $p slack]; if {$s < $worst} {set worst $s}; if {$s < 0} {set tns [expr {$tns + $s}]; incr nfail} }
    puts [format "%s -> %s: worst %.1f  failing %d  TNS %.1f  (paths %d)" $from $to $worst $nfail $tns [llength $paths]]
  }
}
puts "== hold per clock pair at fast"
foreach from $clocks {
  foreach to $clocks {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} continue
    puts [format "%s -> %s hold: worst %.1f" $from $to [get_property [lindex $paths 0] slack]]
  }
}
puts "== per capture clock, all launch (incl. ports) setup at slow"
foreach to $clocks {
  set paths [find_timing_paths -to [get_clocks $to] -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0; foreach p $paths { set tns [expr {$tns + [get_property $p slack]}] }
  puts [format "%s: failing endpoints %d TNS %.1f" $to [llength $paths] $tns]
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
foreach from $clocks {
  foreach to $clocks {
    puts "######## worst setup $from -> $to"
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }
}
puts "######## worst input/output paths"
report_checks -from [all_inputs] -path_delay max -corner slow -digits 1
report_checks -to [all_outputs] -path_delay max -corner slow -digits 1
# Vt shares
set counts [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set m [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $m]} continue
  incr total
  if {[regexp {_ASAP7_75t_(\w+)$} $m -> vt]} { dict incr counts $vt }
}
puts "cells $total Vt: $counts"
dict for {vt n} $counts { puts [format "%s %.1f%%" $vt [expr {100.0*$n/$total}]] }
report_design_area
