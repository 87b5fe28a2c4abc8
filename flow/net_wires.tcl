# NET WIRES: SHAPES, OPEN PINS AND CLOCK LAYERS
# Procedures that the route steps share (trunk_route.tcl, leaf_route.tcl,
# route.tcl, route_repair.tcl, clock_hold.tcl): the shapes of a net's wire,
# the pins that its wire does not join, and the layers of clock wire.
#
# This file was the ECO's routing of changed nets (eco_route.tcl). That
# routing held every other net as special wires, which the detailed router
# does not see once it has loaded the design (53 shorts at sign-off's LVS in
# route-7's first build, in the route stage, which used it then), and its
# one user, the far-load buffers of eco.tcl, is gone (run eco-3). The route
# stage holds nets as obstructions (clock_hold.tcl).

# Shapes of a net's wire: {layer x1 y1 x2 y2} for a segment or patch,
# {via VIA x y} for a via (VIA a dbTechVia or dbVia).
proc msu_wire_shapes {wire} {
  set shapes {}
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        lappend shapes [list via $via $x $y]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Pin shapes of a net: {layer x1 y1 x2 y2 ...} per pin.
proc msu_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend pins [$iterm getName] $boxes
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [$bterm getName] $boxes
  }
  return $pins
}

proc msu_find {parents node} {
  upvar $parents parent
  while {$parent($node) != $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

# Names of the pins of $net that its wire does not join to the first pin.
# Shapes on one layer join where they overlap or touch; a via joins its
# layers at its own shapes.
proc msu_open_pins {net} {
  set wire [$net getWire]
  set pins [msu_net_pins $net]
  if {[llength $pins] < 4} { return {} }
  if {$wire eq "NULL"} { return [dict keys $pins] }
  # Each element: {node layer x1 y1 x2 y2}.
  set boxes {}
  set node 0
  dict for {name pin_boxes} $pins {
    foreach box $pin_boxes { lappend boxes [concat $node $box] }
    set pin_node($name) $node
    incr node
  }
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        foreach via_box [$via getBoxes] {
          lappend boxes [list $node [[$via_box getTechLayer] getName] \
            [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        }
      } else {
        lappend boxes [list $node [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      incr node
    }
  }
  for {set i 0} {$i < $node} {incr i} { set parent($i) $i }
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] a layer ax1 ay1 ax2 ay2
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] b other bx1 by1 bx2 by2
      if {$other ne $layer || $bx1 > $ax2 || $bx2 < $ax1 || $by1 > $ay2 || $by2 < $ay1} continue
      set root_a [msu_find parent $a]
      set root_b [msu_find parent $b]
      if {$root_a != $root_b} { set parent($root_a) $root_b }
    }
  }
  set names [dict keys $pins]
  set first [msu_find parent $pin_node([lindex $names 0])]
  set open {}
  foreach name [lrange $names 1 end] {
    if {[msu_find parent $pin_node($name)] != $first} { lappend open $name }
  }
  return $open
}

# Trunk wire off M6 and M7 longer than an access jog, by the rule of the
# clock-layer item of checks/check_layout.py: a segment below M6 may be at
# most 1.0 um long (the longer side of its shape). Takes net names; gives
# {net layer length_um x1 y1 x2 y2} a piece, in database units.
proc msu_trunk_jogs {block names} {
  set dbu [$block getDbUnitsPerMicron]
  set jogs {}
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    foreach shape [msu_wire_shapes $wire] {
      lassign $shape layer x1 y1 x2 y2
      if {$layer eq "via" || [$layer getName] in {M6 M7}} continue
      set length [expr {max($x2 - $x1, $y2 - $y1) / double($dbu)}]
      if {$length > 1.0} {
        lappend jogs [list $name [$layer getName] $length $x1 $y1 $x2 $y2]
      }
    }
  }
  return $jogs
}

# Stops the session when clock wire leaves its layers, by the rule of the
# clock-layer item of checks/check_layout.py: a trunk segment off M6 and M7
# may be at most 1.0 um long (the longer side of its shape), and a leaf
# segment or via reaches no layer above M5. Takes net names, trunk and leaf.
proc msu_check_clock_layers {block trunk leaves} {
  set faults {}
  foreach jog [msu_trunk_jogs $block $trunk] {
    lappend faults [format "%s %s %.2f um" {*}[lrange $jog 0 2]]
  }
  foreach name $leaves {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    foreach shape [msu_wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        set via [lindex $shape 1]
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [lindex $shape 0]]
      }
      foreach layer $layers {
        if {[$layer getType] ne "ROUTING" || [$layer getName] in {M1 M2 M3 M4 M5}} continue
        lappend faults "$name [$layer getName]"
      }
    }
  }
  if {[llength $faults] > 10} {
    set faults [concat [lrange $faults 0 9] [list "[expr {[llength $faults] - 10}] more"]]
  }
  if {[llength $faults]} {
    utl::error FLW 929 "Route repair: clock wire off its layers: [join $faults {, }]"
  }
}
