# Aqaba-WPA block build
SHELL := /bin/bash
TOP := aqaba_wpa
CONFIG := signoff/$(TOP).toml
THREADS ?= 8
PYTHON3 ?= python3
PYTHON_EXE ?= python3
RTL := $(shell $(PYTHON3) -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)


.PHONY: all rtl bench reset-seeds model ci signoff port-timing deck-cases

all: place

# RTL lint and elaboration at each accepted tracker size
CELL_LIBS := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_TT_*.lib.gz $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_*.lib)
CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_*.v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)

rtl:
	test -n "$(CELL_MODELS)" && test -n "$(CELL_LIBS)"
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module $(TOP) scripts/lint.vlt $(RTL) models/*.v $(addprefix -v ,$(CELL_MODELS))
	for ways in 3 4 5; do \
	  yosys -q -p "$(foreach lib,$(CELL_LIBS),read_liberty -lib $(lib);) read_verilog -sv $(RTL) models/*.v; chparam -set TRACKER_WAYS $$ways $(TOP); hierarchy -check -top $(TOP)" || exit 1; \
	done

# Testbench on the RTL, as the sign-off command runs it
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

# Reset runs of the bench from random start states, one per Verilator seed
reset-seeds: bench
	scripts/reset_seeds -j $(THREADS)

# Murphi models, outside CI
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C formal

include flow/flow.mk

# The own spacing deck (signoff/metal_spacing.drc) on its failing and passing inputs
CASES := $(abspath build/cases)
deck-cases:
	$(PYTHON_EXE) tests/cases/metal_spacing_cases.py $(CASES)
	for case in short_edge on_track; do \
	  klayout -b -r signoff/metal_spacing.drc -rd input=$(CASES)/metal_spacing_$$case.gds \
	    -rd top_cell=metal_spacing_case -rd report=$(CASES)/metal_spacing_$$case.lyrdb > $(CASES)/metal_spacing_$$case.log || exit 1; \
	  grep -q "METAL_SPACING FINISHED" $(CASES)/metal_spacing_$$case.log || exit 1; \
	done
	test "$$(grep -c '<item>' $(CASES)/metal_spacing_short_edge.lyrdb)" -gt 0
	test "$$(grep -c '<item>' $(CASES)/metal_spacing_on_track.lyrdb)" -eq 0
	@echo "deck-cases: the short-edge case fails the deck and the on-track case passes"

# Port timing of the Liberty models against the routed block
port-timing: views
	scripts/port_timing.tcl

# Continuous integration
ci:
	bash .ci/steps.sh

# Sign-off from a clean checkout: the flow to GDS, the command, then our own
# scripts. Every step runs, and the target fails if any of them failed.
signoff: finish
	status=0; \
	signoff run $(CONFIG) --out build/signoff/full -j $(THREADS) || status=1; \
	scripts/xcheck || status=1; \
	scripts/divider_phase || status=1; \
	scripts/scan_shift || status=1; \
	scripts/clock_report.tcl || status=1; \
	scripts/path_classes.tcl build/aqaba_wpa/path_classes.rst || status=1; \
	exit $$status
