#!/usr/bin/env bash
# Bad-input test of eco_touch.py
set -u
cd "$(dirname "$0")/.."

base=${1:-build/eco/base.cells}
work=build/eco_touch_test
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"
[ -f "$base" ] || { echo "eco_touch_test: FAIL: no cell table $base"; exit 1; }

# Run the count on a damaged copy and expect the given exit
expect() {
  local case=$1 want=$2
  python3 scripts/eco_touch.py "$base" "$work/$case.cells" > "$work/$case.log" 2>&1
  local got=$?
  if { [ "$want" = pass ] && [ $got -eq 0 ]; } || { [ "$want" = fail ] && [ $got -ne 0 ]; }; then
    echo "eco_touch_test: $case: $want as expected"
    passed=$((passed + 1))
  else
    echo "eco_touch_test: $case: expected $want, exit $got"
    tail -n 3 "$work/$case.log"
    failed=$((failed + 1))
  fi
}

# Unchanged copy
cp "$base" "$work/same.cells"
expect same pass

# Move every sixteenth standard cell by one site: about 6% touched
awk '$5 == "cell" && ++n % 16 == 0 { $3 = $3 + 480 } { print }' "$base" > "$work/moved.cells"
expect moved fail

# Add cells worth 4% of the standard-cell area
awk '$5 == "cell" { total += $6 } { print } END { printf "eco_extra sg13g2_buf_16 0 0 cell %.4f repair\n", total * 0.04 }' \
  "$base" > "$work/area.cells"
expect area fail

# Cut a line short
awk 'NR == 10 { print $1, $2; next } { print }' "$base" > "$work/short.cells"
expect short fail

echo "eco_touch_test: $passed passed, $failed failed"
((failed == 0))
