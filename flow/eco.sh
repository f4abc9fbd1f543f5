#!/usr/bin/env bash
# Timing ECO of the repaired, routed rxba block
# A repair of the data paths on the repaired block's own extraction, with the clock tree left as it is. It fixes the
# last misses of the repair rounds, and is kept only if its extraction reads no worse than its input's, taking the
# lesser of setup and hold slack.
set -euo pipefail

run_openroad() { openroad -no_init -no_splash -threads "$NUM_CORES" -exit "$@"; }

EXTRACT_STAGE=repair run_openroad flow/extract.tcl
ECO_IN=repair ECO_OUT=eco_1 run_openroad flow/eco.tcl
EXTRACT_STAGE=eco_1 run_openroad flow/extract.tcl

read -r setup_in hold_in < "$FLOW_DIR/repair.slack"
read -r setup_out hold_out < "$FLOW_DIR/eco_1.slack"
if awk -v a="$setup_in" -v b="$hold_in" -v c="$setup_out" -v d="$hold_out" \
  'BEGIN { in_worst = (a < b) ? a : b; out_worst = (c < d) ? c : d; exit !(out_worst >= in_worst) }'; then
  echo "flow: eco keeps eco_1 (setup $setup_out ns, hold $hold_out ns; input $setup_in ns, $hold_in ns)"
  cp "$FLOW_DIR/eco_1.odb" "$FLOW_DIR/eco.odb"
else
  echo "flow: eco keeps its input (setup $setup_in ns, hold $hold_in ns; eco_1 read $setup_out ns, $hold_out ns)"
  cp "$FLOW_DIR/repair.odb" "$FLOW_DIR/eco.odb"
fi
