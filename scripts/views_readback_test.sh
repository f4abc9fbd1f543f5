#!/usr/bin/env bash
# Bad-input test of the views read-back and the SDC check
# Each case damages a copy of the base revision's views in one way and expects the read-back or the SDC check to
# fail on exactly that item.
set -uo pipefail
cd "$(dirname "$0")/.."

views=${READBACK_VIEWS:-build/views/rxba}
layout=${READBACK_LAYOUT:-build/flow}
period=${READBACK_PERIOD:-7.246}
work=${READBACK_TEST_WORK:-build/views/work/readback_test}
project=${READBACK_PROJECT:-build/views/work/rxba}
threads=${READBACK_THREADS:-4}
passed=0
failed=0

# Copy the views, linking the large files
copy_views() {
  local name=$1
  rm -rf "${work:?}/$name"
  mkdir -p "$work/$name"
  for file in "$views"/rxba*; do
    case $file in
      *.gds | *.spef | *.v) ln -s "$(realpath "$file")" "$work/$name/" ;;
      *) cp "$file" "$work/$name/" ;;
    esac
  done
}

# Count one case: print its matching line if it held, else what was expected
judge() {
  local held=$1 log=$2 pattern=$3 expected=$4
  if ((held)); then
    grep -hE "$pattern" "$log" | head -n 1 | sed 's/^/  /'
    passed=$((passed + 1))
  else
    echo "  expected $expected, see $log"
    failed=$((failed + 1))
  fi
}

# Run the read-back on a copy and expect it to fail with a matching line
expect_readback_failure() {
  local name=$1 pattern=$2 held=0
  echo "views_readback_test: $name"
  READBACK_REVISION=rxba READBACK_VIEWS=$work/$name READBACK_LAYOUT=$layout READBACK_PERIOD=$period \
    READBACK_THREADS=$threads READBACK_WORK=$work/$name/work READBACK_RESULT=$work/$name/readback.txt \
    scripts/views_readback.sh > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q '^readback: FAIL' "$work/$name.log" && grep -qE "$pattern" "$work/$name.log" \
    && [ ! -e "$work/$name/readback.txt" ]; then
    held=1
  fi
  judge $held "$work/$name.log" "$pattern" \
    "a FAIL line, a line matching '$pattern', no readback.txt and a non-zero exit, got exit $status"
}

# Run the SDC check on a copy and expect it to fail with a matching line
expect_sdc_failure() {
  local name=$1 mode=$2 pattern=$3 held=0
  echo "views_readback_test: $name"
  rm -f "$work/$name.check"
  CHECK_SDC=$work/$name/rxba_$mode.sdc CHECK_FIGURES=$project/${mode}_project.txt \
    CHECK_VIEWS=$work/$name CHECK_RESULT=$work/$name.check \
    sta -no_init -no_splash -threads "$threads" -exit scripts/check_sdc.tcl > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q '^check_sdc: FAIL' "$work/$name.log" && grep -qE "$pattern" "$work/$name.log" \
    && [ ! -e "$work/$name.check" ]; then
    held=1
  fi
  judge $held "$work/$name.log" "$pattern" \
    "a FAIL line, a line matching '$pattern', no result and a non-zero exit, got exit $status"
}

mkdir -p "$work"
for file in rxba.lef rxba_typical.lib rxba_capture.sdc rxba_func.sdc; do
  [ -s "$views/$file" ] || { echo "views_readback_test: no $views/$file (run make views-rxba)"; exit 1; }
done

# Typical timing view cut at half its length
copy_views truncated_lib
head -c $(($(stat -c %s "$views/rxba_typical.lib") / 2)) "$views/rxba_typical.lib" > "$work/truncated_lib/rxba_typical.lib"
expect_readback_failure truncated_lib '^readback: FAIL rxba: the views of the typical corner were not read'

# Abstract without its clk_axi pin
copy_views missing_pin
awk '/^  PIN clk_axi$/ { skip = 1 } !skip { print } skip && /^  END clk_axi$/ { skip = 0 }' "$views/rxba.lef" \
  > "$work/missing_pin/rxba.lef"
expect_readback_failure missing_pin 'clk_axi'

# Constraints that still source the sign-off tool's script
copy_views sourced_sdc
echo "source /opt/signoff/sdc.tcl" >> "$work/sourced_sdc/rxba_capture.sdc"
expect_sdc_failure sourced_sdc capture '^check_sdc: FAIL rxba_capture.sdc: names /opt/signoff'

# Functional constraints at the ECO revision's period
copy_views wrong_period
sed 's/^create_clock -name clk -period 7.246000 /create_clock -name clk -period 6.993000 /' "$views/rxba_func.sdc" \
  > "$work/wrong_period/rxba_func.sdc"
expect_sdc_failure wrong_period func '^check_sdc: FAIL rxba_func.sdc: worst slack differs'

# Timing views written with the constraints' input driving cell
# The guard in flow/views.tcl must pass on the constraints as it reads them and stop on a plain read with set_drive 0.
echo "views_readback_test: driven_inputs"
for read in ideal plain; do
  IDEAL_READ=$read FLOW_DIR=$layout CLK_PERIOD=$period openroad -no_init -no_splash -threads "$threads" -exit \
    tests/cases/ideal_inputs.tcl > "$work/driven_inputs_$read.log" 2>&1
  eval "status_$read=\$?"
done
pattern="inputs have a driver's transition"
held=0
if [ "$status_ideal" -eq 0 ] && grep -q '^flow: every input has ideal drive' "$work/driven_inputs_ideal.log" \
  && [ "$status_plain" -ne 0 ] && grep -q "$pattern" "$work/driven_inputs_plain.log"; then
  held=1
fi
judge $held "$work/driven_inputs_plain.log" "$pattern" \
  "the ideal read to pass and the plain one to fail with '$pattern', got exits $status_ideal and $status_plain"

echo "views_readback_test: $passed passed, $failed failed"
[ $failed -eq 0 ]
