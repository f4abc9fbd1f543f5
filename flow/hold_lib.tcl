# Wire hold and replay procedures

# Return the shapes of a wire: {rect layer x1 y1 x2 y2} with the true extents, and {via via x y}
# Decoder opcodes as Tcl sees them: 0 path, 1 junction, 2 short, 3 virtual wire, 4 point, 5 point with extension,
# 6 block via, 7 tech via, 8 rectangle, 9 instance pin, 10 block pin, 11 rule, 12 end. Neither the release's wires nor the
# detailed router's have junctions, shorts or virtual wires, so a wire that has one is refused. The decoder cannot
# return a rectangle's offsets to Tcl, so they are read from the wire's raw stream.
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set started 0
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 {
        set layer [$decoder getLayer]
        set started 0
      }
      1 - 2 - 3 { error "hold: net [[$wire getNet] getName] has a junction, short or virtual wire (opcode $op)" }
      4 - 5 {
        if {$started} {
          set shape [$wire getShape [$decoder getJunctionId]]
          lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        if {$op == 4} { lassign [$decoder getPoint] x y } else { lassign [$decoder getPoint_ext] x y }
        set started 1
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lappend shapes [list via $via $x $y]
        set layer [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
        set started 1
      }
      8 {
        set id [$decoder getJunctionId]
        if {([$wire getOpcode $id] & 31) != 14} { error "hold: rectangle of [[$wire getNet] getName] not found" }
        lassign [list [$wire getData $id] [$wire getData [expr {$id + 1}]] [$wire getData [expr {$id + 2}]] \
          [$wire getData [expr {$id + 3}]]] dx1 dy1 dx2 dy2
        lappend shapes [list rect $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
    }
  }
  return $shapes
}

# Return a net's extra spacing on a signal routing layer, from its non-default rule
proc rule_margin {net layer} {
  set rule [$net getNonDefaultRule]
  set level [$layer getRoutingLevel]
  set tech [[ord::get_db] getTech]
  if {$rule eq "NULL" || $level < [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] ||
      $level > [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} { return 0 }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} { return 0 }
  return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

# Make a net special, its wire copied shape by shape into special wires, destroy the wire, and return the boxes
# The router extends a special box of shape NONE by half its width at both ends, so the boxes are COREWIRE, which
# it reads at their true extents. It also ignores the spacing rule of a special net, so the metal of a net with a
# rule gets a second box on the signal layers, grown by the rule's extra spacing, which keeps new wires as far away
# as the rule does.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach shape [wire_shapes $wire] {
    odb::dbSBox_create $swire {*}[lrange $shape 1 end] COREWIRE
    incr count
    if {[$net getNonDefaultRule] eq "NULL"} continue
    if {[lindex $shape 0] eq "rect"} {
      set boxes [list [lrange $shape 1 end]]
    } else {
      lassign $shape kind via x y
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      set margin [rule_margin $net $layer]
      if {$margin == 0} continue
      odb::dbSBox_create $swire $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] \
        [expr {$y2 + $margin}] COREWIRE
      incr count
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

# Return the pins of a net that its wire does not reach, and a note of each piece of wire apart from them
# Shapes on one layer that overlap or touch are joined, and every box of a via joins its layers.
proc net_opens {net} {
  set nodes {}
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend nodes [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $boxes]
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend nodes [list "PIN [$bterm getName]" $boxes]
  }
  set pin_count [llength $nodes]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "rect"} {
        lassign $shape kind layer x1 y1 x2 y2
        lappend nodes [list "wire on [$layer getName] at ($x1 $y1)" [list [list [$layer getName] $x1 $y1 $x2 $y2]]]
      } else {
        lassign $shape kind via x y
        set boxes {}
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        lappend nodes [list "via [$via getName] at ($x $y)" $boxes]
      }
    }
  }

  # Join touching nodes
  set count [llength $nodes]
  for {set i 0} {$i < $count} {incr i} { set parent($i) $i }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set touch 0
      foreach a [lindex $nodes $i 1] {
        lassign $a layer ax1 ay1 ax2 ay2
        foreach b [lindex $nodes $j 1] {
          lassign $b other bx1 by1 bx2 by2
          if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
            set touch 1
            break
          }
        }
        if {$touch} break
      }
      if {!$touch} continue
      set root_i $i
      while {$parent($root_i) != $root_i} { set root_i $parent($root_i) }
      set root_j $j
      while {$parent($root_j) != $root_j} { set root_j $parent($root_j) }
      set parent($root_j) $root_i
    }
  }

  # List the nodes apart from the first pin
  set opens {}
  for {set i 0} {$i < $count} {incr i} {
    set root $i
    while {$parent($root) != $root} { set root $parent($root) }
    set root_of($i) $root
  }
  for {set i 1} {$i < $count} {incr i} {
    if {$root_of($i) != $root_of(0)} { lappend opens [lindex $nodes $i 0] }
  }
  if {$pin_count > 1 && $wire eq "NULL"} { set opens [list "no wire"] }
  return $opens
}

# Return a wire's decoder operations by name, replayable in another session of the same design
proc wire_ops {wire} {
  set ops {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set name [[$wire getNet] getName]
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 { lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType] {}] }
      1 - 2 - 3 { error "hold: net $name has a junction, short or virtual wire (opcode $op)" }
      4 - 5 {
        if {[$decoder getProperty] != 0} { error "hold: net $name has a point with a property" }
        if {$op == 4} { lappend ops [list point {*}[$decoder getPoint]] } else { lappend ops [list point {*}[$decoder getPoint_ext]] }
      }
      6 { lappend ops [list via [[$decoder getVia] getName]] }
      7 { lappend ops [list tech_via [[$decoder getTechVia] getName]] }
      8 {
        set id [$decoder getJunctionId]
        if {([$wire getOpcode $id] & 31) != 14} { error "hold: rectangle of $name not found" }
        lappend ops [list rect [$wire getData $id] [$wire getData [expr {$id + 1}]] [$wire getData [expr {$id + 2}]] \
          [$wire getData [expr {$id + 3}]]]
      }
      9 {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 { lappend ops [list bterm [[$decoder getBTerm] getName]] }
      11 {
        set last [expr {[llength $ops] - 1}]
        if {[lindex $ops $last 0] ne "path"} { error "hold: rule after [lindex $ops $last 0] on $name" }
        lset ops $last 3 [[$decoder getRule] getName]
      }
      default { error "hold: opcode $op on $name" }
    }
  }
  return $ops
}

# Via parameters as the database names them
set ::via_param_keys {XCutSize YCutSize XCutSpacing YCutSpacing XTopEnclosure YTopEnclosure XBottomEnclosure
  YBottomEnclosure NumCutRows NumCutCols XOrigin YOrigin XTopOffset YTopOffset XBottomOffset YBottomOffset}

# Return the definition of a block via: its boxes, and its rule and parameters when it has them
proc via_definition {via} {
  if {[$via isViaRotated]} { error "hold: block via [$via getName] is a rotated via" }
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set definition [list boxes $boxes]
  if {[$via hasParams]} {
    set params [$via getViaParams]
    set values {}
    foreach key $::via_param_keys { dict set values $key [$params get$key] }
    foreach key {BottomLayer CutLayer TopLayer} { dict set values $key [[$params get$key] getName] }
    set rule [$via getViaGenerateRule]
    lappend definition rule [expr {$rule eq "NULL" ? "" : [$rule getName]}] params $values
  }
  return $definition
}

# Create a block via from its definition, or check that the one of that name matches it
proc make_via {name definition} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    if {[dict exists $definition params]} {
      set rule [dict get $definition rule]
      if {$rule ne ""} { $via setViaGenerateRule [$tech findViaGenerateRule $rule] }
      set params [odb::dbViaParams]
      dict for {key value} [dict get $definition params] {
        if {$key in {BottomLayer CutLayer TopLayer}} { set value [$tech findLayer $value] }
        $params set$key $value
      }
      $via setViaParams $params
    } else {
      foreach box [dict get $definition boxes] {
        lassign $box layer x1 y1 x2 y2
        odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
      }
    }
  }
  if {[lsort [dict get [via_definition $via] boxes]] ne [lsort [dict get $definition boxes]]} {
    error "hold: block via $name differs from its definition in the wire file"
  }
  return $via
}

# Write the wires of the given nets as lines of Tcl lists, block vias first
proc write_wires {nets file_name} {
  set vias [dict create]
  set lines {}
  foreach net $nets {
    set ops [wire_ops [$net getWire]]
    foreach op $ops {
      if {[lindex $op 0] eq "via"} {
        set name [lindex $op 1]
        dict set vias $name [via_definition [[ord::get_db_block] findVia $name]]
      }
    }
    lappend lines [list net [$net getName] $ops]
  }
  set file [open $file_name w]
  puts $file "# Wires of [llength $nets] nets routed beside held wires"
  dict for {name definition} $vias { puts $file [list via $name $definition] }
  foreach line $lines { puts $file $line }
  close $file
  return [dict size $vias]
}

# Return a wire's operations (as wire_ops gives them) with its paths in depth-first order from the net's driver
# The detailed router writes each segment and via as a path of its own, in no order. The parasitic extractor orders
# such a wire itself, joining paths by their end points, and where four segment ends and a pin's via meet at one
# point it left one spare tie net in two pieces (spare_50_tielo1_net of the 138 MHz spare database, with the
# SRAM input diodes in place). Each path here starts on a point that an earlier path reached, a segment
# turned round where needed, so the extractor meets them as one tree. Only the order and the direction of
# segments change: the same shapes, vias and rectangles go back. A path that touches no earlier path's end point,
# such as a segment that ends on the middle of another, opens a new tree after the others. A net whose driver pin
# holds no end point keeps its order.
proc tree_order {net ops} {
  set tech [[ord::get_db] getTech]
  # Cut the operations into paths, and give each path its points as layer x y nodes
  set paths {}
  foreach op $ops {
    if {[lindex $op 0] eq "path"} {
      lappend paths [list $op]
    } else {
      if {![llength $paths]} { error "hold: wire of [$net getName] starts with [lindex $op 0]" }
      set last [lindex $paths end]
      lset paths end [lappend last $op]
    }
  }
  set count [llength $paths]
  set at [dict create]
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $paths $i 0 1]
    set nodes {}
    foreach op [lrange [lindex $paths $i] 1 end] {
      switch [lindex $op 0] {
        point { set xy [lrange $op 1 2]; lappend nodes [list $layer {*}$xy] }
        via - tech_via {
          set via [expr {[lindex $op 0] eq "via" ? [[ord::get_db_block] findVia [lindex $op 1]] : [$tech findVia [lindex $op 1]]}]
          set top [[$via getTopLayer] getName]
          set layer [expr {$layer eq $top ? [[$via getBottomLayer] getName] : $top}]
          lappend nodes [list $layer {*}$xy]
        }
      }
    }
    set path_nodes($i) $nodes
    foreach node [lsort -unique $nodes] { dict lappend at $node $i }
  }
  # The start: an end point inside a box of the driver's pin, on the box's layer
  set start {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; break }
  }
  if {$driver ne "NULL"} {
    foreach geometry [$driver getGeometries] {
      lassign $geometry layer rect
      dict for {node members} $at {
        lassign $node name x y
        if {$name eq [$layer getName] && [$rect xMin] <= $x && $x <= [$rect xMax] && [$rect yMin] <= $y && $y <= [$rect yMax]} {
          set start $node
          break
        }
      }
      if {$start ne ""} break
    }
  }
  if {$start eq ""} { return $ops }
  # Depth-first from the start, then from the first path not yet reached
  set ordered {}
  set placed [dict create]
  set seen [dict create]
  set stack [list $start]
  set next 0
  while {[dict size $placed] < $count} {
    if {![llength $stack]} {
      while {[dict exists $placed $next]} { incr next }
      set stack [list [lindex $path_nodes($next) 0]]
    }
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $node]} continue
    dict set seen $node 1
    foreach i [dict get $at $node] {
      if {[dict exists $placed $i]} continue
      dict set placed $i 1
      set path [lindex $paths $i]
      set nodes $path_nodes($i)
      # A segment of two points that meets the tree at its second point is turned round
      if {[llength $path] == 3 && [lindex $path 1 0] eq "point" && [lindex $path 2 0] eq "point" && [lindex $nodes 1] eq $node} {
        set path [list [lindex $path 0] [lindex $path 2] [lindex $path 1]]
        set nodes [lreverse $nodes]
      }
      lappend ordered {*}$path
      foreach other [lreverse $nodes] { lappend stack $other }
    }
  }
  if {[llength $ordered] != [llength $ops] || [lsort $ordered] ne [lsort $ops]} {
    error "hold: the tree order of [$net getName] lost or added an operation"
  }
  return $ordered
}

# Encode the wires of a wire file into the loaded design, check them for opens, and return the number of nets
proc replay_wires {file_name} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set file [open $file_name]
  set lines [split [read $file] \n]
  close $file

  # Check every net before the first edit
  set vias {}
  set entries {}
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line kind name definition
    if {$kind ni {via net} || [llength $line] != 3} { error "hold: unreadable line in $file_name: [string range $line 0 80]" }
    if {$kind eq "via"} {
      lappend vias $name $definition
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "hold: no net $name in the design" }
    if {[$net getWire] ne "NULL"} { error "hold: net $name already has a wire" }
    lappend entries [list $net $definition]
  }

  # Create the missing block vias
  foreach {name definition} $vias { make_via $name $definition }

  # Encode the wires
  foreach entry $entries {
    lassign $entry net ops
    set ops [tree_order $net $ops]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach op $ops {
      set args [lassign $op kind]
      switch $kind {
        path {
          lassign $args layer type rule
          if {$rule eq ""} {
            $encoder newPath [$tech findLayer $layer] $type
          } else {
            $encoder newPath [$tech findLayer $layer] $type [$block findNonDefaultRule $rule]
          }
        }
        point { $encoder addPoint {*}$args }
        via { $encoder addVia [$block findVia [lindex $args 0]] }
        tech_via { $encoder addTechVia [$tech findVia [lindex $args 0]] }
        rect { $encoder addRect {*}$args }
        iterm { $encoder addITerm [[$block findInst [lindex $args 0]] findITerm [lindex $args 1]] }
        bterm { $encoder addBTerm [$block findBTerm [lindex $args 0]] }
        default { error "hold: unknown operation $kind on [$net getName]" }
      }
    }
    $encoder end
    set opens [net_opens $net]
    if {[llength $opens]} { error "hold: replayed net [$net getName] is open: [join [lrange $opens 0 9] {, }]" }
  }
  return [llength $entries]
}

# Destroy the wires of the given nets, then write the design's DEF and the net list for the hold session
proc write_hold_inputs {nets def_file list_file} {
  set block [ord::get_db_block]
  set file [open $list_file w]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "hold: no net $name in the design" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts $file $name
  }
  close $file
  write_def $def_file
}
