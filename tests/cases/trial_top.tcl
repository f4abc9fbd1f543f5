# Trial integration of the rxba abstract
set abstract $::env(TRIAL_LEF)
set out_dir $::env(TRIAL_DIR)
set start [clock seconds]
file mkdir $out_dir

# Read the kit and the abstract
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $abstract
# Link the wrapper that the views' read-back also uses, one top port a block port
read_verilog tests/cases/rxba_wrapper.v
link_design rxba_wrapper
puts "trial: abstract $abstract"

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
set inst [$block findInst u_rxba]
set master [$inst getMaster]

# Make the die with a margin round the block
# 60.48 um is 126 Metal2 and 144 Metal3 pitches, so the block pins stay on the top's tracks. It holds two 10 um
# supply rails a side, 20.48 um clear of the block.
set margin 60.48
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site CoreSite
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
make_tracks
puts [format "trial: die %.2f x %.2f um, block at (%.2f, %.2f)" $die_width $die_height $margin $margin]

# Place the block
place_inst -name u_rxba -location [list $margin $margin] -orientation R0 -status FIRM
set offset [expr {round($margin * $dbu)}]

# Place a top pin opposite each block pin
set die_right [expr {round($die_width * $dbu)}]
set die_top [expr {round($die_height * $dbu)}]
set signal_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [$box getTechLayer]
  set xlo [expr {[$box xMin] + $offset}]
  set ylo [expr {[$box yMin] + $offset}]
  set xhi [expr {[$box xMax] + $offset}]
  set yhi [expr {[$box yMax] + $offset}]
  if {[$box xMin] == 0} {
    set xhi [expr {$xhi - $xlo}]
    set xlo 0
  } elseif {[$box xMax] == [$master getWidth]} {
    set xlo [expr {$die_right - ($xhi - $xlo)}]
    set xhi $die_right
  } elseif {[$box yMin] == 0} {
    set yhi [expr {$yhi - $ylo}]
    set ylo 0
  } elseif {[$box yMax] == [$master getHeight]} {
    set ylo [expr {$die_top - ($yhi - $ylo)}]
    set yhi $die_top
  } else {
    error "block pin $name is not on the block edge"
  }
  set bterm [$block findBTerm $name]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $xlo $ylo $xhi $yhi
  $bpin setPlacementStatus FIRM
  lappend signal_pins $name
}
puts "trial: [llength $signal_pins] top pins placed opposite their block pins"

# Make the supply nets
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
  [$inst findITerm $name] connect $net
}

# Join each strap at both ends
# Each end runs out on TopMetal2 to a TopMetal1 rail in the margin, where TopVia2 cuts land it. The VDD rails lie
# outside the VSS rails, so a VDD extension crosses the VSS rail one layer up.
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set top_via2 [$tech findVia TopVia2EWNS]
set rail_width [expr {10 * $dbu}]
set rail_x(VDD,west) [expr {10 * $dbu}]
set rail_x(VSS,west) [expr {30 * $dbu}]
set rail_x(VSS,east) [expr {$die_right - 40 * $dbu}]
set rail_x(VDD,east) [expr {$die_right - 20 * $dbu}]
set overlap [expr {2 * $dbu}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set wire [odb::dbSWire_create $net ROUTED]
  set straps {}
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $top_metal2} {
        lappend straps [list [expr {[$box xMin] + $offset}] [expr {[$box yMin] + $offset}] \
          [expr {[$box xMax] + $offset}] [expr {[$box yMax] + $offset}]]
      }
    }
  }
  set straps [lsort -integer -index 1 $straps]
  set rail_bottom [expr {[lindex $straps 0 1] - 10 * $dbu}]
  set rail_top [expr {[lindex $straps end 3] + 10 * $dbu}]
  foreach side {west east} {
    set rail_lo $rail_x($name,$side)
    set rail_hi [expr {$rail_lo + $rail_width}]
    odb::dbSBox_create $wire $top_metal1 $rail_lo $rail_bottom $rail_hi $rail_top STRIPE
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $bpin $top_metal1 $rail_lo $rail_bottom $rail_hi $rail_top
    $bpin setPlacementStatus FIRM
    foreach strap $straps {
      lassign $strap strap_xlo strap_ylo strap_xhi strap_yhi
      if {$side eq "west"} {
        odb::dbSBox_create $wire $top_metal2 $rail_lo $strap_ylo [expr {$strap_xlo + $overlap}] $strap_yhi STRIPE
      } else {
        odb::dbSBox_create $wire $top_metal2 [expr {$strap_xhi - $overlap}] $strap_ylo $rail_hi $strap_yhi STRIPE
      }
      set via_y [expr {($strap_ylo + $strap_yhi) / 2}]
      for {set via_x [expr {$rail_lo + $dbu}]} {$via_x < $rail_hi} {incr via_x [expr {2 * $dbu}]} {
        odb::dbSBox_create $wire $top_via2 $via_x $via_y STRIPE
      }
    }
  }
  puts "trial: $name [llength $straps] straps run out to the rails at both ends"
}

# Route the signals
# A router that stops, for example on a pin it cannot reach, leaves its nets unrouted for the checks below.
set_routing_layers -signal Metal2-Metal5
global_route -verbose
set router_error ""
if {[catch {detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1} message]} {
  set router_error $message
  puts "trial: detailed_route stopped: $message"
}

# Check antennas
set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]

# List the boxes of one via at its place, under one tag
proc via_boxes {via x y tag} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $tag]
  }
  return $boxes
}

# List the routed shapes of one net as layer, box and tag
# The boxes of one via share a tag, so they count as joined.
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set serial 0
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        lappend shapes {*}[via_boxes $via $x $y via[incr serial]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
          [$shape yMax] wire]
      }
    }
  }
  return $shapes
}

# Find the indices of the shapes joined to one seed shape
proc joined_shapes {shapes seed} {
  set reached($seed) 1
  set queue [list $seed]
  set count [llength $shapes]
  while {[llength $queue] > 0} {
    set queue [lassign $queue index]
    lassign [lindex $shapes $index] layer xlo ylo xhi yhi tag
    for {set other 0} {$other < $count} {incr other} {
      if {[info exists reached($other)]} {
        continue
      }
      lassign [lindex $shapes $other] other_layer other_xlo other_ylo other_xhi other_yhi other_tag
      set same_via [expr {[string match via* $tag] && $tag eq $other_tag}]
      set touch [expr {$layer eq $other_layer && $xlo <= $other_xhi && $other_xlo <= $xhi \
        && $ylo <= $other_yhi && $other_ylo <= $yhi}]
      if {$same_via || $touch} {
        set reached($other) 1
        lappend queue $other
      }
    }
  }
  return [array names reached]
}

# Count the shapes that come nearer a block obstruction than their layer's spacing
# The router passes a wire that only abuts an obstruction over a pin, so the trial measures the clearance itself.
proc obstruction_hits {shapes obstructions} {
  set hits 0
  foreach shape $shapes {
    lassign $shape layer xlo ylo xhi yhi
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {[$tech_layer getType] ne "ROUTING"} {
      continue
    }
    set spacing [$tech_layer getSpacing]
    foreach obstruction $obstructions {
      lassign $obstruction other_layer other_xlo other_ylo other_xhi other_yhi
      if {$other_layer ne $layer} {
        continue
      }
      set dx [expr {max(0, $other_xlo - $xhi, $xlo - $other_xhi)}]
      set dy [expr {max(0, $other_ylo - $yhi, $ylo - $other_yhi)}]
      if {hypot($dx, $dy) < $spacing} {
        incr hits
        break
      }
    }
  }
  return $hits
}

# Find a box of the block in top coordinates
proc block_box {box offset} {
  list [[$box getTechLayer] getName] [expr {[$box xMin] + $offset}] [expr {[$box yMin] + $offset}] \
    [expr {[$box xMax] + $offset}] [expr {[$box yMax] + $offset}]
}

set obstructions {}
foreach box [$master getObstructions] {
  lappend obstructions [block_box $box $offset]
}

# Check that each signal net joins its top pin to its block pin, clear of the obstructions
set open_report [open $out_dir/open_nets.rpt w]
set clearance_report [open $out_dir/clearance.rpt w]
set open_nets 0
set routed_nets 0
set blocked_nets 0
foreach name $signal_pins {
  set bterm [$block findBTerm $name]
  set shapes [net_shapes [$bterm getNet]]
  if {[llength $shapes] == 0} {
    incr open_nets
    puts $open_report "$name: unrouted"
    continue
  }
  incr routed_nets

  set hits [obstruction_hits $shapes $obstructions]
  if {$hits > 0} {
    incr blocked_nets
    puts $clearance_report "$name: $hits of [llength $shapes] shapes within spacing of a block obstruction"
  }

  set top_index [llength $shapes]
  set bpin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lappend shapes [list [[$bpin_box getTechLayer] getName] [$bpin_box xMin] [$bpin_box yMin] [$bpin_box xMax] \
    [$bpin_box yMax] top_pin]
  set block_index [llength $shapes]
  set pin_box [lindex [[lindex [[$master findMTerm $name] getMPins] 0] getGeometry] 0]
  lappend shapes [linsert [block_box $pin_box $offset] end block_pin]

  set reached [joined_shapes $shapes $top_index]
  if {$block_index ni $reached} {
    incr open_nets
    puts $open_report "$name: block pin not reached from the top pin ([llength $reached] of [llength $shapes] shapes)"
  } elseif {[llength $reached] != [llength $shapes]} {
    incr open_nets
    puts $open_report "$name: [expr {[llength $shapes] - [llength $reached]}] shapes not joined to the pins"
  }
}
close $open_report
close $clearance_report
puts "trial: [llength $signal_pins] signal nets, $routed_nets routed, $open_nets open,\
 $blocked_nets within spacing of a block obstruction"

# Check the supply joints
# Every strap must meet an extension beyond both ends, every supply shape must join the straps, and no shape may
# come within spacing of a block obstruction.
set supply_report [open $out_dir/supply.rpt w]
set supply_faults 0
foreach name {VDD VSS} {
  set shapes {}
  set serial 0
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        lappend shapes {*}[via_boxes [$box getTechVia] $x $y via[incr serial]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] wire]
      }
    }
  }
  set top_shapes $shapes

  set straps {}
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend straps [llength $shapes]
      lappend shapes [linsert [block_box $box $offset] end strap]
    }
  }

  # Look for an extension beyond each strap end
  set joined_ends 0
  foreach index $straps {
    lassign [lindex $shapes $index] layer xlo ylo xhi yhi
    foreach side {west east} {
      set found 0
      foreach shape $top_shapes {
        lassign $shape other_layer other_xlo other_ylo other_xhi other_yhi
        if {$other_layer ne $layer || $other_ylo > $ylo || $other_yhi < $yhi} {
          continue
        }
        if {($side eq "west" && $other_xlo < $xlo && $other_xhi >= $xlo) \
          || ($side eq "east" && $other_xhi > $xhi && $other_xlo <= $xhi)} {
          set found 1
          break
        }
      }
      if {$found} {
        incr joined_ends
      } else {
        incr supply_faults
        puts $supply_report "$name: strap at y = [expr {$ylo / double($dbu)}] not joined at its $side end"
      }
    }
  }

  # Follow the joints from the first strap
  set reached [joined_shapes $shapes [lindex $straps 0]]
  set loose [expr {[llength $shapes] - [llength $reached]}]
  if {$loose > 0} {
    incr supply_faults
    puts $supply_report "$name: $loose shapes not joined to the straps"
  }

  set hits [obstruction_hits $top_shapes $obstructions]
  if {$hits > 0} {
    incr supply_faults
    puts $supply_report "$name: $hits shapes within spacing of a block obstruction"
  }
  puts $supply_report "$name: [llength $straps] straps, $joined_ends of [expr {2 * [llength $straps]}] ends joined,\
 [llength $reached] of [llength $shapes] shapes joined, $hits near obstructions"
}
close $supply_report
puts "trial: supply faults $supply_faults"

# Write the results
write_db $out_dir/trial.odb
write_def $out_dir/trial.def
set summary [open $out_dir/summary.txt w]
puts $summary "abstract $abstract"
puts $summary [format "die %.2f %.2f" $die_width $die_height]
puts $summary "margin $margin"
puts $summary "signal_nets [llength $signal_pins]"
puts $summary "routed_nets $routed_nets"
puts $summary "open_nets $open_nets"
puts $summary "blocked_nets $blocked_nets"
puts $summary "antenna_nets $antenna_nets"
puts $summary "supply_faults $supply_faults"
puts $summary "router_error [expr {$router_error eq "" ? "none" : [string map {"\n" " "} $router_error]}]"
puts $summary "wall_seconds [expr {[clock seconds] - $start}]"
close $summary
puts "trial: results in $out_dir"
