#!/usr/bin/env bash
# Bad-input test of the constraint checks
# Each case damages a copy of the constraints and expects the check of the functional mode to fail.
set -u
flow_dir=${FLOW_DIR:-build/flow}
work=$flow_dir/check_constraints_test
passed=0
failed=0

# Run the functional-mode check on a damaged copy
expect_failure() {
  local name=$1 pattern=$2 edit=$3
  echo "check_constraints_test: $name"
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp constraints/*.sdc "$work/$name/"
  python3 -c "$edit" "$work/$name/rxba_ports.sdc"
  CHECK_STAGE=place CHECK_MODE=func CONSTRAINTS_DIR=$work/$name \
    openroad -no_init -no_splash -threads 4 -exit flow/check_constraints.tcl > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || grep -q -E '\[(WARNING|ERROR) STA-' "$work/$name.log"; then
    if grep -q -E "$pattern" "$work/$name.log"; then
      grep -m 1 -E "$pattern" "$work/$name.log"
      passed=$((passed + 1))
      return
    fi
  fi
  echo "  expected a failure matching '$pattern', got exit $status"
  failed=$((failed + 1))
}

# A port name that matches nothing
expect_failure unmatched_name 'WARNING STA-.*not found' '
import sys
path = sys.argv[1]
text = open(path).read().replace("mpdu_fcs_ok mpdu_user", "mpdu_fcs_okay mpdu_user")
open(path, "w").write(text)'

# The MPDU outputs left without output delays
expect_failure unconstrained_outputs 'unconstrained endpoints|missing set_output_delay' '
import sys
path = sys.argv[1]
lines = [line for line in open(path) if "$mpdu_outputs" not in line or line.startswith("set mpdu")]
open(path, "w").writelines(lines)'

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
