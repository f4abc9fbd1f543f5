#!/usr/bin/env bash
# Bad-input test of the tie check
# Each case damages the shared ties of the global placement in one way and expects the check to name the fault.
set -uo pipefail
cd "$(dirname "$0")/.."

flow_dir=${FLOW_DIR:-build/flow2}
export FLOW_DIR=$flow_dir
work=$flow_dir/ties_test
mkdir -p "$work"

cat > "$work/ties_test.tcl" <<'TCL'
source flow/setup.tcl
read_db $flow_dir/global_place.odb
set block [ord::get_db_block]

# Share the ties as the place stage does
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
source flow/ties.tcl
puts "ties_test: shared ties pass the check"

# Run the check and expect a fault that contains the text
set failed 0
proc expect_fault {name text} {
  global block tied_loads tie_fanout tie_reach failed
  puts "ties_test: $name"
  if {[catch {check_ties $block $tied_loads $tie_fanout $tie_reach} message]} {
    foreach line [split $message \n] {
      if {[string first $text $line] >= 0} {
        puts "  caught: $line"
        return
      }
    }
  }
  puts "  expected a fault with '$text'"
  incr failed
}

# Find a full tiehi and a load of another tiehi that keeps one more
set full {}
set donor {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} { continue }
  set net [[tie_output $inst] getNet]
  set count [expr {[llength [$net getITerms]] - 1}]
  if {$full eq {} && $count == $tie_fanout} { set full $inst }
  if {$donor eq {} && $count >= 2 && $inst ne $full} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} { set donor $iterm }
    }
  }
}
set full_net [[tie_output $full] getNet]
set donor_net [$donor getNet]
set donor_name "[[$donor getInst] getName]/[[$donor getMTerm] getName]"

# Connect a ninth load to the full tie
$donor disconnect
$donor connect $full_net
expect_fault "ninth load" "[$full getName] drives 9 loads"
$donor disconnect
$donor connect $donor_net

# Move a load 200 um east of its tie
set load [[$donor getInst] getLocation]
[$donor getInst] setLocation [expr {[lindex $load 0] + [ord::microns_to_dbu 200]}] [lindex $load 1]
expect_fault "distant load" "$donor_name lies"
[$donor getInst] setLocation {*}$load

# Leave a load unconnected
$donor disconnect
expect_fault "unconnected load" "$donor_name lost its sg13g2_tiehi"
$donor connect $donor_net

check_ties $block $tied_loads $tie_fanout $tie_reach
if {$failed > 0} { error "$failed cases not caught" }
puts "ties_test: every case caught"
TCL

echo "ties_test: sharing the ties of $flow_dir/global_place.odb"
openroad -no_init -no_splash -threads 4 -exit "$work/ties_test.tcl" 2>&1 | tee "$work/ties_test.log" \
  | grep -E '^(ties_test|  |flow: ties|Error)'
grep -q '^ties_test: every case caught' "$work/ties_test.log"
