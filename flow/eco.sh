#!/usr/bin/env bash
# Timing ECO of the repaired, routed rxba block
# Rounds of a data-path repair, each on its input's own extraction, with the clock tree left as it is. They fix the
# last misses of the repair rounds. A round is kept only if its extraction reads no worse than its input's, taking
# the lesser of setup and hold slack; the rounds stop when hold meets and setup reaches its floor, or after the last.
# Flow revision 2 sets a floor of setup slack over release 1.1's (BASE_ECO_FLOOR) and a third round (BASE_ECO_ROUNDS).
set -euo pipefail

rounds=${BASE_ECO_ROUNDS:-2}
floor=${BASE_ECO_FLOOR:-0}
run_openroad() { openroad -no_init -no_splash -threads "$NUM_CORES" -exit "$@"; }
worst() { awk '{ print ($1 < $2) ? $1 : $2 }' "$FLOW_DIR/$1.slack"; }

EXTRACT_STAGE=repair run_openroad flow/extract.tcl
input=repair
for ((round = 1; round <= rounds; round++)); do
  read -r setup hold < "$FLOW_DIR/$input.slack"
  if awk -v setup="$setup" -v hold="$hold" -v floor="$floor" 'BEGIN { exit !(setup >= floor && hold >= 0) }'; then break; fi
  echo "flow: eco round $round from $input (setup $setup ns, hold $hold ns)"
  ECO_IN=$input ECO_OUT=eco_$round run_openroad flow/eco.tcl
  EXTRACT_STAGE=eco_$round run_openroad flow/extract.tcl
  if awk -v a="$(worst $input)" -v b="$(worst eco_$round)" 'BEGIN { exit !(b >= a) }'; then
    input=eco_$round
  else
    echo "flow: eco round $round reads worse than its input, and is dropped"
    break
  fi
done

read -r setup hold < "$FLOW_DIR/$input.slack"
echo "flow: eco keeps $input (setup $setup ns, hold $hold ns)"
cp "$FLOW_DIR/$input.odb" "$FLOW_DIR/eco.odb"
