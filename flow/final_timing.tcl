# Final timing per corner
# The stock report reads the SPEF once, which leaves the fast corner's hold a few ps
# off. Each corner reads it here, and these are the figures to quote.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_final_corners.rpt
file delete $report
foreach corner $::env(CORNERS) {
  report_checks -scenes $corner -path_delay max -group_path_count 1 -format end >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 1 -format end >> $report
}
report_tns >> $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
puts [exec cat $report]
