#!/usr/bin/env bash
# Area recovery of the routed rxba block
# Rounds of downsizing on paths with setup slack to spare, each on its input's own extraction. A round is kept only if
# its extraction keeps setup slack at the floor or above, hold slack at zero or above, and no more slew, capacitance
# or fanout misses than its input. The rounds stop at a dropped round, at one that saves less than the least saving,
# or after the last.
set -euo pipefail

floor=$RECOVER_SETUP_FLOOR
rounds=${RECOVER_ROUNDS:-2}
least_saving=${RECOVER_LEAST_SAVING:-1000}
record=$FLOW_DIR/recover.record
run_openroad() { openroad -no_init -no_splash -threads "$NUM_CORES" -exit "$@"; }
figure() { awk -v key="$2" '{ for (i = 1; i < NF; i += 2) if ($i == key) print $(i + 1) }' "$FLOW_DIR/$1.figures"; }
add_record() {
  local stage=$1
  shift
  printf '%-10s' "$stage" >> "$record"
  for key in slow_wns slow_tns slow_hold fast_wns fast_tns fast_hold area slew capacitance fanout; do
    printf ' %10s' "$(figure "$stage" $key)" >> "$record"
  done
  printf ' %s\n' "$*" >> "$record"
}

# Extract and time the input
EXTRACT_STAGE=eco run_openroad flow/extract.tcl
input=eco
printf '%-10s' stage > "$record"
for key in slow_wns slow_tns slow_hold fast_wns fast_tns fast_hold area slew capacitance fanout; do
  printf ' %10s' $key >> "$record"
done
printf ' note\n' >> "$record"

for ((round = 1; round <= rounds; round++)); do
  output=recover_$round
  echo "flow: recover round $round from $input, setup floor $floor ns"
  start=$SECONDS
  RECOVER_IN=$input RECOVER_OUT=$output run_openroad flow/recover.tcl
  if [ "$round" -eq 1 ]; then add_record "$input" "input"; fi
  EXTRACT_STAGE=$output run_openroad flow/extract.tcl
  RECOVER_IN=$output run_openroad flow/recover.tcl
  minutes=$(( (SECONDS - start + 30) / 60 ))

  # Keep the round only above the floor and with no new limit misses
  read -r setup hold < "$FLOW_DIR/$output.slack"
  saved=$(awk -v a="$(figure "$input" area)" -v b="$(figure "$output" area)" 'BEGIN { printf "%.0f", a - b }')
  keep=$(awk -v setup="$setup" -v hold="$hold" -v floor="$floor" \
    -v misses="$(( $(figure "$output" slew) + $(figure "$output" capacitance) + $(figure "$output" fanout) ))" \
    -v before="$(( $(figure "$input" slew) + $(figure "$input" capacitance) + $(figure "$input" fanout) ))" \
    'BEGIN { print (setup >= floor && hold >= 0 && misses <= before) ? 1 : 0 }')
  if [ "$keep" -eq 1 ]; then
    add_record "$output" "kept, $saved um2 saved, $minutes min"
    echo "flow: recover round $round kept (setup $setup ns, hold $hold ns, $saved um2 saved)"
    input=$output
  else
    add_record "$output" "dropped, $saved um2 saved, $minutes min"
    echo "flow: recover round $round dropped (setup $setup ns, hold $hold ns, floor $floor ns)"
    break
  fi
  if [ "$saved" -lt "$least_saving" ]; then break; fi
done

read -r setup hold < "$FLOW_DIR/$input.slack"
echo "flow: recover keeps $input (setup $setup ns, hold $hold ns)"
cat "$record"
cp "$FLOW_DIR/$input.odb" "$FLOW_DIR/recover.odb"
