#!/usr/bin/env bash
# Bad-input test of scan_shift.sh
# Usage: scripts/scan_shift_test.sh [NETLIST_OR_ODB]
set -u
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/final.v}
work=build/scan/test
chain=3
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

# Run scan_shift.sh on a netlist and keep its log
run_shift() {
  local case=$1 input=$2
  echo "scan_shift_test: $case"
  scripts/scan_shift.sh "$input" "$work/$case" > "$work/$case.log" 2>&1
}

# Expect a failing run whose log holds a given line
expect_failure() {
  local case=$1 status=$2 pattern=$3
  if [ "$status" -ne 0 ] && grep -q -E "$pattern" "$work/$case.log"; then
    grep -m 1 -E "$pattern" "$work/$case.log"
    passed=$((passed + 1))
  else
    echo "  expected a non-zero exit and '$pattern', got exit $status, see $work/$case.log"
    failed=$((failed + 1))
  fi
}

# Start from the netlist as built, which must pass
run_shift good "$netlist"
status=$?
grep -E '^scan_shift: chain [0-9]' "$work/good.log"
if [ $status -eq 0 ] && grep -q '^SCAN PASS' "$work/good.log"; then
  grep -m 1 '^SCAN PASS' "$work/good.log"
  passed=$((passed + 1))
else
  echo "  the netlist as built fails, see $work/good.log"
  failed=$((failed + 1))
fi

# Pick the flip-flop in the middle of one chain
victim=$(awk -v chain=$chain '
  $1 == "chain" { current = $2; length_of[current] = $4; next }
  current == chain { count++; if (count == int(length_of[current] / 2)) print $1 }' "$work/good/chains.txt" 2>/dev/null)
if [ -z "$victim" ]; then
  echo "scan_shift_test: no chain $chain in $work/good/chains.txt"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi
echo "scan_shift_test: damaging $victim on chain $chain"

# Write a copy of the good run's netlist with one pin of the victim tied low
damage() {
  local pin=$1 output=$2
  python3 - "$work/good/netlist.v" "$victim" "$pin" "$output" <<'PYTHON'
import re
import sys

source, instance, pin, output = sys.argv[1:5]
text = open(source).read()
match = re.search(r"(?<!\S)%s\s*\(" % re.escape(instance), text)
if not match:
    sys.exit("no instance %s" % instance)
end = text.index(";", match.end())
body, count = re.subn(r"\.%s\s*\([^()]*\)" % pin, ".%s(1'b0)" % pin, text[match.start():end])
if count != 1:
    sys.exit("%s has no pin %s" % (instance, pin))
open(output, "w").write(text[:match.start()] + body + text[end:])
PYTHON
}

# Scan input of one flip-flop tied low, which cuts the chain
if damage SCD "$work/cut_scan_input.v"; then
  run_shift cut_scan_input "$work/cut_scan_input.v"
  expect_failure cut_scan_input $? "chain $chain ends after"
else
  echo "  could not write the damaged netlist"
  failed=$((failed + 1))
fi

# Scan enable of one flip-flop tied low, which the trace cannot see and the shift must
if damage SCE "$work/no_scan_enable.v"; then
  run_shift no_scan_enable "$work/no_scan_enable.v"
  expect_failure no_scan_enable $? "^scan: chain $chain FAIL"
  others=$(grep -c -E '^scan: chain [0-9] PASS' "$work/no_scan_enable.log")
  if [ "$others" -ne 7 ]; then
    echo "  expected the 7 other chains to pass, $others did"
    failed=$((failed + 1))
  fi
else
  echo "  could not write the damaged netlist"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
