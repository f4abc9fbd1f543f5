#!/usr/bin/env bash
# Bad-input test of scripts/lost_gate_proof.sh: each damaged copy of the patched RTL must fail the named claim
set -u
cd "$(dirname "$0")/.."

rtl=${1:-build/lostirq/src/rtl}
work=build/lost_gate_proof_test
passed=0
failed=0
[ -d "$rtl" ] || { echo "lost_gate_proof_test: FAIL: no $rtl"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# Copy the RTL, apply one edit to one file, and check that the edit changed it
damage() {
  local case=$1 file=$2 edit=$3
  mkdir -p "$work/$case"
  cp "$rtl"/*.sv "$work/$case/"
  sed -i "$edit" "$work/$case/$file"
  if cmp -s "$rtl/$file" "$work/$case/$file"; then
    echo "lost_gate_proof_test: $case: the edit did not change $file"
    failed=$((failed + 1))
    return 1
  fi
}

# Run the proof on a copy and expect the given outcome, with the given text in its output
expect() {
  local case=$1 want=$2 text=${3:-}
  scripts/lost_gate_proof.sh "$work/$case" "$work/$case.proof" > "$work/$case.log" 2>&1
  local got=$?
  if [ "$want" = pass ] && [ $got -eq 0 ]; then
    echo "lost_gate_proof_test: $case: passes as expected"
    passed=$((passed + 1))
  elif [ "$want" = fail ] && [ $got -ne 0 ] && grep -qF "$text" "$work/$case.log"; then
    echo "lost_gate_proof_test: $case: fails as expected ($(grep -m1 -F "$text" "$work/$case.log"))"
    passed=$((passed + 1))
  else
    echo "lost_gate_proof_test: $case: expected $want${text:+ with '$text'}, exit $got"
    tail -n 3 "$work/$case.log"
    failed=$((failed + 1))
  fi
}

# The patched RTL as built
mkdir -p "$work/same" && cp "$rtl"/*.sv "$work/same/"
expect same pass

# rst_async_n released one stage before rst_sync_n
damage release_early rxba_reset_sync.sv 's/: release_stages\[1\];/: release_stages[0];/' &&
  expect release_early fail "FAIL: reset_order"

# The timeout queue's count no longer held at 4
damage no_saturation rxba_aging.sv 's/next_count = push_lost ? 3.d4 : kept_count + push_count;/next_count = kept_count + push_count;/' &&
  expect no_saturation fail "FAIL: queue_bound"

# A late PPDU taken from the front end's strobe alone, which the core reset does not hold low
damage unreset_event rxba_bitmap_stream.sv 's/assign late_start      = fe_ppdu_start && stream_known;/assign late_start      = fe_ppdu_start;/' &&
  expect unreset_event fail "FAIL: late_event"

# The lost event's register without the gate is not the design that the claims are about
damage no_gate rxba_scoreboard.sv 's/lost_event      <= rst_sync_n && (/lost_event      <= (/' &&
  expect no_gate fail "not the one proven here"

# A missing file
mkdir -p "$work/missing" && cp "$rtl"/*.sv "$work/missing/" && rm "$work/missing/rxba_aging.sv"
expect missing fail "FAIL: no $work/missing/rxba_aging.sv"

echo "lost_gate_proof_test: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq 6 ]
