# Timing repair after the tree, with port budgets counted from it
# The SDC is read again with the tree in place, so at_mean_arrival gives each
# port delay its reference pin.

set ::clock_tree_built 1
source $::env(MODE_SDC)

repair_timing_helper
detailed_placement
