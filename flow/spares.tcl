# Spare cell groups in the base layers
source flow/setup.tcl
source flow/routing.tcl
source flow/parasitics.tcl
source flow/edit_lib.tcl
source flow/spare_lib.tcl
source flow/hold_lib.tcl

set stage_in $::env(SPARE_IN)
set stage_out $::env(SPARE_OUT)
load_design $stage_in
set_routing
set_cut_resistances
set block [ord::get_db_block]
snapshot_design $block

# Time the start on its own extraction
read_extracted $stage_in
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Write the clock leaves and the patch's inputs for the siting
set data [open $flow_dir/spare_data.txt w]
write_leaves $block $data
source $::env(SPARE_PATCH)
write_patch_inputs $block $data
write_critical $block $data 0.15
close $data

# Site the groups
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
foreach master $macro_masters { lappend lefs $sram_dir/lef/$master.lef }
exec python3 flow/spare_sites.py $flow_dir/$stage_in.def $lefs $flow_dir/spare_data.txt $::env(SLOW_LIB) \
  $platform_dir/setRC.tcl $flow_dir/spare_plan.tcl $flow_dir/spare_record.txt --area-limit $::env(SPARE_AREA_LIMIT) \
  >@ stdout 2>@ stdout
source $flow_dir/spare_plan.tcl

# Remove the fill under the groups
foreach name [concat {*}$spare_fillers] {
  set filler [$block findInst $name]
  if {$filler eq "NULL" || ![string match sg13g2_fill_* [[$filler getMaster] getName]]} { error "spares: $name is not a filler cell" }
  odb::dbInst_destroy $filler
}
step "[llength [concat {*}$spare_fillers]] filler cells removed"

# Add each group's cells and ties
set tie_nets {}
foreach group $spare_groups {
  lassign $group group_name cells ties
  foreach cell $cells {
    lassign $cell name master x y orient
    set inst [odb::dbInst_create $block [find_master $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  foreach tie $ties {
    lassign $tie tie_name pins
    set tie_inst [$block findInst $tie_name]
    set net [odb::dbNet_create $block ${tie_name}_net]
    [tie_output $tie_inst] connect $net
    foreach pin $pins {
      lassign [split $pin /] inst_name pin_name
      [[$block findInst $inst_name] findITerm $pin_name] connect $net
    }
    lappend tie_nets $net
  }
}
step "[llength $spare_groups] groups added, [llength $tie_nets] tie nets"
check_placement -verbose
global_connect

# Fill the gaps that the groups left
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Keep sizing and repair off the spares, once their supplies are joined
foreach group $spare_groups {
  foreach cell [lindex $group 1] { [$block findInst [lindex $cell 0]] setDoNotTouch 1 }
}

# Route the tie nets with every other wire held
set names {}
foreach net $tie_nets { lappend names [$net getName] }
route_held $names spares
check_antennas
write_db $flow_dir/$stage_out.odb
