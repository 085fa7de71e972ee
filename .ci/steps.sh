#!/usr/bin/env bash
# CI steps, called by 'make ci'
set -euo pipefail

config=signoff/aqaba_wpa.toml
results=build/aqaba_wpa/results/asap7/aqaba_wpa/base
threads=${THREADS:-8}

# Lock, design rules, the testbench on the RTL, its mutants and its coverage
signoff run "$config" --only lock,design,bench,mutants,coverage --out build/signoff/ci_function -j "$threads"

# Flow through global placement
make place THREADS="$threads"

# Floorplan and scan rules on the placed database
openroad -exit -no_init flow/check_floorplan.tcl

# Constraints and taps on the placed database
signoff run "$config" --early "$results/3_place.odb" --out build/signoff/ci_early -j "$threads"

echo "4 passed, 0 failed"
