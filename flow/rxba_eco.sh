#!/usr/bin/env bash
# Timing ECO rounds of the 143 MHz revision
# Each round starts from the kept database before it, on that database's own extraction, and is kept only if its
# extraction reads better than its input's, taking the lesser of setup and hold slack. The rounds stop when both
# meet, or after the last.
set -euo pipefail

rounds=${ECO_ROUNDS:-3}
bound=${ECO_BOUND:-0.05}
run_openroad() { openroad -no_init -no_splash -threads "$NUM_CORES" -exit "$@"; }
worst() { awk '{ print ($1 < $2) ? $1 : $2 }' "$FLOW_DIR/$1.slack"; }

mkdir -p "$FLOW_DIR/logs" "$FLOW_DIR/reports"

# Record a round: its slack, touch, area, overflow and routing violations
record() {
  local stage=$1 kept=$2
  local setup hold tns overflow drc
  read -r setup hold < "$FLOW_DIR/$stage.slack"
  tns=$(awk '/^tns max / { print $3; exit }' "$FLOW_DIR/logs/${stage}_extract.log")
  # The incremental router writes its congestion report only when some overflow is left
  overflow=0
  if [ -s "$FLOW_DIR/reports/${stage}_congestion.rpt" ]; then
    overflow=$(grep -o 'overflow:[0-9]*' "$FLOW_DIR/reports/${stage}_congestion.rpt" | awk -F: '{ sum += $2 } END { print sum + 0 }')
  fi
  drc=missing
  if [ -f "$FLOW_DIR/reports/${stage}_drc.rpt" ]; then
    drc=$(grep -c 'violation type' "$FLOW_DIR/reports/${stage}_drc.rpt" || true)
  fi
  python3 scripts/eco_touch.py "$FLOW_DIR/base.cells" "$FLOW_DIR/$stage.cells" > "$FLOW_DIR/logs/${stage}_touch.log" || true
  cat "$FLOW_DIR/logs/${stage}_touch.log"
  local touch area
  touch=$(awk '/touched/ { print $3 }' "$FLOW_DIR/logs/${stage}_touch.log")
  area=$(awk '/area added/ { print $4 }' "$FLOW_DIR/logs/${stage}_touch.log")
  echo "$stage,$setup,${tns:-not reported},$hold,$touch,$area,$overflow,$drc,$kept" >> "$FLOW_DIR/rounds.csv"
}

echo "stage,setup_ns,tns_ns,hold_ns,cells_touched,area_added_um2,overflow,drc,kept" > "$FLOW_DIR/rounds.csv"
input=base
for ((round = 1; round <= rounds; round++)); do
  read -r setup hold < "$FLOW_DIR/$input.slack"
  if awk -v setup="$setup" -v hold="$hold" -v floor="${ECO_SETUP_FLOOR:-0}" 'BEGIN { exit !(setup >= floor && hold >= 0) }'; then break; fi
  stage=round_$round
  echo "flow: eco round $round from $input (setup $setup ns, hold $hold ns)"
  ECO_IN=$input ECO_OUT=$stage ECO_BOUND=$bound run_openroad flow/rxba_eco.tcl > "$FLOW_DIR/logs/$stage.log" 2>&1 || {
    grep -E '^(\[ERROR|Error)' "$FLOW_DIR/logs/$stage.log"; exit 1; }
  grep -h '^flow:' "$FLOW_DIR/logs/$stage.log"
  EXTRACT_STAGE=$stage run_openroad flow/extract.tcl > "$FLOW_DIR/logs/${stage}_extract.log"
  grep -h '^flow:' "$FLOW_DIR/logs/${stage}_extract.log"
  TABLE_STAGE=$stage run_openroad flow/cell_table.tcl > "$FLOW_DIR/logs/${stage}_table.log"
  if awk -v a="$(worst $input)" -v b="$(worst $stage)" 'BEGIN { exit !(b > a) }'; then
    record "$stage" yes
    input=$stage
  else
    record "$stage" no
    echo "flow: eco round $round reads no better than its input, and is dropped"
    break
  fi
done

# Keep the last good round, with its extraction
read -r setup hold < "$FLOW_DIR/$input.slack"
echo "flow: eco keeps $input (setup $setup ns, hold $hold ns)"
cp "$FLOW_DIR/$input.odb" "$FLOW_DIR/eco.odb"
for suffix in "" _slow _fast; do cp "$FLOW_DIR/$input$suffix.spef" "$FLOW_DIR/final$suffix.spef"; done
cp "$FLOW_DIR/$input.cells" "$FLOW_DIR/final.cells"
python3 scripts/eco_touch.py "$FLOW_DIR/base.cells" "$FLOW_DIR/final.cells"
