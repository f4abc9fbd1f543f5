#!/usr/bin/env bash
# Bad-input test of the power classes
# Usage: scripts/power_groups_test.sh [CLASS_TABLE] [SIGNOFF_RUN]
set -u
cd "$(dirname "$0")/.."

classes=${1:-build/power/rxba/classes.tsv}
signoff=${2:-build/signoff/rxba}
work=${POWER_TEST_WORK:-build/power_groups_test}
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"
for file in "$classes" "$signoff/power/instances.tsv" "$signoff/report.json"; do
  [ -f "$file" ] || { echo "power_groups_test: FAIL: no $file"; exit 1; }
done

# Run the join on copies and expect the given exit and message
expect() {
  local case=$1 want=$2 pattern=$3
  python3 scripts/power_groups.py "$work/$case.classes" "$work/$case.tsv" "$work/$case.json" > "$work/$case.log" 2>&1
  local got=$?
  if { [ "$want" = pass ] && [ $got -eq 0 ]; } ||
    { [ "$want" = fail ] && [ $got -ne 0 ] && grep -qE "$pattern" "$work/$case.log"; }; then
    echo "power_groups_test: $case: $want as expected"
    grep -hE "$pattern" "$work/$case.log" | head -n 1 | sed 's/^/  /'
    passed=$((passed + 1))
  else
    echo "power_groups_test: $case: expected $want and '$pattern', exit $got"
    tail -n 3 "$work/$case.log"
    failed=$((failed + 1))
  fi
}

# Copy the three inputs under a case name
copy() {
  cp "$classes" "$work/$1.classes"
  cp "$signoff/power/instances.tsv" "$work/$1.tsv"
  cp "$signoff/report.json" "$work/$1.json"
}

# Unchanged copies
copy same
expect same pass '^power_groups: PASS'

# Power table cut off halfway
copy truncated
head -c "$(($(stat -c %s "$work/truncated.tsv") / 2))" "$signoff/power/instances.tsv" > "$work/truncated.tsv"
expect truncated fail '^power_groups: FAIL: '

# Power table cut at a line end, so that only the missing instances show
copy short_table
lines=$(wc -l < "$work/short_table.tsv")
head -n $((lines - 1000)) "$signoff/power/instances.tsv" > "$work/short_table.tsv"
expect short_table fail 'FAIL: .*not in the power table'

# Class table without its last instances
copy short_classes
head -n -10 "$classes" > "$work/short_classes.classes"
expect short_classes fail 'FAIL: .*not in the class table'

# One line of the power table garbled
copy garbled
awk -F'\t' -v OFS='\t' 'NR == 100 { $5 = "n/a" } { print }' "$signoff/power/instances.tsv" > "$work/garbled.tsv"
expect garbled fail 'FAIL: .*not a number'

# One cell given 0.1 mW more internal power, about 0.3% of the total
copy inflated
awk -F'\t' -v OFS='\t' 'NR == 100 { $3 += 1e-4; $6 += 1e-4 } { print }' "$signoff/power/instances.tsv" > "$work/inflated.tsv"
expect inflated fail 'DIFFERS'

# Report without the power figure
copy no_figure
python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); del d["figures"]["power_mw"]; json.dump(d, open(sys.argv[1], "w"))' \
  "$work/no_figure.json"
expect no_figure fail 'FAIL: .*no power_mw'

# Power table missing
copy missing
rm "$work/missing.tsv"
expect missing fail 'FAIL: cannot read'

# Class script without a database
echo "power_groups_test: class script on a missing database"
POWER_DB=$work/missing.odb POWER_SPEF=$signoff/parasitics/typ_1p20V_25C.spef POWER_WORK=$work/tcl \
  openroad -no_init -no_splash -threads 2 -exit scripts/power_groups.tcl > "$work/tcl.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q '^POWER ERROR: cannot read' "$work/tcl.log"; then
  echo "power_groups_test: no_database: fail as expected"
  grep -h '^POWER ERROR' "$work/tcl.log" | sed 's/^/  /'
  passed=$((passed + 1))
else
  echo "power_groups_test: no_database: expected POWER ERROR and a non-zero exit, got exit $status"
  failed=$((failed + 1))
fi

echo "power_groups_test: $passed passed, $failed failed"
((failed == 0))
