# Flow stages from synthesis to the hand-off views
# A stage reruns when the content of its inputs changes: each keeps a sum of
# them, and the sum file is rewritten only when it differs.

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
FLOW_WORK ?= build/aqaba_wpa
FLOW_RTL  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/aqaba_wpa/base
FLOW_VIEWS   = $(FLOW_WORK)/views

# The platform sets DONT_USE_CELLS with '=', so ours goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  PROJECT_ROOT=$(CURDIR) \
  FLOW_RTL="$(abspath $(FLOW_RTL))" \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Settings that change the netlist
SYNTH_SETTINGS = DESIGN_NAME|VERILOG_FILES|ADDITIONAL_LIBS|CORNER|ASAP7_USE_VT|SYNTH_ARGS|ADDER_MAP_FILE|ABC_AREA

# Settings of a stage and those before it: flow/config.mk is arranged by stage, and
# a stage's sum takes the exports above the heading of the next stage (comments
# never count), so later settings leave earlier stages alone.
settings_before = sed '/^\# $(1)$$/,$$d' flow/config.mk | grep -E '^export '
settings_of = sed -n '/^\# $(1)$$/,/^$$/p' flow/config.mk | grep -E '^export '

FLOOR_HOOKS = flow/layer_rc.tcl flow/floorplan.tcl flow/pins.tcl flow/spine_order.txt flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
PLACE_HOOKS = flow/scan_stitch.tcl flow/place_repair.tcl
CTS_HOOKS = flow/pre_cts.tcl flow/clock_tree.tcl flow/post_cts.tcl flow/scan_clock_delay.tcl constraints/func.sdc
ROUTE_HOOKS = flow/global_route.tcl flow/route_repair.tcl
ECO_HOOKS = flow/eco.tcl flow/eco_load.tcl flow/eco_route.tcl flow/eco_check.tcl flow/hold_buffers.tcl flow/scan_clock_delay.tcl flow/gate_arcs.tcl flow/global_route.tcl constraints/func.sdc constraints/shift.sdc
FINISH_HOOKS = flow/final_rc.tcl flow/final_timing.tcl
VIEW_HOOKS = flow/views.tcl flow/gate_arcs.tcl constraints/func.sdc constraints/shift.sdc

define content_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: synth floorplan place cts grt drt route finish views FORCE
FORCE:

synth: $(FLOW_RESULTS)/1_2_yosys.v
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
drt: $(FLOW_RESULTS)/5_2_drt.odb
route: $(FLOW_RESULTS)/5_route.odb
finish: $(FLOW_RESULTS)/6_final.gds
views: $(FLOW_VIEWS)/aqaba_wpa.gds

# Synthesis
$(FLOW_WORK)/synth.sum: FORCE
	$(call content_sum,$(FLOW_RTL),"$$(grep -E '^export ($(SYNTH_SETTINGS)) ' flow/config.mk)" "$$(grep -m1 -o -- '-period [0-9.]*' constraints/func.sdc)" "$(FLOW_DONT_USE)")

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_WORK)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys

# Floorplan, scan flops, macros, taps and power grid
$(FLOW_WORK)/floorplan.sum: $(FLOW_RESULTS)/1_2_yosys.v FORCE
	$(call content_sum,$(FLOW_RESULTS)/1_2_yosys.v constraints/func.sdc $(FLOOR_HOOKS),"$$($(call settings_before,Placement))" "$(FLOW_DONT_USE)")

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_WORK)/floorplan.sum
	cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# Global placement with scan stitching, resizing and detailed placement
$(FLOW_WORK)/place.sum: $(FLOW_RESULTS)/2_floorplan.odb FORCE
	$(call content_sum,$(FLOW_RESULTS)/2_floorplan.odb $(PLACE_HOOKS),"$$($(call settings_before,Clock tree))" "$(FLOW_DONT_USE)")

$(FLOW_RESULTS)/3_place.odb: $(FLOW_WORK)/place.sum
	$(ORFS) do-place

# Clock tree, with the SRAM clocks hung on it and timing repaired against the
# port budgets that it sets
$(FLOW_WORK)/cts.sum: $(FLOW_RESULTS)/3_place.odb FORCE
	$(call content_sum,$(FLOW_RESULTS)/3_place.odb $(CTS_HOOKS),"$$($(call settings_of,Clock tree))")

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_WORK)/cts.sum
	$(ORFS) do-cts

# Global route with repair and antenna repair, then detailed route and filler cells
$(FLOW_WORK)/route.sum: $(FLOW_RESULTS)/4_cts.odb FORCE
	$(call content_sum,$(FLOW_RESULTS)/4_cts.odb $(ROUTE_HOOKS),"$$($(call settings_of,Routing))")

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_WORK)/route.sum
	$(ORFS) do-5_1_grt

$(FLOW_WORK)/drt.sum: $(FLOW_RESULTS)/5_1_grt.odb FORCE
	$(call content_sum,$(FLOW_RESULTS)/5_1_grt.odb,"$$($(call settings_of,Detailed routing))")

# The router builds each batch of its workers at once and peaks near 40 GB. Under
# jemalloc the memory falls back between batches (5.2 GB after run 26's first pass,
# against 38 GB with the C library's allocator), so other jobs fit beside it, and
# that pass gave the same 117,524 violations. The ECO round's timing sessions keep
# the C library's allocator: under jemalloc its global route of the changed nets
# crashed in GlobalRouter::clear (signal 11, on run 24's routed database), and its
# routed-design check in dbNet::getSignalWireCount (run 33).
ROUTER_ALLOCATOR = $(firstword $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2))

$(FLOW_RESULTS)/5_2_drt.odb: $(FLOW_WORK)/drt.sum
	test -n "$(ROUTER_ALLOCATOR)" || { echo "drt: libjemalloc.so.2 not found (Debian package libjemalloc2)"; exit 1; }
	LD_PRELOAD=$(ROUTER_ALLOCATOR) $(ORFS) do-5_2_route
	mv $(FLOW_RESULTS)/5_2_route.odb $@

# ECO round on the routed database, then filler cells
# ECO=none finishes the first route as it is, for its own sign-off. The stage
# sum holds the setting, so a later target without it runs the round.
ECO ?= func
$(FLOW_WORK)/eco.sum: $(FLOW_RESULTS)/5_2_drt.odb FORCE
	$(call content_sum,$(FLOW_RESULTS)/5_2_drt.odb $(ECO_HOOKS),"$$($(call settings_before,Finishing))" "$(FLOW_DONT_USE)" "ECO=$(ECO)")

# One round: repair and global routing of the changed nets, their detailed
# route, and timing of the result (round, input, output, SDC, repair)
define eco_round
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_$(1) \
	  ECO_INPUT=$(2) ECO_OUTPUT=5_2_eco_$(1)_grt.odb ECO_SDC=$(CURDIR)/constraints/$(4).sdc ECO_REPAIR=$(5)
	LD_PRELOAD=$(ROUTER_ALLOCATOR) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_$(1)_route \
	  ECO_INPUT=5_2_eco_$(1)_grt.odb ECO_OUTPUT=$(3) ECO_ROUND=$(1)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=5_2_eco_$(1)_check \
	  ECO_INPUT=$(3) ECO_SDC=$(CURDIR)/constraints/$(4).sdc ECO_REPAIR=$(5)
endef

# The round runs in func. Its detailed route takes about three hours, since every
# net is routed again, so the rounds in shift for hold alone and in func again to
# prune the shift round's buffers (flow/eco.tcl) are not run after it.
$(FLOW_RESULTS)/5_route.odb: $(FLOW_WORK)/eco.sum
	case "$(ECO)" in func|none) ;; *) echo "eco: ECO is '$(ECO)', not func or none"; exit 1;; esac
	test -n "$(ROUTER_ALLOCATOR)" || { echo "eco: libjemalloc.so.2 not found (Debian package libjemalloc2)"; exit 1; }
	$(if $(filter none,$(ECO)),cp $(FLOW_RESULTS)/5_2_drt.odb $(FLOW_RESULTS)/5_2_route.odb,$(call eco_round,func,5_2_drt.odb,5_2_route.odb,func,all))
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, extraction, final report and GDS
$(FLOW_WORK)/finish.sum: $(FLOW_RESULTS)/5_route.odb FORCE
	$(call content_sum,$(FLOW_RESULTS)/5_route.odb $(FINISH_HOOKS),"$$($(call settings_of,Finishing))")

$(FLOW_RESULTS)/6_final.gds: $(FLOW_WORK)/finish.sum
	$(ORFS) do-finish do-gds

# Hand-off views
# Each view is written in a session of its own corner. The kit has one set of
# extraction rules, so both corners' SPEF are the final extraction.
VIEW_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEWS_DIR=$(abspath $(FLOW_VIEWS))

$(FLOW_WORK)/views.sum: $(FLOW_RESULTS)/6_final.gds FORCE
	$(call content_sum,$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds $(VIEW_HOOKS),)

$(FLOW_VIEWS)/aqaba_wpa.gds: $(FLOW_WORK)/views.sum
	rm -rf $(FLOW_VIEWS)
	mkdir -p $(FLOW_VIEWS)
	$(VIEW_RUN) RUN_LOG_NAME_STEM=7_views_func_slow VIEW=sdc VIEW_MODE=func CORNERS=slow
	$(VIEW_RUN) RUN_LOG_NAME_STEM=7_views_func_fast VIEW=sdc VIEW_MODE=func CORNERS=fast
	$(VIEW_RUN) RUN_LOG_NAME_STEM=7_views_shift_slow VIEW=sdc VIEW_MODE=shift CORNERS=slow
	$(VIEW_RUN) RUN_LOG_NAME_STEM=7_views_shift_fast VIEW=sdc VIEW_MODE=shift CORNERS=fast
	$(VIEW_RUN) RUN_LOG_NAME_STEM=7_views_slow VIEW=model CORNERS=slow
	$(VIEW_RUN) RUN_LOG_NAME_STEM=7_views_fast VIEW=model CORNERS=fast
	cp $(FLOW_RESULTS)/6_final.spef $(FLOW_VIEWS)/aqaba_wpa_slow.spef
	cp $(FLOW_RESULTS)/6_final.spef $(FLOW_VIEWS)/aqaba_wpa_fast.spef
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_VIEWS)/aqaba_wpa.v
	cp $(FLOW_RESULTS)/scan_chains.txt $(FLOW_VIEWS)/aqaba_wpa_scan_chains.txt
	cp $(FLOW_RESULTS)/6_final.gds $@

# Floorplan and scan rules on the placed database
.PHONY: check-floorplan
check-floorplan: $(FLOW_RESULTS)/3_place.odb
	CHECK_RESULTS=$(FLOW_RESULTS) openroad -exit -no_init flow/check_floorplan.tcl
