#!/usr/bin/env bash
# Driver and derating probes of one revision's timing views
set -uo pipefail
cd "$(dirname "$0")/.."

revision=${PROBE_REVISION:?set PROBE_REVISION (run through make views-probe)}
views=${PROBE_VIEWS:?set PROBE_VIEWS}
layout=${PROBE_LAYOUT:?set PROBE_LAYOUT}
period=${PROBE_PERIOD:?set PROBE_PERIOD}
threads=${PROBE_THREADS:-4}
work=${PROBE_WORK:-build/probe/$revision}
corners=(${PROBE_CORNERS:-slow typical fast})
start=$SECONDS

# Stop with a reason
fail() {
  echo "probe: FAIL $revision: $*"
  exit 1
}

# Check the views, the layout and the tools
echo "probe: $revision views in $views, block $layout/final.odb, clk period $period ns, corners ${corners[*]}"
command -v openroad > /dev/null || fail "openroad not found"
for name in PLATFORM_DIR SLOW_LIB TYP_LIB FAST_LIB MACRO_SLOW_LIBS MACRO_TYP_LIBS MACRO_FAST_LIBS; do
  [ -n "${!name:-}" ] || fail "$name is not set (run through make)"
done
for corner in "${corners[@]}"; do
  [ -s "$views/rxba_$corner.lib" ] || fail "no $views/rxba_$corner.lib"
  [ -s "$layout/final_$corner.spef" ] || [ "$corner" = typical ] || fail "no $layout/final_$corner.spef"
done
[ -s "$views/rxba.lef" ] || fail "no $views/rxba.lef"
for file in final.odb final.spef; do
  [ -s "$layout/$file" ] || fail "no $layout/$file"
done
rm -rf "$work"
mkdir -p "$work"

# Run one side of the probe at one corner, one session at a time
for corner in "${corners[@]}"; do
  for side in model block; do
    PROBE_SIDE=$side PROBE_CORNER=$corner PROBE_REVISION=$revision PROBE_VIEWS=$views PROBE_WORK=$work \
      PROBE_PERIOD=$period FLOW_DIR=$layout CLK_PERIOD=$period \
      openroad -no_init -no_splash -threads "$threads" -exit scripts/views_probe.tcl > "$work/${side}_$corner.log" 2>&1
    status=$?
    grep -h '^probe:' "$work/${side}_$corner.log"
    if ((status != 0)); then
      grep -h -m 2 -E '^(Error|\[ERROR)' "$work/${side}_$corner.log"
      fail "the $side side did not finish at the $corner corner, see $work/${side}_$corner.log"
    fi
  done
done

# Collect the figures of both sides
declare -A value
for corner in "${corners[@]}"; do
  while read -r _ side _ name number; do
    value["$side $corner $name"]=$number
  done < <(grep -h '^FIGURE ' "$work/model_$corner.log" "$work/block_$corner.log")
done
figures=(clk_latency_min clk_latency_max clk_axi_latency_min clk_axi_latency_max phy_setup phy_hold s_axi_setup
  s_axi_hold scan_in_setup scan_in_hold rst_n_setup axi_rst_n_setup mpdu_clock_to_output_max bmp_clock_to_output_max
  s_axi_rdata_clock_to_output_max s_axi_response_clock_to_output_max scan_out_clock_to_output_max
  mpdu_clock_to_output_min bmp_clock_to_output_min s_axi_rdata_clock_to_output_min
  s_axi_response_clock_to_output_min scan_out_clock_to_output_min)
sides=(view view_ocv view_driver view_driver_ocv as_model driver derate full)
missing=0

# Print one figure, or count it missing
show() {
  local key=$1
  if [ -n "${value[$key]:-}" ]; then
    printf ' %9s' "${value[$key]}"
  else
    printf ' %9s' missing
    missing=$((missing + 1))
  fi
}

# Print a difference of two figures in the pessimistic direction, later for a _max, setup or hold figure and
# earlier for a _min one
difference() {
  local name=$1 minuend=$2 subtrahend=$3
  if [ -z "${value[$minuend]:-}" ] || [ -z "${value[$subtrahend]:-}" ]; then
    printf ' %9s' missing
    missing=$((missing + 1))
    return
  fi
  local sign=1
  [[ $name == *_min ]] && sign=-1
  awk -v a="${value[$minuend]}" -v b="${value[$subtrahend]}" -v s=$sign 'BEGIN { printf " %+9.4f", s * (a - b) }'
}

{
  echo "Driver and derating probes of the $revision views in $views, clk at $period ns and clk_axi at twice that"
  echo
  echo "view: the corner's timing view under tests/cases/rxba_wrapper.v, ideal inputs; view_ocv: the same with the"
  echo "  project's derates at the wrapper; view_driver: with an sg13g2_buf_4 on every wrapper input; view_driver_ocv:"
  echo "  with both"
  echo "as_model: $layout/final.odb with the corner's extraction and the project's constraints, ideal input drivers,"
  echo "  no derating; driver: sg13g2_buf_4 input drivers, no derating; derate: ideal input drivers, the project's"
  echo "  derates; full: the project's constraints as they stand"
  echo "Times in ns from the clock edge at the block's pin, worst over each port group, as in the views read-back."
  for corner in "${corners[@]}"; do
    echo
    printf '%-8s %-36s' "$corner" figure
    printf ' %9s' "${sides[@]}"
    echo
    for name in "${figures[@]}"; do
      printf '%-8s %-36s' "" "$name"
      for side in "${sides[@]}"; do show "$side $corner $name"; done
      echo
    done
  done
  echo
  echo "Differences in ns in the pessimistic direction (later for _max, setup and hold, earlier for _min):"
  echo "margin = full - view; driver = driver - as_model; derate = derate - as_model;"
  echo "left = full - view_driver_ocv, what the view misses when the level above adds its own driver and derates"
  for corner in "${corners[@]}"; do
    echo
    printf '%-8s %-36s %9s %9s %9s %9s\n' "$corner" figure margin driver derate left
    for name in "${figures[@]}"; do
      printf '%-8s %-36s' "" "$name"
      difference "$name" "full $corner $name" "view $corner $name"
      difference "$name" "driver $corner $name" "as_model $corner $name"
      difference "$name" "derate $corner $name" "as_model $corner $name"
      difference "$name" "full $corner $name" "view_driver_ocv $corner $name"
      echo
    done
  done
  echo
  echo "Timing models written by write_timing_model in the block's session, compared byte for byte with the model"
  echo "written without derating (plain) and with the shipped view (view): derated as the views' session has it,"
  echo "wide with early 0.5 and late 1.5 on cell and net delays"
  for corner in "${corners[@]}"; do
    for model in derated wide plain; do
      row=()
      for against in plain view; do
        result=$(awk -v corner="$corner" -v model="$model" -v against="$against" \
          '$1 == "MODEL" && $2 == corner && $3 == model && $4 == against { print $5 }' "$work/block_$corner.log")
        if [ -z "$result" ]; then
          result=missing
          missing=$((missing + 1))
        fi
        row+=("$result")
      done
      printf '%-8s %-10s against plain %-8s against view %s\n' "$corner" "$model" "${row[@]}"
    done
  done
} > "$work/probe.txt"
cat "$work/probe.txt"
((missing == 0)) || fail "$missing figures missing"
echo "probe: PASS $revision, $work/probe.txt written after $((SECONDS - start)) s"
