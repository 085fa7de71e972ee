# Global routing layers and capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity held back per layer
# The tracker's set broadcasts and flag gathers run east to west across the middle
# of the core, so the horizontal layers fill first. With every M4 and M6 track
# given to global routing, the detailed router could not use them in the band at
# x = 200 to 240 um (run 26). Holding back 15% of M2 and 10% of M4 and M6 costs
# 3.3% more wire and leaves 13% and 32% fewer router violations after the first
# two passes. The vertical layers stay under half full.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# Tracker way 0 below the gap between the buffer row and the tag macros
# The gathers of way 0's entries sit here (251 OA22x2 among 1,391 cells at x = 222
# to 246 um, y = 70 to 83 um). Their pins are dense though the cells are not, and
# global routing counts the tracks as free. In run 30, 593 of the 744 violations
# left after the eleventh detailed routing pass lay at x = 220 to 240 um, nearly
# all in this box, so through traffic is sent round it.
set_global_routing_region_adjustment {222 66 248 84} -layer M2 -adjustment 0.45
set_global_routing_region_adjustment {222 66 248 84} -layer M3 -adjustment 0.35
set_global_routing_region_adjustment {222 66 248 84} -layer M4 -adjustment 0.35
