# Functional constraints with clk_dq rising on the falling edges of clk_core

# clk_dq is made from edges 2, 6 and 10 of clk_core instead of a plain divide by 4.
rename create_generated_clock create_generated_clock_of_func
proc create_generated_clock {args} {
  if {[lsearch -exact $args clk_dq] >= 0} {
    set at [lsearch -exact $args -divide_by]
    set args [lreplace $args $at [expr {$at + 1}] -edges {2 6 10}]
  }
  create_generated_clock_of_func {*}$args
}

source [file join [file dirname [info script]] .. .. constraints func.sdc]
