# Functional constraints with the clocks left ideal

source [file join [file dirname [info script]] .. .. constraints func.sdc]

unset_propagated_clock [all_clocks]
