# Aqaba-WPA on ASAP7, OpenROAD-flow-scripts settings by stage
# PROJECT_ROOT and FLOW_RTL come from flow/flow.mk.

export DESIGN_NAME     = aqaba_wpa
export DESIGN_NICKNAME = aqaba_wpa
export PLATFORM        = asap7

export VERILOG_FILES = $(FLOW_RTL)
export SDC_FILE      = $(PROJECT_ROOT)/constraints/func.sdc

export NUM_CORES ?= 8

# Macros
# The kit ships a typical view only, so both corners read it and the SDC derates it by 10%.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# Corners
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Threshold voltages
# LVT comes first, so flops and clock buffers are LVT. SLVT is left to the mapper
# for speed-critical gates and must stay at or under 35% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT

# Wire parasitics
# The platform's figures with the signal layers' capacitance raised to what the
# extracted routes of run 33 carried (flow/layer_rc.tcl)
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/layer_rc.tcl

# Synthesis
# The stock adder map and a second ABC pass inside synth cost about 160 ps at
# 1 GHz on designs of this size, so both are turned off.
export SYNTH_ARGS     = -noabc
export ADDER_MAP_FILE =
export ABC_AREA       = 0

# Floorplan
# The outline is held from RTL freeze: 52% starting utilization of run 21's netlist
# (cells at their scan twins' area plus the 13 macros) gave a core of 297.0 x 118.8 um
# (440 rows), and margins of 4 rows at south and north and 2.7 um at west and east
# keep the die at 5:2. The pins come from the spine order, and every flop becomes a
# scan flop before the macros are placed.
export DIE_AREA            = 0 0 302.400 120.960
export CORE_AREA           = 2.700 1.080 299.700 119.880
export PRE_FLOORPLAN_TCL   = $(PROJECT_ROOT)/flow/floorplan.tcl
export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scan_swap.tcl
export SPINE_ORDER         = $(PROJECT_ROOT)/flow/spine_order.txt
export START_UTILIZATION   = 52
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export MACRO_CHANNEL       = 12
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL             = $(PROJECT_ROOT)/flow/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Placement
# The flow reads constraints/func.sdc with scan_en free, so the scan paths get
# hold repair in place (see the scan enable group there).
export FLOW_SCAN_EN_FREE = 1
export PLACE_DENSITY     = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
# Setup is repaired after detailed placement, ahead of the tree (flow/place_repair.tcl).
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/place_repair.tcl
# The RTL has 40 scan ports. Run 9 needed 32 chains of at most 600 flops, and
# the spare chains shorten the longest ones.
export SCAN_CHAINS       = 40
export SCAN_CHAIN_LENGTH = 600

# Clock tree
# flow/pre_cts.tcl takes the SRAM clock pins, the divider flops, lockup latches
# and the muxes' scan clock inputs off their nets, and copies every clock gate
# for each group of its registers, placed at the group. flow/clock_tree.tcl then
# builds the clk_core tree itself (trunk, half, column, branch and leaf buffers,
# with the gate copies and SRAM clock buffers at the leaf level). The tree
# builder gets only the two divided clocks, each from a BUFx24 beside its mux.
# Their gates are clustered 8 a buffer within 24 um: at 16 a buffer the builder's
# own diameter of 67 um left nets that reached eleven gates over 100 um (run 21).
# After the tree, flow/post_cts.tcl hangs the clk_dp write clocks on a branch of
# their own, puts the divider flops behind a root buffer, and delays the divided
# clocks at their roots to meet clk_core at the fast corner.
# CTS_ARGS replaces the flow's own flags, so they are repeated here.
# Port budgets count from the built tree, so the hook reads the SDC again with
# the tree in place and repairs setup and hold (flow/post_cts.tcl).
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/pre_cts.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -macro_clustering_size 8 -macro_clustering_max_diameter 24 -sink_clustering_size 20 -sink_clustering_max_diameter 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/post_cts.tcl
export MODE_SDC               = $(PROJECT_ROOT)/constraints/func.sdc
# Hold is repaired to 5 ps over the limit. At 20 ps nearly every scan link on run
# 9's tree needed a buffer.
export HOLD_SLACK_MARGIN      = 5

# Routing
# Layers and their capacity for global routing are set in the hook, so that
# placement keeps the platform's flat adjustment. Slew, setup and hold are repaired
# with global routing parasitics in flow/route_repair.tcl. The flow's own repair at
# this point stays off, because it takes every failing endpoint and its setting also
# drives the repair in the floorplan step.
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_repair.tcl
export SKIP_INCREMENTAL_REPAIR = 1
# Layer assignment weighs each layer's resistance, so that long nets go up to the
# upper layers instead of M2 and M3 once capacity is held back (run 28's tree:
# -122.4 ps after the repair at global routing without it, +0.43 ps with it).
export ENABLE_RESISTANCE_AWARE = 1

# Detailed routing
# The kit has no antenna rules, so the repair after detailed routing, which
# reruns the router, is left out.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The router ends after pass 30 (of its own 64). The ECO round routes every net
# again, so this route only has to be complete enough to extract. Run 33 had 5
# violations left after pass 30 and took 40 more minutes to reach one at pass
# 50. Run 24's five capped passes left 12,893 violations. The router's memory
# grows with the part of the core routed in a pass, not with the threads (44.7
# GB at the peak, runs/run25.rst).
export DETAILED_ROUTE_END_ITERATION = 30

# ECO
# A round of repair on the detail-routed database (flow/eco.tcl), ahead of the
# filler cells, after which every net is routed again from its guides
# (flow/eco_route.tcl). That route ends after pass 30. Run 33's own route had 5
# violations left then, and its passes 31 to 50 took 40 minutes to reach 1.
export ECO_ROUTE_END_ITERATION = 30

# Finishing
export PRE_FINAL_REPORT_TCL  = $(PROJECT_ROOT)/flow/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_timing.tcl
