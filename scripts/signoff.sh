#!/usr/bin/env bash
# Full sign-off of the block from a clean checkout
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
names=()

# run one step and count it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff: $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "signoff: $name FAILED after $((SECONDS - start)) s"
  fi
}

# Build through the GDS and the hand-off views
step layout make --no-print-directory final NUM_CORES="$THREADS"
step views make --no-print-directory views NUM_CORES="$THREADS"

# Run the sign-off command, then the project's own checks beside it
# Set RECORD=1 to renew runs/signoff.csv from this run's figures
record=()
if [ "${RECORD:-0}" = 1 ]; then record=(--record); fi
step command signoff run signoff/rxba.toml -j "$THREADS" --out build/signoff/rxba "${record[@]}"
step scan-shift make --no-print-directory scan-sim NETLIST=build/flow/final.v
step scan-shift-bad-input make --no-print-directory scan-sim-test NETLIST=build/flow/final.v
step four-state make --no-print-directory xcheck
step floorplan make --no-print-directory check-floorplan
step clocks make --no-print-directory clock-report CLOCK_DB=build/flow/final.odb CLOCK_SPEF_DIR=build/signoff/rxba/parasitics

if ((failed)); then
  echo "signoff: failed steps: ${names[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
