# Experiment lostirq_2: the routed nets that the new cells' pins may need moved
# Nets of the given list whose wires have a shape on Metal1 to Metal3 within the given boxes (dbu), by a tile grid
proc nets_near_boxes {nets boxes} {
  set tile 20000
  set grid [dict create]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set tx [expr {$x1 / $tile}]} {$tx <= $x2 / $tile} {incr tx} {
      for {set ty [expr {$y1 / $tile}]} {$ty <= $y2 / $tile} {incr ty} { dict lappend grid "$tx,$ty" $box }
    }
  }
  set layers {Metal1 Metal2 Metal3}
  set found {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $itr begin $wire
    set hit 0
    while {!$hit && [$itr getNextPath $path]} {
      while {[$itr getNextShape $pshape]} {
        set layer [odb::dbWirePathShape_layer_get $pshape]
        if {$layer eq "NULL" || [$layer getName] ni $layers} continue
        set shape [odb::dbWirePathShape_shape_get $pshape]
        set sx1 [$shape xMin]; set sy1 [$shape yMin]; set sx2 [$shape xMax]; set sy2 [$shape yMax]
        for {set tx [expr {$sx1 / $tile}]} {!$hit && $tx <= $sx2 / $tile} {incr tx} {
          for {set ty [expr {$sy1 / $tile}]} {!$hit && $ty <= $sy2 / $tile} {incr ty} {
            if {![dict exists $grid "$tx,$ty"]} continue
            foreach box [dict get $grid "$tx,$ty"] {
              lassign $box x1 y1 x2 y2
              if {$sx1 <= $x2 && $sx2 >= $x1 && $sy1 <= $y2 && $sy2 >= $y1} { set hit 1; break }
            }
          }
        }
        if {$hit} break
      }
    }
    if {$hit} { lappend found $net }
  }
  return $found
}
