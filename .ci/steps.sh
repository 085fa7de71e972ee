#!/usr/bin/env bash
# CI steps, called by 'make ci'
set -uo pipefail

config=signoff/aqaba_wpa.toml
results=build/aqaba_wpa/results/asap7/aqaba_wpa/base
logs=build/ci

# The function checks run beside the flow, so the threads are shared between
# them. The flow gets the larger half because placement is the longer path.
threads=${THREADS:-$(nproc)}
flow_threads=$(( (threads + 1) / 2 ))
check_threads=$(( threads > flow_threads ? threads - flow_threads : 1 ))

rm -rf "$logs"
mkdir -p "$logs"

declare -A pid
passed=0
failed=0
trap 'kill "${pid[@]}" 2>/dev/null' INT TERM

# Background steps, each with its own log
start() {
  local name=$1
  shift
  echo "start $name: $*"
  "$@" > "$logs/$name.log" 2>&1 &
  pid[$name]=$!
}

# Wait for a step, print its log and count its verdict
collect() {
  local name=$1
  local status=0
  wait "${pid[$name]}" || status=$?
  unset "pid[$name]"
  echo
  echo "==== $name (exit $status)"
  cat "$logs/$name.log"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
  else
    echo "CI FAIL: $name exited with $status"
    failed=$((failed + 1))
  fi
  return "$status"
}

# Lock, design rules, the testbench on the RTL, its mutants and its coverage
start function signoff run "$config" --only lock,design,bench,mutants,coverage --out build/signoff/ci_function -j "$check_threads"

# Flow through global placement
# The stage reports are left out here. They change no database (3_place.odb of
# ca8ef21 is the same with and without them) and took about eight of the flow's
# 24 minutes on a clean clone at 7 threads.
start flow make place THREADS="$flow_threads" SKIP_REPORT_METRICS=1

# Checks on the placed database
# The early run times eight views, so it also takes the threads of the function
# checks when those have ended (179 s at 3 threads, 94 s at 7).
if collect flow; then
  early_threads=$(( flow_threads > 1 ? flow_threads - 1 : 1 ))
  if ! kill -0 "${pid[function]}" 2>/dev/null; then
    early_threads=$(( threads > 1 ? threads - 1 : 1 ))
  fi
  start floorplan openroad -exit -no_init -threads 1 flow/check_floorplan.tcl
  start early signoff run "$config" --early "$results/3_place.odb" --out build/signoff/ci_early -j "$early_threads"
  collect floorplan
  collect early
else
  echo "CI FAIL: floorplan and early not run, because the flow failed"
  failed=$((failed + 2))
fi

collect function

echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
