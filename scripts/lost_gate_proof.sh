#!/usr/bin/env bash
# Proof that the rst_sync_n gate of the lost event changes nothing in use
#
# The scoreboard of release 2.1 registers
#   lost_event <= rst_sync_n && (lookup_drop || late_event || overflow_event || report_lost)
# in a flip-flop without reset. The gate differs from no gate only in a cycle where rst_sync_n is low and an event is
# high. The claims below, each a SAT problem for Yosys, show that no such cycle exists once the reset pin has been
# sampled on two clock edges:
#   reset_order      In rxba_reset_sync outside test mode, from any state, two clk edges later and from then on,
#                    rst_sync_n low means rst_async_n low.
#   queue_bound      In rxba_aging, from any state, one clk edge later, the timeout queue holds at most 4 reports.
#   lookup_drop      In rxba_scoreboard, with rst_async_n low, for any state of the flip-flops and SRAM read data and
#   late_event       any inputs, the event is low.
#   overflow_event
#   report_lost_0_3  As above, with the queue holding 0 to 3 reports,
#   report_lost_4    and with it holding 4.
# In test mode both reset outputs follow the pin, so rst_sync_n low again means rst_async_n low.
#
# Model: async2sync, so the pin and the asynchronous resets are sampled at clock steps. A pin pulse between two edges
# only clears the release stages of rxba_reset_sync, which makes rst_async_n low and cannot break reset_order. The
# kit's clock gate and the SRAM macros are removed, so their outputs are free inputs of the problem.
#
# Usage: scripts/lost_gate_proof.sh [RTL folder] [work folder]
# Exit 0 only when every claim is proven. Each claim's log is in the work folder.
set -u
cd "$(dirname "$0")/.."

rtl=${1:-build/lostirq/src/rtl}
work=${2:-build/lost_gate_proof}
claims="reset_order queue_bound lookup_drop late_event overflow_event report_lost_0_3 report_lost_4"

command -v yosys > /dev/null || { echo "lost_gate_proof: FAIL: no yosys"; exit 1; }
for file in rxba_reset_sync.sv rxba_aging.sv rxba_scoreboard.sv rxba_bitmap_stream.sv; do
  [ -f "$rtl/$file" ] || { echo "lost_gate_proof: FAIL: no $rtl/$file"; exit 1; }
done
grep -q 'lost_event *<= *rst_sync_n && (lookup_drop || late_event || overflow_event || report_lost);' \
  "$rtl/rxba_scoreboard.sv" || { echo "lost_gate_proof: FAIL: the lost event's register is not the one proven here"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# The kit's clock gate and SRAM macros, read from their Liberty files as black boxes
sram_lib=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs="${FLOW_HOME:-}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
for lib in $libs; do
  [ -f "$lib" ] || { echo "lost_gate_proof: FAIL: no $lib"; exit 1; }
done

# One claim: read its top, remove the black boxes, and run the SAT commands, each of which stops Yosys when it fails
run() {
  local claim=$1 top=$2 command=$3
  cat > "$work/$claim.ys" <<EOS
read_liberty -lib $(echo $libs)
read_slang --top $top --keep-hierarchy --ignore-assertions -D SYNTHESIS $(ls "$rtl"/*.sv | tr '\n' ' ')
hierarchy -top $top
proc
flatten
async2sync
delete t:sg13g2_slgcp_1 t:RM_IHPSG13_1P_256x32_c2_bm_bist t:RM_IHPSG13_1P_256x64_c2_bm_bist t:\$scopeinfo
opt_clean
$command
EOS
  yosys -q -l "$work/$claim.log" "$work/$claim.ys" > /dev/null 2>&1
  local status=$?
  local problems
  problems=$(echo "$command" | grep -c '^sat')
  if [ $status -eq 0 ] && [ "$(grep -c 'no model found' "$work/$claim.log")" -eq "$problems" ] \
      && ! grep -qE 'model found: FAIL|SAT solving finished - model found' "$work/$claim.log"; then
    echo "lost_gate_proof: $claim: proven"
    return 0
  fi
  echo "lost_gate_proof: FAIL: $claim: not proven (yosys exit $status, log $work/$claim.log)"
  grep -m3 -E 'ERROR|model found' "$work/$claim.log" | sed 's/^/lost_gate_proof:   /'
  return 1
}

failed=0
run reset_order rxba_reset_sync \
  "sat -seq 3 -set test_mode 0 -set-at 3 rst_sync_n 0 -set-at 3 rst_async_n 1 -show-inputs -falsify" || failed=1
run queue_bound rxba_aging "$(for count in 5 6 7; do
  echo "sat -seq 2 -set-at 2 queue_count $count -show-inputs -falsify"; done)" || failed=1
for event in lookup_drop late_event overflow_event; do
  run "$event" rxba_scoreboard "sat -seq 1 -set rst_async_n 0 -prove $event 0 -show-inputs -verify" || failed=1
done
run report_lost_0_3 rxba_scoreboard \
  "sat -seq 1 -set rst_async_n 0 -set u_aging.queue_count[2] 0 -prove report_lost 0 -show-inputs -verify" || failed=1
run report_lost_4 rxba_scoreboard \
  "sat -seq 1 -set rst_async_n 0 -set u_aging.queue_count 4 -prove report_lost 0 -show-inputs -verify" || failed=1

# Every claim must have left its log
for claim in $claims; do
  [ -s "$work/$claim.log" ] || { echo "lost_gate_proof: FAIL: no log of $claim"; failed=1; }
done
if [ $failed -ne 0 ]; then
  echo "lost_gate_proof: FAIL"
  exit 1
fi
echo "lost_gate_proof: PASS: the rst_sync_n gate of the lost event never changes its flip-flop's input"
