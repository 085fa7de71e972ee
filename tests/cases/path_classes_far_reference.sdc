# Shift constraints with every port budget counted from the 2:1 divider flop

# The divider flop is clocked at the root of clk_core, far ahead of the mean
# arrival, and is put in place of the register that at_mean_arrival picks.
foreach command {set_input_delay set_output_delay} {
  rename $command ${command}_of_shift
  proc $command {args} "
    set at \[lsearch -exact \$args -reference_pin\]
    if {\$at >= 0} {
      set args \[lreplace \$args \[expr {\$at + 1}\] \[expr {\$at + 1}\] \[get_pins {u_clock_reset.dp_divider\$_DFF_P_/CLK}\]\]
    }
    ${command}_of_shift {*}\$args
  "
}

source [file join [file dirname [info script]] .. .. constraints shift.sdc]
