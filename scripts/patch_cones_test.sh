#!/usr/bin/env bash
# Bad-input test of flow/patch_cones.py
set -u
cd "$(dirname "$0")/.."

start=${1:-build/lostirq/rxba/start.v}
synth=${2:-build/lostirq/synth/synth.v}
hand=${3:-eco/lostirq/patch_repaired.v}
work=build/patch_cones_test
liberty=${FLOW_HOME:-}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"
for input in "$start" "$synth" "$liberty" "$hand"; do
  [ -f "$input" ] || { echo "patch_cones_test: FAIL: no $input"; exit 1; }
done

# The core's reset sample, which the lost event's last gate but one takes
reset_net=$(sed -n 's/.*other_event_reset_gate (\.A(other_event), \.B(\\net:\([^ ]*\) ).*/\1/p' "$hand")
[ -n "$reset_net" ] || { echo "patch_cones_test: FAIL: no reset sample net in $hand"; exit 1; }

# Run the patch on one hand-patch file and expect the given outcome, with the given text in a failure
expect() {
  local case=$1 want=$2 text=${3:-}
  python3 flow/patch_cones.py "$start" "$synth" "$liberty" "$work/$case.tcl" --hand "$work/$case.v" \
    > "$work/$case.log" 2>&1
  local got=$?
  if [ "$want" = pass ] && [ $got -eq 0 ]; then
    echo "patch_cones_test: $case: passes as expected"
    passed=$((passed + 1))
  elif [ "$want" = fail ] && [ $got -ne 0 ] && grep -q "$text" "$work/$case.log"; then
    echo "patch_cones_test: $case: fails as expected ($(grep -m1 FAIL "$work/$case.log"))"
    passed=$((passed + 1))
  else
    echo "patch_cones_test: $case: expected $want${text:+ with '$text'}, exit $got"
    tail -n 3 "$work/$case.log"
    failed=$((failed + 1))
  fi
}

# The hand patches as committed
cp "$hand" "$work/same.v"
expect same pass

# The interrupt's AND turned into an OR
sed 's/sg13g2_a21o_1 interrupt_gate/sg13g2_o21ai_1 interrupt_gate/' "$hand" > "$work/wrong_gate.v"
expect wrong_gate fail "differs from the synthesis"

# LOST and its enable swapped on the read data's select
sed 's/\.A0(\\q:u_regs.irq_lost\$_DFFE_PN0P_ ), \.A1(\\q:u_regs.irq_enable\[2\]\$_DFFE_PN0P_ )/.A0(\\q:u_regs.irq_enable[2]$_DFFE_PN0P_ ), .A1(\\q:u_regs.irq_lost$_DFFE_PN0P_ )/' \
  "$hand" > "$work/swapped_select.v"
expect swapped_select fail "differs from the synthesis"

# The lost report's net left out of the lost event
sed "s/lost_event_gate (\.A(\\\\net:[^ ]* )/lost_event_gate (.A(\\\\net:$reset_net )/" "$hand" > "$work/no_report.v"
expect no_report fail "differs from the synthesis"

# A net that the database lacks
sed "s/\\\\net:$reset_net /\\\\net:no_such_net /g" "$hand" > "$work/missing_net.v"
expect missing_net fail "driven net of the database"

# Identical copies must differ from the committed file where a case expects a failure
for case in wrong_gate swapped_select no_report missing_net; do
  if cmp -s "$hand" "$work/$case.v"; then
    echo "patch_cones_test: $case: the damage did not apply"
    failed=$((failed + 1))
  fi
done

echo "patch_cones_test: $passed passed, $failed failed"
((failed == 0))
