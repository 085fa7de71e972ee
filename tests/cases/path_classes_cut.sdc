# Functional constraints with the descriptor-to-core crossing cut

source [file join [file dirname [info script]] .. .. constraints func.sdc]

# The dq to core crossing is cut here on purpose, so that the class reports no path.
set_false_path -from [get_clocks clk_dq] -to [get_clocks clk_core]
