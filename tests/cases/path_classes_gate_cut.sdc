# Shift constraints with the completion queue's clock gates cut

source [file join [file dirname [info script]] .. .. constraints shift.sdc]

# Cut on purpose, so that no clock reaches the registers behind these gates.
set_disable_timing -from CLK -to GCLK [get_cells -filter "ref_name =~ ICG*" u_cpl_queue.*]
