#!/usr/bin/env bash
# Bad-input test of the clock report
# Each case runs the report at the slow corner on a wrong target or a damaged copy of the database, and expects
# it to fail on exactly the damaged item.
set -uo pipefail
cd "$(dirname "$0")/.."

database=${CLOCK_DB:-build/flow/final.odb}
work=${CLOCK_WORK:-build/clock_report}/test
mkdir -p "$work"
passed=0
failed=0

# Run the report at the slow corner and expect a failing line
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  echo "clock_report_test: $name"
  env CLOCK_WORK="$work/$name" "$@" scripts/clock_report.sh slow > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q '^CLOCK FAIL' "$work/$name.log" && grep -qE "$pattern" "$work/$name.log"; then
    grep -hE "$pattern" "$work/$name.log" | head -n 1 | sed 's/^/  /'
    passed=$((passed + 1))
  else
    echo "  expected CLOCK FAIL, a line matching '$pattern' and a non-zero exit, got exit $status, see $work/$name.log"
    failed=$((failed + 1))
  fi
}

# Damage a copy of the database with a few Tcl lines, timed at the slow corner
damage() {
  local name=$1 script=$2
  rm -f "$work/$name.odb"
  cat > "$work/$name.tcl" <<TCL
read_db $database
read_liberty \$::env(SLOW_LIB)
foreach library \$::env(MACRO_SLOW_LIBS) { read_liberty \$library }
suppress_message STA 1062
source \$::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/rxba_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
$script
write_db $work/$name.odb
TCL
  if ! openroad -no_init -no_splash -threads 2 -exit "$work/$name.tcl" > "$work/$name.damage.log" 2>&1 \
    || [ ! -f "$work/$name.odb" ]; then
    echo "  could not damage the database, see $work/$name.damage.log"
  fi
}

# Start from the clean database, and pick an SRAM whose lead passes there
echo "clock_report_test: clean database $database"
CLOCK_DB="$database" CLOCK_WORK=$work/clean scripts/clock_report.sh slow > "$work/clean.log" 2>&1
macro=$(awk '$1 == "CHECK" && $3 == "PASS" && $4 ~ /^sram_lead\// { sub("sram_lead/", "", $4); print $4; exit }' \
  "$work/clean.log")
if [ -z "$macro" ]; then
  echo "  no SRAM clock lead passes on the clean database, so no damaged lead can be shown to fail"
  failed=$((failed + 1))
  macro=none
else
  echo "  SRAM $macro passes on the clean database"
fi
if ! grep -q '^CHECK slow PASS clk_axi_balance' "$work/clean.log"; then
  echo "  clk_axi balance does not pass on the clean database, so no damaged balance can be shown to fail"
  failed=$((failed + 1))
fi

# Lead target moved to 0.90 ns
expect_failure wrong_target "^CHECK slow FAIL sram_lead/$macro " CLOCK_DB="$database" CLOCK_LEAD_TARGET=0.90

# SRAM clock pin moved onto the leaf net of the latest register
damage late_leaf "
set latest {}
set worst -1e30
foreach pin [all_registers -clock clk -clock_pins] {
  if {[[[[sta::sta_to_db_pin \$pin] getInst] getMaster] isBlock]} continue
  set arrival [get_property \$pin arrival_max_rise]
  if {\$arrival > \$worst} {
    set worst \$arrival
    set latest \$pin
  }
}
set leaf [[sta::sta_to_db_pin \$latest] getNet]
set clock_pin [[\$block findInst {$macro}] findITerm A_CLK]
\$clock_pin disconnect
\$clock_pin connect \$leaf
puts \"moved {$macro}/A_CLK onto [\$leaf getName], late arrival \$worst ns\""
expect_failure late_leaf "^CHECK slow FAIL sram_lead/$macro " CLOCK_DB="$work/late_leaf.odb"

# Delay chain put ahead of the clk_axi tree
damage late_axi '
set net [[$block findBTerm clk_axi] getNet]
set loads [$net getITerms]
set master [[ord::get_db] findMaster sg13g2_buf_4]
lassign [[[lindex $loads 0] getInst] getLocation] x y
foreach load $loads { $load disconnect }
for {set index 0} {$index < 6} {incr index} {
  set buffer [odb::dbInst_create $block $master clock_report_test_delay$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_report_test_delay$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
}
foreach load $loads { $load connect $net }'
expect_failure late_axi '^CHECK slow FAIL clk_axi_balance ' CLOCK_DB="$work/late_axi.odb"

# SRAM clock pin left unconnected
damage open_clock "
[[\$block findInst {$macro}] findITerm A_CLK] disconnect"
expect_failure open_clock "^CLOCK ERROR: the A_CLK of $macro is not on clk" CLOCK_DB="$work/open_clock.odb"

# Database missing
expect_failure no_database '^CLOCK FAIL: could not measure' CLOCK_DB="$work/missing.odb"

echo "clock_report_test: $passed passed, $failed failed"
[ $failed -eq 0 ]
