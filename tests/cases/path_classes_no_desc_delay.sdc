# Functional constraints with the descriptor inputs left without an external delay

# Every set_input_delay on desc_ ports is dropped.
rename set_input_delay set_input_delay_of_func
proc set_input_delay {args} {
  if {[string match desc_* [get_full_name [lindex [lindex $args end] 0]]]} {
    return
  }
  set_input_delay_of_func {*}$args
}

source [file join [file dirname [info script]] .. .. constraints func.sdc]
