#!/usr/bin/env bash
# Checks run on every landing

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
  echo "ci: $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "ci: $name FAILED after $((SECONDS - start)) s"
  fi
}

step function signoff run signoff/rxba.toml -j "$THREADS" --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step eco-function signoff run signoff/rxba_eco.toml -j "$THREADS" --only lock,design,bench --out build/signoff/ci-eco-function
step lostirq-sources make --no-print-directory lostirq-src
step lostirq-function signoff run signoff/rxba_lostirq.toml -j "$THREADS" --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci-lostirq-function
step eco-lostirq-function signoff run signoff/rxba_eco_lostirq.toml -j "$THREADS" --only lock,design,bench \
  --out build/signoff/ci-eco-lostirq-function
step spares-function signoff run signoff/rxba_spares.toml -j "$THREADS" --only lock,design,bench --out build/signoff/ci-spares-function
step eco-spares-function signoff run signoff/rxba_eco_spares.toml -j "$THREADS" --only lock,design,bench \
  --out build/signoff/ci-eco-spares-function
step metal-function signoff run signoff/rxba_metal.toml -j "$THREADS" --only lock,design,bench --out build/signoff/ci-metal-function
step eco-metal-function signoff run signoff/rxba_eco_metal.toml -j "$THREADS" --only lock,design,bench \
  --out build/signoff/ci-eco-metal-function
step xcheck make --no-print-directory xcheck
step lostirq-xcheck make --no-print-directory lostirq-xcheck
step lostirq-gate-proof make --no-print-directory lostirq-gate-proof
step lostirq-gate-proof-bad-input make --no-print-directory lostirq-gate-proof-test
step xcheck-bad-input make --no-print-directory xcheck-test
step reset-race make --no-print-directory reset-race
step reset-race-bad-input make --no-print-directory reset-race-test
step command-gap make --no-print-directory command-gap-repaired
step command-gap-bad-input make --no-print-directory command-gap-test
step abstract-bad-input scripts/abstract_lef_test.sh
step antenna-gds-bad-input make --no-print-directory antenna-gds-test
step flow make --no-print-directory ci-flow NUM_CORES="$THREADS"
step early make --no-print-directory signoff-early NUM_CORES="$THREADS"
step floorplan-bad-input make --no-print-directory check-floorplan-test NUM_CORES="$THREADS"

if ((failed)); then
  echo "ci: failed steps: ${names[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
