#!/usr/bin/env bash
# Full sign-off of both revisions from a clean checkout
set -uo pipefail
cd "$(dirname "$0")/.."

# The base layout was built and signed off at 7 threads, and the router's result depends on the thread count
THREADS=${THREADS:-7}
passed=0
failed=0
names=()
times=()
start_all=$SECONDS

# Run one step and count it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff: $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
    times+=("$name $((SECONDS - start)) passed")
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "signoff: $name FAILED after $((SECONDS - start)) s"
    times+=("$name $((SECONDS - start)) FAILED")
  fi
}

# Run the sign-off command on one configuration, with its log beside its report
# Set RECORD=1 to renew runs/signoff.csv from this run's figures.
command_run() {
  local config=$1 threads=$2
  local record=()
  if [ "${RECORD:-0}" = 1 ]; then record=(--record); fi
  mkdir -p build/signoff
  signoff run "signoff/$config.toml" -j "$threads" --out "build/signoff/$config" "${record[@]}" \
    > "build/signoff/$config.log" 2>&1
  local status=$?
  tail -n 3 "build/signoff/$config.log"
  return $status
}

# Run the base's sign-off beside the ECO rounds, then the ECO revision's
both_commands() {
  local eco_status=0 base_status=0
  command_run rxba 7 &
  local base=$!
  make --no-print-directory eco-gds || eco_status=$?
  wait $base || base_status=$?
  echo "signoff: base command exit $base_status, ECO layout exit $eco_status"
  ((eco_status == 0)) || return 1
  command_run rxba_eco "$THREADS" || return 1
  ((base_status == 0))
}

# Base layout
step layout make --no-print-directory final NUM_CORES="$THREADS"

# ECO layout and both sign-off runs
step commands both_commands

# Hand-off views of both revisions
step views make --no-print-directory views NUM_CORES="$THREADS"

# Own checks of the base
step scan-shift make --no-print-directory scan-sim NETLIST=build/flow/final.v
step scan-shift-bad-input make --no-print-directory scan-sim-test NETLIST=build/flow/final.v
step four-state make --no-print-directory xcheck
step floorplan make --no-print-directory check-floorplan
step clocks make --no-print-directory clock-report CLOCK_DB=build/flow/final.odb \
  CLOCK_SPEF_DIR=build/signoff/rxba/parasitics CLOCK_WORK=build/clock_report

# Own checks of the ECO revision
step eco-scan-shift make --no-print-directory scan-sim NETLIST=build/eco/final.v
step eco-floorplan make --no-print-directory check-floorplan CHECK_ODB=build/eco/final.odb
step eco-clocks make --no-print-directory clock-report CLOCK_DB=build/eco/final.odb \
  CLOCK_SPEF_DIR=build/signoff/rxba_eco/parasitics CLOCK_WORK=build/clock_report_eco
step eco-touch python3 scripts/eco_touch.py build/eco/base.cells build/eco/final.cells
step eco-touch-bad-input scripts/eco_touch_test.sh

# Wall time by step
{
  echo "step seconds result"
  printf '%s\n' "${times[@]}"
  echo "total $((SECONDS - start_all))"
} | tee build/signoff_times.txt

if ((failed)); then
  echo "signoff: failed steps: ${names[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
