# Shared tie cells

# Limits of a shared tie
# A tie serves at most the Liberty fanout limit, and every load lies within 40 um (Manhattan) of the tie's centre.
# The ties of the SRAM pins sit outside the 20 um macro halo, so 40 um still lets them gather a few neighbouring bits.
set tie_fanout 8
set tie_reach 40.0
set tie_masters {sg13g2_tiehi sg13g2_tielo}

# Return the output terminal of a tie instance
proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "[$inst getName] has no output"
}

# Return the location of a terminal in um
proc terminal_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape" }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Return the centre of an instance in um
proc instance_xy {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Return the row site nearest to a point as {distance x y orient}, with x and y the origin of a tie cell in dbu
proc nearest_site {block master x y} {
  set width [$master getWidth]
  set height [$master getHeight]
  set target_x [ord::microns_to_dbu $x]
  set target_y [ord::microns_to_dbu $y]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin_x [expr {$target_x - $width / 2}]
    set origin_x [expr {max([$box xMin], min([$box xMax] - $width, $origin_x))}]
    set origin_x [expr {[$box xMin] + (($origin_x - [$box xMin]) / $site) * $site}]
    set distance [expr {abs($origin_x + $width / 2 - $target_x) + abs([$box yMin] + $height / 2 - $target_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $origin_x [$box yMin] [$row getOrient]]
    }
  }
  return $best
}

# Check every tie against its limits and every recorded load against its tie kind
# loads is a list of {iterm master} pairs taken before the ties were shared.
proc check_ties {block loads fanout reach} {
  set faults {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::tie_masters} { continue }
    set output [tie_output $inst]
    set net [$output getNet]
    if {$net eq "NULL"} {
      lappend faults "[$inst getName] drives no net"
      continue
    }
    lassign [instance_xy $inst] tie_x tie_y
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} { continue }
      incr count
      lassign [terminal_xy $iterm] x y
      set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
      if {$distance > $reach} {
        lappend faults [format "%s/%s lies %.1f um from %s" \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName] $distance [$inst getName]]
      }
    }
    if {$count < 1 || $count > $fanout} {
      lappend faults "[$inst getName] drives $count loads"
    }
  }
  foreach pair $loads {
    lassign $pair iterm master
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    set driver_master ""
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver_master [[[$other getInst] getMaster] getName] }
      }
    }
    if {$driver_master ne $master} {
      lappend faults "$name lost its $master"
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] tie faults, the first ones:\n[join [lrange $faults 0 19] \n]"
  }
}

# Report the tie count and area
proc report_ties {block when} {
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $::tie_masters} { continue }
    incr count
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  step [format "ties %s: %d cells, %.0f um2" $when $count $area]
}

set block [ord::get_db_block]
report_ties $block "before sharing"

# Collect the loads of each tie kind
# Ties on output ports keep their own net, so a port never shares its constant with internal pins.
set tied_loads {}
foreach master $tie_masters {
  set points($master) {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $tie_masters} { continue }
  set output [tie_output $inst]
  set net [$output getNet]
  if {[llength [$net getBTerms]] > 0} { continue }
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} { continue }
    lappend tied_loads [list $iterm $master]
    lassign [terminal_xy $iterm] x y
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend points($master) [list $x $y $name $iterm $inst [expr {int($y / $tie_reach)}]]
  }
}

foreach master $tie_masters {
  step "share $master over [llength $points($master)] loads"
  set tie_master [[ord::get_db] findMaster $master]

  # Sort the loads into bands of the reach, south to north and then west to east, so the sweep is repeatable
  set order [lsort -index 2 $points($master)]
  set order [lsort -real -index 1 $order]
  set order [lsort -real -index 0 $order]
  set order [lsort -integer -index 5 $order]

  # Bin the loads on a grid of the reach
  array unset bins
  array unset taken
  set index 0
  foreach point $order {
    lassign $point x y
    lappend bins([expr {int($x / $tie_reach)}],[expr {int($y / $tie_reach)}]) $index
    incr index
  }

  # Gather each unassigned load with its nearest unassigned neighbours
  set clusters {}
  for {set seed 0} {$seed < [llength $order]} {incr seed} {
    if {[info exists taken($seed)]} { continue }
    lassign [lindex $order $seed] seed_x seed_y
    set column [expr {int($seed_x / $tie_reach)}]
    set bin_row [expr {int($seed_y / $tie_reach)}]
    set near {}
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        set key [expr {$column + $i}],[expr {$bin_row + $j}]
        if {![info exists bins($key)]} { continue }
        foreach other $bins($key) {
          if {$other == $seed || [info exists taken($other)]} { continue }
          lassign [lindex $order $other] x y
          set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
          if {$distance <= $tie_reach} { lappend near [list $distance $other] }
        }
      }
    }
    set near [lsort -real -index 0 [lsort -integer -index 1 $near]]
    set members [list $seed]
    foreach pair [lrange $near 0 [expr {$tie_fanout - 2}]] { lappend members [lindex $pair 1] }

    # Drop the farthest member until every member lies within reach of the site nearest the centroid
    while {1} {
      set sum_x 0.0
      set sum_y 0.0
      foreach member $members {
        lassign [lindex $order $member] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set site [nearest_site $block $tie_master \
        [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
      lassign [lrange $site 1 2] origin_x origin_y
      set tie_x [ord::dbu_to_microns [expr {$origin_x + [$tie_master getWidth] / 2}]]
      set tie_y [ord::dbu_to_microns [expr {$origin_y + [$tie_master getHeight] / 2}]]
      set farthest {}
      foreach member $members {
        lassign [lindex $order $member] x y
        set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
        if {$distance > $tie_reach && ($farthest eq {} || $distance > [lindex $farthest 0])} {
          set farthest [list $distance $member]
        }
      }
      if {$farthest eq {}} { break }
      if {[llength $members] == 1} { error "no row site lies within $tie_reach um of [lindex $order $seed 2]" }
      set members [lsearch -all -inline -not -exact $members [lindex $farthest 1]]
    }
    foreach member $members { set taken($member) 1 }
    lappend clusters [list $members $site]
  }

  # Keep the cluster's tie nearest the site, move it there and connect the other loads to its net
  array unset kept
  foreach cluster $clusters {
    lassign $cluster members site
    lassign [lrange $site 1 3] origin_x origin_y orient
    set keeper {}
    foreach member $members {
      set inst [lindex $order $member 4]
      if {[info exists kept([$inst getName])]} { continue }
      set box [$inst getBBox]
      set distance [expr {abs([$box xMin] - $origin_x) + abs([$box yMin] - $origin_y)}]
      if {$keeper eq {} || $distance < [lindex $keeper 0]} { set keeper [list $distance $inst] }
    }
    if {$keeper eq {}} { error "no free $master for the cluster of [lindex $order [lindex $members 0] 2]" }
    set keeper [lindex $keeper 1]
    set kept([$keeper getName]) 1
    $keeper setOrient $orient
    $keeper setLocation $origin_x $origin_y
    $keeper setPlacementStatus PLACED
    set net [[tie_output $keeper] getNet]
    foreach member $members {
      set iterm [lindex $order $member 3]
      if {[$iterm getNet] eq $net} { continue }
      $iterm disconnect
      $iterm connect $net
    }
  }
}

# Remove the ties left without loads, with their nets
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tie_masters} { continue }
  set output [tie_output $inst]
  set net [$output getNet]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { continue }
  $output disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
step "removed $removed ties"

report_ties $block "after sharing"
check_ties $block $tied_loads $tie_fanout $tie_reach
