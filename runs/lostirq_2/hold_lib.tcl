# Experiment lostirq_2: hold the release's wires while the ECO's detailed route runs
# rewrite_wire copies a net's wire op by op with every path of the given wire type. The router never rips up FIXED
# wiring, so the stage writes the held nets FIXED before detailed routing and ROUTED again after it. On the start
# database of the base revision, FIXED then ROUTED on all 42,137 routed nets gave a DEF equal to the start's byte for
# byte (runs/lostirq_2.rst). Decoder opcodes: 0 path, 1 junction, 2 short, 3 virtual wire, 4 point, 5 point with
# extension, 6 via, 7 tech via, 8 rectangle, 9 instance pin, 10 block pin, 11 rule, 12 end. Tcl reaches only the
# two- and three-argument forms of addPoint (the three-argument one takes an extension), so a point that carries a
# property is refused (return -2); no routed net of the base carried one.
proc rewrite_wire {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  # The decoder cannot return a rectangle's offsets to Tcl, so they are read from the wire's raw stream, in order
  set rects {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] [$wire getData [expr {$i + 2}]] \
        [$wire getData [expr {$i + 3}]]]
    }
  }
  set rect_index 0
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set ops {}
  while {1} {
    set op [$dec next]
    switch $op {
      0 { lappend ops [list path [$dec getLayer] NULL] }
      1 { lappend ops [list junction [$dec getJunctionValue] NULL] }
      2 { lappend ops [list short [$dec getJunctionValue] [$dec getLayer] NULL] }
      3 { lappend ops [list vwire [$dec getJunctionValue] [$dec getLayer] NULL] }
      4 { if {[$dec getProperty] != 0} { return -2 }; lappend ops [list point {*}[$dec getPoint] 0] }
      5 { if {[$dec getProperty] != 0} { return -2 }; lappend ops [list point_ext {*}[$dec getPoint_ext] 0] }
      6 { lappend ops [list via [$dec getVia]] }
      7 { lappend ops [list tech_via [$dec getTechVia]] }
      8 { lappend ops [list rect {*}[lindex $rects $rect_index]]; incr rect_index }
      9 { lappend ops [list iterm [$dec getITerm]] }
      10 { lappend ops [list bterm [$dec getBTerm]] }
      11 {
        set last [expr {[llength $ops] - 1}]
        set item [lindex $ops $last]
        if {[lindex $item 0] ni {path junction short vwire}} { error "rewrite_wire: rule after [lindex $item 0] on [$net getName]" }
        lset ops $last end [$dec getRule]
      }
      12 { break }
      default { error "rewrite_wire: opcode $op on [$net getName]" }
    }
  }
  set enc [odb::dbWireEncoder]
  $enc begin $wire
  foreach item $ops {
    set args [lassign $item kind]
    switch $kind {
      path {
        lassign $args layer rule
        if {$rule eq "NULL"} { $enc newPath $layer $type } else { $enc newPath $layer $type $rule }
      }
      junction {
        lassign $args jct rule
        if {$rule eq "NULL"} { $enc newPath $jct $type } else { $enc newPath $jct $type $rule }
      }
      short {
        lassign $args jct layer rule
        if {$rule eq "NULL"} { $enc newPathShort $jct $layer $type } else { $enc newPathShort $jct $layer $type $rule }
      }
      vwire {
        lassign $args jct layer rule
        if {$rule eq "NULL"} { $enc newPathVirtualWire $jct $layer $type } else { $enc newPathVirtualWire $jct $layer $type $rule }
      }
      point { lassign $args x y property; $enc addPoint $x $y }
      point_ext { lassign $args x y ext property; $enc addPoint $x $y $ext }
      via { $enc addVia [lindex $args 0] }
      tech_via { $enc addTechVia [lindex $args 0] }
      rect { $enc addRect {*}$args }
      iterm { $enc addITerm [lindex $args 0] }
      bterm { $enc addBTerm [lindex $args 0] }
      rule { }
    }
  }
  $enc end
  return 1
}
