#!/usr/bin/env bash
# Command gap tests
# Usage: [CASES="..."] [RTL_DIR=dir] [BEFORE_REPAIR=1|late|restart] [COMMAND_GAP_WORK=dir] scripts/command_gap.sh
# BEFORE_REPAIR=1 runs the cases on the RTL before the command boundary, BEFORE_REPAIR=late on the RTL before the
# held headers of late or abandoned PPDUs were dropped from the boundary, and BEFORE_REPAIR=restart on the RTL in
# which a restart also dropped the mark of a held header whose PPDU had been found not late.
set -uo pipefail
cd "$(dirname "$0")/.."

all_cases="stream_add stream_delete"
for idle in 0 1 2 3 4 5; do
  all_cases="$all_cases idle${idle}_add idle${idle}_delete"
done
all_cases="$all_cases good4_add good4_delete good5_add good5_delete"
for idle in 0 1 2 3; do
  all_cases="$all_cases next${idle}_add next${idle}_delete"
done
for body in 20 40 60; do
  all_cases="$all_cases late${body}_add late${body}_delete"
done
for idle in 0 1 2 3; do
  all_cases="$all_cases restart${idle}_add restart${idle}_delete"
done
cases=${CASES:-$all_cases}
rtl_dir=${RTL_DIR:-rtl}
before_repair=${BEFORE_REPAIR:-0}
case $before_repair in
  1)
    work=${COMMAND_GAP_WORK:-build/command_gap/before_repair}
    label="$rtl_dir before the repair"
    repair_patch=tests/cases/before_repair.patch ;;
  late)
    work=${COMMAND_GAP_WORK:-build/command_gap/before_late_mend}
    label="$rtl_dir before the late-PPDU mend"
    repair_patch=tests/cases/before_late_mend.patch ;;
  restart)
    work=${COMMAND_GAP_WORK:-build/command_gap/before_restart_mend}
    label="$rtl_dir before a restart kept the mark of a PPDU found not late"
    repair_patch=tests/cases/before_restart_mend.patch ;;
  0)
    work=${COMMAND_GAP_WORK:-build/command_gap/rtl}
    label=$rtl_dir
    repair_patch= ;;
  *)
    echo "command_gap: ERROR: BEFORE_REPAIR=$before_repair, expected 0, 1, late or restart"
    exit 2 ;;
esac
tb_patch=tests/command_gap/tb.patch
start=$SECONDS

stop() {
  echo "command_gap: ERROR: $*"
  exit 2
}

# Give the plusargs of a case
case_args() {
  case $1 in
    stream_add)    echo "+op=add +stream=1" ;;
    stream_delete) echo "+op=delete +stream=1" ;;
    idle[0-9]_add | idle[0-9][0-9]_add)
      idle=${1#idle}
      echo "+op=add +stream=0 +idle=${idle%_add}" ;;
    idle[0-9]_delete | idle[0-9][0-9]_delete)
      idle=${1#idle}
      echo "+op=delete +stream=0 +idle=${idle%_delete}" ;;
    good[0-9]_add | good[0-9][0-9]_add)
      idle=${1#good}
      echo "+op=add +stream=0 +good=1 +idle=${idle%_add}" ;;
    good[0-9]_delete | good[0-9][0-9]_delete)
      idle=${1#good}
      echo "+op=delete +stream=0 +good=1 +idle=${idle%_delete}" ;;
    next[0-9]_add | next[0-9][0-9]_add)
      idle=${1#next}
      echo "+op=add +stream=0 +next=1 +idle=${idle%_add}" ;;
    next[0-9]_delete | next[0-9][0-9]_delete)
      idle=${1#next}
      echo "+op=delete +stream=0 +next=1 +idle=${idle%_delete}" ;;
    restart[0-9]_add)
      idle=${1#restart}
      echo "+op=add +stream=0 +restart=1 +idle=${idle%_add}" ;;
    restart[0-9]_delete)
      idle=${1#restart}
      echo "+op=delete +stream=0 +restart=1 +idle=${idle%_delete}" ;;
    late[0-9][0-9]_add)
      body=${1#late}
      echo "+op=add +stream=0 +late=1 +body=${body%_add}" ;;
    late[0-9][0-9]_delete)
      body=${1#late}
      echo "+op=delete +stream=0 +late=1 +body=${body%_delete}" ;;
    *) return 1 ;;
  esac
}

# Check the tools, inputs and cases
echo "command_gap: RTL $label, work folder $work"
for tool in verilator patch make python3 timeout "${CXX:-g++}"; do
  command -v "$tool" > /dev/null || stop "$tool not found"
done
sram_models=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_files=()
for model in RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v \
             RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  [ -f "$sram_models/$model" ] || stop "no SRAM model $sram_models/$model (PDK_ROOT)"
  sram_files+=("$sram_models/$model")
done
[ -d "$rtl_dir" ] || stop "no RTL folder $rtl_dir"
[ -f "$tb_patch" ] || stop "no testbench patch $tb_patch"
[ -z "$repair_patch" ] || [ -f "$repair_patch" ] || stop "no patch $repair_patch"
for name in $cases; do
  case_args "$name" > /dev/null || stop "unknown case $name, expected one of: $all_cases"
done

# Copy the testbench and RTL, and apply the patches
src=$work/src
rm -rf "$src" "$work/obj"
mkdir -p "$src"
cp -r tb "$src/tb" && cp -r "$rtl_dir" "$src/rtl" || stop "could not copy tb and $rtl_dir into $src"
patch -d "$src" -p1 -s --no-backup-if-mismatch < "$tb_patch" || stop "$tb_patch does not apply to tb"
if [ -n "$repair_patch" ]; then
  echo "command_gap: applying $repair_patch to the RTL copy"
  patch -d "$src" -p1 -s --no-backup-if-mismatch < "$repair_patch" || stop "$repair_patch does not apply to $rtl_dir"
fi

# List the RTL files of design.json in the copy
mapfile -t rtl_files < <(python3 -c '
import json, os, sys
for path in json.load(open("design.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(path)))' "$src/rtl") || stop "could not read design.json"
[ ${#rtl_files[@]} -gt 0 ] || stop "design.json lists no RTL files"
for file in "${rtl_files[@]}"; do
  [ -f "$file" ] || stop "no $file in the RTL copy"
done

# Build the bench
echo "command_gap: building with Verilator, 3 jobs"
verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-LATCH \
  +define+FUNCTIONAL -I"$src/tb" --top-module rxba_tb -Mdir "$work/obj" -o rxba_tb \
  "${sram_files[@]}" "$src/tb/scan/sg13g2_slgcp_1.v" "${rtl_files[@]}" \
  "$src/tb/rxba_model_pkg.sv" "$src/tb/rxba_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -n 20 "$work/build.log"; stop "Verilator build, see $work/build.log"; }
[ -x "$work/obj/rxba_tb" ] || stop "no simulator binary in $work/obj"
echo "command_gap: build done at $((SECONDS - start)) s"

# Run each case
passed=0
failed=0
broken=0
for name in $cases; do
  log=$work/$name.log
  read -r -a plusargs <<< "$(case_args "$name")"
  timeout 60 "$work/obj/rxba_tb" +test=command_gap "${plusargs[@]}" +seed=1 +period_ns=7.246 > "$log" 2>&1
  status=$?
  ends=$(grep -m 1 -o 'the [A-Z]* ends [0-9]* or [0-9]* cycles after the end word of PPDU [0-9]*' "$log")
  if [ $status -eq 0 ] && ! grep -q '%Error' "$log" && [ "$(grep '^BENCH' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "command_gap: case $name: PASS, ${ends:-no end reported}"
    passed=$((passed + 1))
  elif [ $status -eq 0 ] && ! grep -q '%Error' "$log" && grep -q '^BENCH FAIL' "$log"; then
    echo "command_gap: case $name: FAIL, $(grep -m 1 '^BENCH FAIL' "$log" | sed 's/^BENCH FAIL //')"
    failed=$((failed + 1))
  else
    echo "command_gap: case $name: FAIL, no verdict (exit $status), see $log"
    failed=$((failed + 1))
    broken=$((broken + 1))
  fi
done

# Report
echo "command_gap: $passed passed, $failed failed of $((passed + failed)) cases on $label, at $((SECONDS - start)) s"
[ $broken -eq 0 ] || exit 2
[ $failed -eq 0 ] || exit 1
exit 0
