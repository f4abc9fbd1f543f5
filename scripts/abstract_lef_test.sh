#!/usr/bin/env bash
# Abstract writer on a small block, good and damaged
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/abstract
work=${ABSTRACT_TEST_WORK:-build/abstract_test}
rm -rf "$work"
mkdir -p "$work"
failures=0

# Run the writer on one case and judge its exit status
judge() {
  local name=$1 expect=$2 raw=$3 ports=$4
  python3 flow/abstract_lef.py "$raw" "$ports" "$work/$name.lef" > "$work/$name.log" 2>&1
  local status=$?
  if [ "$expect" = pass ] && [ $status -eq 0 ]; then
    echo "abstract_lef_test: $name passes as expected"
  elif [ "$expect" = fail ] && [ $status -eq 1 ] && grep -q 'FAIL' "$work/$name.log"; then
    echo "abstract_lef_test: $name fails as expected: $(grep -m1 FAIL "$work/$name.log")"
  else
    echo "abstract_lef_test: $name: expected $expect, exit status $status"
    cat "$work/$name.log"
    failures=$((failures + 1))
  fi
}

# Look for one line in the good case's abstract
expect_line() {
  if grep -qxF -- "$1" "$work/good.lef"; then
    echo "abstract_lef_test: good abstract has '$1'"
  else
    echo "abstract_lef_test: good abstract lacks '$1'"
    failures=$((failures + 1))
  fi
}

# Good case
judge good pass $cases/raw.lef $cases/ports.json
expect_line "      ANTENNAGATEAREA 0.6292 LAYER Metal2 ;"
expect_line "    ANTENNADIFFAREA 2.0154 LAYER Metal3 ;"
expect_line "    ANTENNADIFFAREA 1.4136 LAYER Metal3 ;"
expect_line "     RECT  9.87 0 10.49 29.07 ;"
expect_line "     RECT  39.07 12.8 40 30 ;"
expect_line "     RECT  0 10 40 18 ;"
if grep -A3 'PIN spare_in' "$work/good.lef" | grep -q ANTENNA; then
  echo "abstract_lef_test: the unused input has antenna figures"
  failures=$((failures + 1))
fi

# Signal pin away from the die edge
sed 's/RECT  0 12.39 0.72 12.59 ;/RECT  1 12.39 1.72 12.59 ;/' $cases/raw.lef > "$work/inner_pin.lef"
judge inner-pin fail "$work/inner_pin.lef" $cases/ports.json

# Port that the abstract does not list
sed '/PIN data_out/,/END data_out/d' $cases/raw.lef > "$work/missing_pin.lef"
judge missing-pin fail "$work/missing_pin.lef" $cases/ports.json

# Input whose sinks have no gate figure
sed 's/"pin": "A", "gate": 0.2132/"pin": "A", "gate": 0.0/' $cases/ports.json > "$work/no_gate.json"
judge no-gate fail $cases/raw.lef "$work/no_gate.json"

# Abstract that already has antenna figures
sed 's/    USE SIGNAL ;/    USE SIGNAL ;\n    ANTENNAGATEAREA 1 ;/' $cases/raw.lef > "$work/antenna.lef"
judge antenna fail "$work/antenna.lef" $cases/ports.json

if ((failures)); then
  echo "abstract_lef_test: FAIL: $failures cases went wrong"
  exit 1
fi
echo "abstract_lef_test: PASS"
