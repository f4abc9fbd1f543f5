#!/usr/bin/env bash
# Clock report at every corner
# Usage: scripts/clock_report.sh [CORNER...]
set -uo pipefail
cd "$(dirname "$0")/.."

export CLOCK_DB=${CLOCK_DB:-build/flow/final.odb}
export CLOCK_WORK=${CLOCK_WORK:-build/clock_report}
export CLOCK_SPEF_DIR=${CLOCK_SPEF_DIR:-}
threads=${CLOCK_THREADS:-2}
all_corners=(slow typical fast)
corners=("${all_corners[@]}")
if (($#)); then corners=("$@"); fi
start=$SECONDS

# Check the inputs and tools
echo "clock_report: database $CLOCK_DB, corners ${corners[*]}, work folder $CLOCK_WORK"
problems=0
command -v openroad > /dev/null || { echo "clock_report: openroad not found"; problems=1; }
[ -f "$CLOCK_DB" ] || { echo "clock_report: no database $CLOCK_DB"; problems=1; }
for name in PLATFORM_DIR SRAM_DIR MACROS SLOW_LIB FAST_LIB MACRO_SLOW_LIBS MACRO_FAST_LIBS; do
  [ -n "${!name:-}" ] || { echo "clock_report: $name is not set (run through make)"; problems=1; }
done
if ((problems)); then
  echo "CLOCK FAIL: could not measure"
  exit 1
fi
mkdir -p "$CLOCK_WORK"

# Measure each corner in a session of its own
for corner in "${corners[@]}"; do
  log=$CLOCK_WORK/$corner.log
  echo "clock_report: $corner corner"
  CLOCK_CORNER=$corner openroad -no_init -no_splash -threads "$threads" -exit scripts/clock_report.tcl > "$log" 2>&1
  echo "clock_report: $corner exit $? after $((SECONDS - start)) s, log $log"
done

# Collect the figures into one table
rows=(clk_latency_ns clk_axi_latency_ns clk_axi_offset_ns sram_pins sram_lead_ns sram_lead_min_ns sram_lead_max_ns
  capture_flops capture_lead_ns capture_lead_min_ns capture_lead_max_ns
  phy_registers phy_insertion_ns phy_skew_ns mpdu_registers mpdu_insertion_ns mpdu_skew_ns
  bmp_registers bmp_insertion_ns bmp_skew_ns s_axi_registers s_axi_insertion_ns s_axi_skew_ns)
missing=0
echo
printf '%-22s' figure
for corner in "${corners[@]}"; do printf ' %9s' "$corner"; done
echo
for row in "${rows[@]}"; do
  printf '%-22s' "$row"
  for corner in "${corners[@]}"; do
    value=$(awk -v corner="$corner" -v name="$row" '$1 == "FIGURE" && $2 == corner && $3 == name { print $4 }' \
      "$CLOCK_WORK/$corner.log")
    if [ -z "$value" ]; then
      value=missing
      missing=$((missing + 1))
    fi
    printf ' %9s' "$value"
  done
  echo
done
echo

# Count the checks, and the corners that did not finish
failed=0
passed=0
for corner in "${corners[@]}"; do
  log=$CLOCK_WORK/$corner.log
  grep -h '^CHECK ' "$log"
  grep -h '^CLOCK ERROR' "$log"
  passed=$((passed + $(grep -c '^CHECK .* PASS ' "$log")))
  failed=$((failed + $(grep -c '^CHECK .* FAIL ' "$log")))
  if ! grep -q "^clock_report: $corner done" "$log"; then
    echo "clock_report: the $corner session did not finish, see $log"
    missing=$((missing + 1))
  fi
  if [ "$corner" = slow ] && ! grep -q '^CHECK slow .* sram_lead/' "$log"; then
    echo "clock_report: no SRAM clock lead was judged at the slow corner"
    missing=$((missing + 1))
  fi
  if ! grep -q "^CHECK $corner .* clk_axi_balance " "$log"; then
    echo "clock_report: no clk_axi balance was judged at the $corner corner"
    missing=$((missing + 1))
  fi
done
echo "clock_report: $passed checks passed, $failed failed, $missing figures or checks missing"

if ((failed)); then
  echo "CLOCK FAIL"
  exit 1
elif ((missing)); then
  echo "CLOCK FAIL: could not measure"
  exit 1
elif [ "${corners[*]}" != "${all_corners[*]}" ]; then
  echo "CLOCK PARTIAL: only ${corners[*]} measured"
  exit 1
fi
echo "CLOCK PASS"
