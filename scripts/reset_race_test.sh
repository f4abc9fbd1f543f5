#!/usr/bin/env bash
# Bad-input test of the reset race check
set -u
cd "$(dirname "$0")/.."

work=build/reset_race_test
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

# Copy rtl/ into a case folder
copy() {
  local case=$1
  mkdir -p "$work/$case"
  cp -r rtl "$work/$case/"
}

# Write a design file for a case, with the RTL of its folder and an optional other top
describe() {
  local case=$1 top=${2:-}
  python3 - "$work/$case" "$top" > "$work/$case.json" <<'PY'
import json, os, sys
design = json.load(open("design.json"))
design["files"] = [os.path.join(sys.argv[1], name) for name in design["files"]]
if sys.argv[2]:
    design["top"] = sys.argv[2]
print(json.dumps(design, indent=2))
PY
}

# Run the check on a case, compare the exit code and the registers reported as failing
expect() {
  local case=$1 want_status=$2 want_failing=$3
  echo "reset_race_test: $case"
  scripts/reset_race.sh "$work/$case.json" "$work/$case.check" > "$work/$case.log" 2>&1
  local status=$?
  local failing
  failing=$(sed -n 's/^reset_race: crossing, FAILS: \([^ ]*\) .*/\1/p' "$work/$case.log" | sort | tr '\n' ' ')
  failing=${failing% }
  if [ $status -eq "$want_status" ] && [ "$failing" = "$want_failing" ]; then
    echo "reset_race_test: $case: exit $status as expected${failing:+, failing $failing}"
    passed=$((passed + 1))
  else
    echo "reset_race_test: $case: expected exit $want_status${want_failing:+ failing $want_failing}," \
      "got exit $status${failing:+ failing $failing}, see $work/$case.log"
    tail -n 3 "$work/$case.log" | sed 's/^/reset_race_test:   /'
    failed=$((failed + 1))
  fi
}

# Run the check on a case and expect it not to run, with the given reason
expect_error() {
  local case=$1 reason=$2
  echo "reset_race_test: $case"
  scripts/reset_race.sh "$work/$case.json" "$work/$case.check" > "$work/$case.log" 2>&1
  local status=$?
  if [ $status -eq 2 ] && grep -q "^reset_race: ERROR: .*$reason" "$work/$case.log"; then
    echo "reset_race_test: $case: exit 2 as expected ($(grep -m1 '^reset_race: ERROR: ' "$work/$case.log"))"
    passed=$((passed + 1))
  else
    echo "reset_race_test: $case: expected exit 2 with '$reason', got exit $status, see $work/$case.log"
    tail -n 3 "$work/$case.log" | sed 's/^/reset_race_test:   /'
    failed=$((failed + 1))
  fi
}

# Edit one file of a case and check that the edit changed it
damage() {
  local case=$1 file=$2
  shift 2
  sed -i "$@" "$work/$case/rtl/$file"
  if cmp -s "rtl/$file" "$work/$case/rtl/$file"; then
    echo "reset_race_test: $case: the edit did not change $file"
    failed=$((failed + 1))
    return 1
  fi
}

# Check the RTL as it is
copy same
describe same
expect same 0 ""

# Check the RTL before the repair, where the aging settings keep their asynchronous reset
copy before_repair
if patch -d "$work/before_repair" -p1 -s --no-backup-if-mismatch < tests/cases/before_repair.patch; then
  describe before_repair
  expect before_repair 1 "u_regs.cfg_age_limit u_regs.cfg_age_tick"
else
  echo "reset_race_test: before_repair: tests/cases/before_repair.patch does not apply"
  failed=$((failed + 1))
fi

# Give the command request the asynchronous reset of the AXI domain
copy request_async
block='/Raise the request only/,/cfg_cmd_req <= 1.b0;/'
if damage request_async rxba_regs.sv \
    -e "${block}s/(posedge clk_axi) begin/(posedge clk_axi or negedge rst_async_n) begin/" \
    -e "${block}s/(!rst_sync_n)/(!rst_async_n)/"; then
  describe request_async
  expect request_async 1 "u_regs.cfg_cmd_req"
fi

# Break the syntax of one file
copy syntax
if damage syntax rxba_regs.sv -e 's/= command_finished || command_aborted;/= command_finished ||;/'; then
  describe syntax
  expect_error syntax "yosys could not elaborate"
fi

# Leave out one file
copy missing
rm "$work/missing/rtl/rxba_aging.sv"
describe missing
expect_error missing "missing RTL file"

# Hide yosys
copy no_yosys
describe no_yosys
hidden=$(tr ':' '\n' <<< "$PATH" | while read -r folder; do [ -x "$folder/yosys" ] || echo "$folder"; done | paste -sd:)
PATH=$hidden expect_error no_yosys "yosys not found"

# Take a top with no clk_axi flip-flop, and one with no clk logic to reach
copy core_only
describe core_only rxba_aging
expect_error core_only "no flip-flop is clocked by clk_axi"
copy axi_only
describe axi_only rxba_regs
expect_error axi_only "no clk_axi flip-flop reaches clk logic"

echo "reset_race_test: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq 8 ]
