#!/usr/bin/env bash
# Read-back of one revision's hand-off views
set -uo pipefail
cd "$(dirname "$0")/.."

revision=${READBACK_REVISION:?set READBACK_REVISION (run through make views-readback)}
views=${READBACK_VIEWS:?set READBACK_VIEWS}
layout=${READBACK_LAYOUT:?set READBACK_LAYOUT}
period=${READBACK_PERIOD:?set READBACK_PERIOD}
threads=${READBACK_THREADS:-4}
work=${READBACK_WORK:-build/views/work/$revision/readback}
result=${READBACK_RESULT:-$views/readback.txt}
corners=(slow typical fast)
start=$SECONDS

# Stop with a reason
fail() {
  echo "readback: FAIL $revision: $*"
  exit 1
}

# Check the views and tools
echo "readback: $revision views in $views, block $layout/final.odb, clk period $period ns"
for tool in openroad klayout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for name in PLATFORM_DIR SLOW_LIB TYP_LIB FAST_LIB MACRO_SLOW_LIBS MACRO_TYP_LIBS MACRO_FAST_LIBS; do
  [ -n "${!name:-}" ] || fail "$name is not set (run through make)"
done
files=(rxba.gds rxba.lef rxba.v)
for corner in "${corners[@]}"; do files+=("rxba_$corner.lib" "rxba_$corner.spef"); done
for mode in func capture shift; do files+=("rxba_$mode.sdc"); done
for file in "${files[@]}"; do
  [ -s "$views/$file" ] || fail "no $views/$file"
done
for file in final.odb final.spef final_slow.spef final_fast.spef; do
  [ -s "$layout/$file" ] || fail "no $layout/$file"
done
if grep -l '/opt/signoff' "$views"/rxba_*.sdc; then fail "an SDC names /opt/signoff"; fi
rm -rf "$work"
mkdir -p "$work"

# Read the layout
klayout -b -r scripts/views_gds.py -rd path="$views/rxba.gds" -rd cell=rxba > "$work/gds.log" 2>&1
status=$?
cat "$work/gds.log"
((status == 0)) && grep -q '^readback: layout top cell' "$work/gds.log" || fail "GDS not read, see $work/gds.log"

# Run one side of the read-back at one corner
run_side() {
  local side=$1 corner=$2
  READBACK_SIDE=$side READBACK_CORNER=$corner READBACK_VIEWS=$views READBACK_PERIOD=$period FLOW_DIR=$layout \
    CLK_PERIOD=$period openroad -no_init -no_splash -threads "$threads" -exit scripts/views_readback.tcl \
    > "$work/${side}_$corner.log" 2>&1
}

# Read the abstract and each corner's timing view under the wrapper
for corner in "${corners[@]}"; do
  run_side model "$corner"
  status=$?
  grep -h '^readback:' "$work/model_$corner.log"
  if ((status != 0)); then
    grep -h -m 2 -E '^(Error|\[ERROR)' "$work/model_$corner.log"
    fail "the views of the $corner corner were not read, see $work/model_$corner.log"
  fi
done

# Time the block at each corner, two sessions at a time
run_side block slow &
first=$!
run_side block typical &
second=$!
wait $first
slow=$?
wait $second
typical=$?
run_side block fast
fast=$?
for corner in "${corners[@]}"; do
  grep -h '^readback:' "$work/block_$corner.log"
  if ((${!corner} != 0)); then
    grep -h -m 2 -E '^(Error|\[ERROR)' "$work/block_$corner.log"
    fail "the block was not timed at the $corner corner, see $work/block_$corner.log"
  fi
done
echo "readback: every corner read after $((SECONDS - start)) s"

# Collect the figures into one table a corner
figures=(clk_latency_min clk_latency_max clk_axi_latency_min clk_axi_latency_max phy_data_setup phy_data_hold
  s_axi_wdata_setup s_axi_wdata_hold mpdu_data_clock_to_output_max bmp_data_clock_to_output_max
  s_axi_rdata_clock_to_output_max mpdu_data_clock_to_output_min bmp_data_clock_to_output_min
  s_axi_rdata_clock_to_output_min)
crossings=(clk_to_clk_axi_setup_slack clk_to_clk_axi_hold_slack clk_axi_to_clk_setup_slack clk_axi_to_clk_hold_slack)
missing=0
{
  echo "Read-back of the $revision views in $views, clk at $period ns and clk_axi at twice that"
  echo
  echo "model: the abstract and the corner's timing view under tests/cases/rxba_wrapper.v, in a session of their own"
  echo "block as modelled: $layout/final.odb with the corner's extraction and the flow's constraints, without"
  echo "  derating and with ideal input drivers, as the timing view is made"
  echo "block: the same with the project's constraints as they stand (5% OCV, sg13g2_buf_4 input drivers)"
  echo "Times in ns from the clock edge at the block's pin, worst over each bus; latency is the rising edge's"
  echo "earliest and latest arrival over the clock's registers and macros. Outputs drive 0.010 pF. The timing view"
  echo "holds one clock-to-output arc a pin, the latest, which the level above also takes for the earliest."
  for corner in "${corners[@]}"; do
    echo
    printf '%-8s %-32s %9s %9s %9s\n' "$corner" figure model "as model" block
    for name in "${figures[@]}"; do
      row=()
      for side in model block_model block; do
        log=$work/${side%_model}_$corner.log
        value=$(awk -v side="$side" -v corner="$corner" -v name="$name" \
          '$1 == "FIGURE" && $2 == side && $3 == corner && $4 == name { print $5 }' "$log")
        if [ -z "$value" ]; then
          value=missing
          missing=$((missing + 1))
        fi
        row+=("$value")
      done
      printf '%-8s %-32s %9s %9s %9s\n' "" "$name" "${row[@]}"
    done
  done
  echo
  echo "Paths between the clocks, block with the project's constraints: worst slack in ns"
  printf '%-8s %-32s %9s %9s %9s\n' "" figure "${corners[@]}"
  for name in "${crossings[@]}"; do
    row=()
    for corner in "${corners[@]}"; do
      value=$(awk -v corner="$corner" -v name="$name" \
        '$1 == "FIGURE" && $2 == "block" && $3 == corner && $4 == name { print $5 }' "$work/block_$corner.log")
      if [ -z "$value" ]; then
        value=missing
        missing=$((missing + 1))
      fi
      row+=("$value")
    done
    printf '%-8s %-32s %9s %9s %9s\n' "" "$name" "${row[@]}"
  done
} > "$work/readback.txt"
cat "$work/readback.txt"
((missing == 0)) || fail "$missing figures missing"
cp "$work/readback.txt" "$result"
echo "readback: PASS $revision, $result written after $((SECONDS - start)) s"
