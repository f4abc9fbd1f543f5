#!/usr/bin/env bash
# Repair rounds of the routed rxba block
set -euo pipefail

rounds=2
run_openroad() { openroad -no_init -no_splash -threads "$NUM_CORES" -exit "$@"; }

# Extract and time the routed block
EXTRACT_STAGE=route run_openroad flow/extract.tcl
input=route

# Repair, route and extract again, until both corners meet timing
for ((round = 1; round <= rounds; round++)); do
  echo "flow: repair round $round from $input"
  REPAIR_IN=$input REPAIR_OUT=repair_$round run_openroad flow/repair.tcl
  EXTRACT_STAGE=repair_$round run_openroad flow/extract.tcl
  input=repair_$round
  read -r setup hold < "$FLOW_DIR/$input.slack"
  if awk -v setup="$setup" -v hold="$hold" 'BEGIN { exit !(setup >= 0 && hold >= 0) }'; then break; fi
done

# Keep the last round
echo "flow: repair keeps $input"
cp "$FLOW_DIR/$input.odb" "$FLOW_DIR/repair.odb"
