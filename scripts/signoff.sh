#!/usr/bin/env bash
# Full sign-off of both revisions from a clean checkout
set -uo pipefail
cd "$(dirname "$0")/.."

# The base layout is built and signed off at 12 threads, and the router's result depends on the thread count
THREADS=${THREADS:-12}
# The sign-off command compares a release run's figures with the record and writes the record only in a run of its
# own, so the two cannot go together.
if [ "${RECORD:-0}" = 1 ] && [ "${RELEASE:-0}" = 1 ]; then
  echo "signoff: RECORD=1 and RELEASE=1 cannot go together: record in one run, release in another"
  exit 2
fi
# Flow revision: 2 (the default) or 1, release 1.1's flow stages, each in its own build folders
export FLOW_REV=${FLOW_REV:-2}
suffix=""
if [ "$FLOW_REV" = 2 ]; then suffix=2; fi
flow=build/flow$suffix
eco=build/eco$suffix
out=build/signoff$suffix
passed=0
failed=0
names=()
times=()
start_all=$SECONDS

# Run one step and count it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff: $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
    times+=("$name $((SECONDS - start)) passed")
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "signoff: $name FAILED after $((SECONDS - start)) s"
    times+=("$name $((SECONDS - start)) FAILED")
  fi
}

# Run the sign-off command on one configuration, with its log beside its report
# Set RECORD=1 to renew runs/signoff.csv from this run's figures, and RELEASE=1 to apply the release bars.
command_run() {
  local config=$1 threads=$2
  local extra=()
  if [ "${RECORD:-0}" = 1 ]; then extra+=(--record); fi
  if [ "${RELEASE:-0}" = 1 ]; then extra+=(--release); fi
  mkdir -p "$out"
  local folders=()
  if [ "$config" = rxba ] || [ "$config" = rxba_eco ]; then folders+=(-D "flow=flow$suffix"); fi
  if [ "$config" = rxba_eco ]; then folders+=(-D "eco=eco$suffix"); fi
  signoff run "signoff/$config.toml" "${folders[@]}" -j "$threads" --out "$out/$config" "${extra[@]}" \
    > "$out/$config.log" 2>&1
  local status=$?
  tail -n 3 "$out/$config.log"
  return $status
}

# Start a step in the background; its result is written to build/signoff_steps/NAME
background() {
  local name=$1
  shift
  mkdir -p build/signoff_steps
  rm -f "build/signoff_steps/$name"
  (
    start=$SECONDS
    echo "signoff: $name: $* (in the background)"
    "$@"
    echo "$? $((SECONDS - start))" > "build/signoff_steps/$name"
  ) &
  pids[$name]=$!
}

# Wait for a background step and count it
collect() {
  local name=$1 status seconds
  wait "${pids[$name]}"
  if [ -f "build/signoff_steps/$name" ]; then
    read -r status seconds < "build/signoff_steps/$name"
  else
    status=1
    seconds=0
  fi
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $seconds s"
    times+=("$name $seconds passed")
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "signoff: $name FAILED after $seconds s"
    times+=("$name $seconds FAILED")
  fi
}
declare -A pids

# Base layout
step layout make --no-print-directory final NUM_CORES="$THREADS"

# The base's sign-off runs beside the ECO rounds, and the ECO revision's sign-off beside the views and the
# own checks; at most two runs of THREADS threads at a time. The base's sign-off reads the flow folder, which the
# base views write to, so the views wait for it.
background rxba-command command_run rxba "$THREADS"
step eco-layout make --no-print-directory eco-gds
if [ -f "$eco/final.gds" ]; then
  background rxba_eco-command command_run rxba_eco "$THREADS"
fi
collect rxba-command

# Hand-off views of both revisions
step views make --no-print-directory views-rxba views-rxba_eco NUM_CORES="$THREADS"
step abstract-bad-input make --no-print-directory abstract-test

# Own checks of the base
step scan-shift make --no-print-directory scan-sim NETLIST="$flow/final.v"
step scan-shift-bad-input make --no-print-directory scan-sim-test NETLIST="$flow/final.v"
step four-state make --no-print-directory xcheck
step floorplan make --no-print-directory check-floorplan
step clocks make --no-print-directory clock-report CLOCK_DB="$flow/final.odb" \
  CLOCK_SPEF_DIR="$out/rxba/parasitics" CLOCK_WORK="build/clock_report$suffix"

# Own checks of the ECO revision
step eco-scan-shift make --no-print-directory scan-sim NETLIST="$eco/final.v"
step eco-floorplan make --no-print-directory check-floorplan CHECK_ODB="$eco/final.odb"
step eco-touch python3 scripts/eco_touch.py "$eco/base.cells" "$eco/final.cells"
step eco-touch-bad-input scripts/eco_touch_test.sh "$eco/base.cells"
if [ -n "${pids[rxba_eco-command]:-}" ]; then
  collect rxba_eco-command
else
  failed=$((failed + 1))
  names+=("rxba_eco-command")
  echo "signoff: rxba_eco-command not started: no ECO layout"
  times+=("rxba_eco-command 0 FAILED")
fi
step eco-clocks make --no-print-directory clock-report CLOCK_DB="$eco/final.odb" \
  CLOCK_SPEF_DIR="$out/rxba_eco/parasitics" CLOCK_WORK="build/clock_report_eco$suffix"

# Release 2.1: the lost-event interrupt by functional ECO on both revisions. Its sign-offs run beside the spare
# stage, which reads neither of their folders.
step lostirq-layout make --no-print-directory -j 2 lostirq-gds
for config in rxba_lostirq rxba_eco_lostirq; do
  if [ -f "build/lostirq/${config%_lostirq}/final.gds" ]; then
    background "$config-command" command_run "$config" "$THREADS"
  fi
done
step lostirq-patch-bad-input make --no-print-directory lostirq-patch-test

# Release 2.2: spare groups in both revisions' base layers, and the lost-event interrupt by metal-only ECO on them
step spares-layout make --no-print-directory -j 2 spares-gds
for config in rxba_lostirq rxba_eco_lostirq; do
  if [ -n "${pids[$config-command]:-}" ]; then
    collect "$config-command"
  else
    failed=$((failed + 1))
    names+=("$config-command")
    echo "signoff: $config-command not started: no layout"
    times+=("$config-command 0 FAILED")
  fi
done
step spares-trial make --no-print-directory spares-trial
for config in rxba_spares rxba_eco_spares; do
  background "$config-command" command_run "$config" "$THREADS"
done
step spare-check make --no-print-directory spare-check
step spare-check-bad-input make --no-print-directory spare-check-test
for revision in rxba rxba_eco; do
  step "${revision}_spares-scan-shift" make --no-print-directory scan-sim NETLIST="build/spares/$revision/final.v"
done
for config in rxba_spares rxba_eco_spares; do
  collect "$config-command"
done

# Antenna diodes at the SRAMs and the kit's stricter antenna deck on the GDS of the six layouts above
step diode-check make --no-print-directory diode-check
step diode-check-bad-input make --no-print-directory diode-check-test
step antenna-gds make --no-print-directory -j 3 antenna-gds
step antenna-gds-bad-input make --no-print-directory antenna-gds-test
step metal-layout make --no-print-directory -j 2 metal-gds
for config in rxba_metal rxba_eco_metal; do
  background "$config-command" command_run "$config" "$THREADS"
done
step metal-views make --no-print-directory views-rxba_metal views-rxba_eco_metal NUM_CORES=2
step lostirq-four-state make --no-print-directory lostirq-xcheck
step lostirq-gate-proof make --no-print-directory lostirq-gate-proof
step lostirq-gate-proof-bad-input make --no-print-directory lostirq-gate-proof-test
for revision in rxba rxba_eco; do
  step "${revision}_metal-scan-shift" make --no-print-directory scan-sim NETLIST="build/metal/$revision/final.v"
  step "${revision}_metal-floorplan" make --no-print-directory check-floorplan CHECK_ODB="build/metal/$revision/final.odb"
  step "${revision}_metal-spare-check" make --no-print-directory metal-spare-check REVISION_NAME="$revision"
  step "${revision}_metal-leaf-arrivals" make --no-print-directory metal-leaf-arrivals REVISION_NAME="$revision"
  step "${revision}_metal-view-arcs" make --no-print-directory metal-view-arcs REVISION_NAME="$revision"
done
for config in rxba_metal rxba_eco_metal; do
  collect "$config-command"
done
for revision in rxba rxba_eco; do
  step "${revision}_metal-clocks" make --no-print-directory clock-report CLOCK_DB="build/metal/$revision/final.odb" \
    CLOCK_SPEF_DIR="$out/${revision}_metal/parasitics" CLOCK_WORK="build/clock_report_${revision}_metal"
done

# Wall time by step
{
  echo "step seconds result"
  printf '%s\n' "${times[@]}"
  echo "total $((SECONDS - start_all))"
} | tee "build/signoff_times$suffix.txt"

if ((failed)); then
  echo "signoff: failed steps: ${names[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
