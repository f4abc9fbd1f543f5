#!/usr/bin/env bash
# Bad-input test of check_floorplan.tcl
# Each case damages a copy of the placed database in one way and expects exactly that check to fail.
set -u
flow_dir=${FLOW_DIR:-build/flow}
work=$flow_dir/check_floorplan_test
mkdir -p "$work"
passed=0
failed=0

# Damage a copy of the placed database with a few Tcl lines
damage() {
  local name=$1 script=$2
  cat > "$work/$name.tcl" <<TCL
read_db $flow_dir/place.odb
set block [ord::get_db_block]
proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[\$inst getMaster] isBlock] && [string match "*\${pattern}*" [\$inst getName]]} { return \$inst }
  }
  error "no macro matches \$pattern"
}
$script
write_db $work/$name.odb
TCL
  if ! openroad -no_init -no_splash -exit "$work/$name.tcl" > "$work/$name.damage.log" 2>&1 \
    || [ ! -f "$work/$name.odb" ]; then
    echo "  could not damage the database, see $work/$name.damage.log"
    rm -f "$work/$name.odb"
  fi
}

# Run the check on a database and look for one failing item
expect_failure() {
  local name=$1 item=$2
  echo "check_floorplan_test: $name"
  rm -f "$work/$name.log"
  CHECK_ODB=$work/$name.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL: $item" "$work/$name.log"; then
    grep "^FAIL: $item" "$work/$name.log" | head -n 1
    passed=$((passed + 1))
  else
    echo "  expected 'FAIL: $item' and a non-zero exit, got exit $status"
    failed=$((failed + 1))
  fi
}

# Start from a database whose damaged items pass
echo "check_floorplan_test: clean database"
openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$work/clean.log" 2>&1
for item in macro/u_bitmap_way0_word1 macro/u_agr_way0 pins/phy_ macro_halo scan/chain; do
  if grep -q "^FAIL: $item" "$work/clean.log"; then
    echo "  $item already fails on the clean database"
    failed=$((failed + 1))
  fi
done

# Macro moved 30 um east
damage moved_macro '
set inst [find_macro u_bitmap_way0_word1]
$inst setPlacementStatus PLACED
set location [$inst getLocation]
$inst setLocation [expr {[lindex $location 0] + 30000}] [lindex $location 1]'
expect_failure moved_macro macro/u_bitmap_way0_word1

# Macro turned so its pins face away from its channel
damage flipped_macro '
set inst [find_macro u_agr_way0]
$inst setPlacementStatus PLACED
$inst setOrient MX'
expect_failure flipped_macro macro/u_agr_way0

# PHY pin moved to the east edge
damage pin_side '
set die [$block getDieArea]
place_pin -pin_name {phy_data[0]} -layer Metal3 -pin_size {0.3 0.3} -force_to_die_boundary \
  -location [list [ord::dbu_to_microns [$die xMax]] 500.0]'
expect_failure pin_side pins/phy_

# Cell dropped inside a macro halo
damage halo '
set macro [find_macro u_bitmap_way0_word0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} break
}
set box [$macro getBBox]
$inst setLocation [expr {[$box xMin] + 100000}] [expr {[$box yMax] + 3780}]'
expect_failure halo macro_halo

# Scan chain cut at one flip-flop
damage cut_chain '
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} break
}
[$inst findITerm SCD] disconnect'
expect_failure cut_chain scan/chain

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
