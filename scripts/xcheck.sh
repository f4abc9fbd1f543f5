#!/usr/bin/env bash
# Four-state reset check of the RTL with Icarus
set -uo pipefail
cd "$(dirname "$0")/.."

# take the RTL from another folder when one is given, under the names that design.json lists
rtl_dir=${1:-}
out_dir=${2:-build/xcheck/run}

fail() {
  echo "xcheck: $*"
  echo "XCHECK FAIL"
  exit 1
}

# find the tools and the kit models
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models=(
  "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for model in "${sram_models[@]}" "$cell_dir/sg13g2_stdcell.v" "$cell_dir/sg13g2_udp.v"; do
  [ -f "$model" ] || fail "missing kit model $model"
done

rm -rf "$out_dir"
mkdir -p "$out_dir"

# Take the clock gate alone out of the kit's cell models
# Icarus stops at the ifnone timing paths of other cells in that file, so only this module is compiled.
gate_model=$out_dir/sg13g2_slgcp_1.v
{
  echo '`timescale 1ns/10ps'
  awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cell_dir/sg13g2_stdcell.v"
} > "$gate_model"
grep -q '^endmodule' "$gate_model" || fail "sg13g2_slgcp_1 not found in $cell_dir/sg13g2_stdcell.v"

# list the RTL in the order of design.json
mapfile -t rtl_files < <(python3 - "$rtl_dir" <<'PY'
import json, os, sys
folder = sys.argv[1]
for name in json.load(open("design.json"))["files"]:
    print(os.path.join(folder, os.path.basename(name)) if folder else name)
PY
)
[ ${#rtl_files[@]} -gt 0 ] || fail "design.json lists no RTL files"
for file in "${rtl_files[@]}"; do
  [ -f "$file" ] || fail "missing RTL file $file"
done

echo "xcheck: compiling ${#rtl_files[@]} RTL files with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -DFUNCTIONAL -s rxba_xcheck_tb -o "$out_dir/xcheck.vvp" \
    "${sram_models[@]}" "$cell_dir/sg13g2_udp.v" "$gate_model" "${rtl_files[@]}" tb/xcheck/rxba_xcheck_tb.sv \
    > "$out_dir/compile.log" 2>&1; then
  grep -v 'sorry: constant selects in always_\* processes' "$out_dir/compile.log" | head -n 30
  fail "Icarus could not compile the RTL, see $out_dir/compile.log"
fi
echo "xcheck: compiled, log in $out_dir/compile.log"

echo "xcheck: simulating"
timeout 600 vvp -n "$out_dir/xcheck.vvp" > "$out_dir/sim.log" 2>&1
status=$?
grep -v '\$finish called' "$out_dir/sim.log"
[ $status -eq 0 ] || fail "simulation ended with exit $status"

# take the bench's verdict
verdict=$(grep -E '^XCHECK (PASS|FAIL)$' "$out_dir/sim.log" | tail -n 1)
case "$verdict" in
  "XCHECK PASS") exit 0 ;;
  "XCHECK FAIL") exit 1 ;;
  *) fail "the simulation gave no verdict" ;;
esac
