# ROUTING OF CHANGED NETS ON A ROUTED DATABASE
# The detailed router reroutes every net that has route guides, and on a
# routed database every net has them: in release-1.0 the ECO's detailed route
# swept the whole block for 50 minutes and left core_clk open at its port,
# a net that the ECO never touched. Here each net that keeps its wiring is
# held: its wire is detached, the net is made special, and its shapes stand
# as special wires, which the router treats as fixed. The router then routes
# only the changed nets. Afterwards the held nets get their own wires back
# unchanged, and each changed net must join all of its pins.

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

# Holds every routed net outside $changed; returns {net wire ...}.
proc msu_hold_nets {block changed} {
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed $net] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [msu_wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape layer x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire
  }
  return $held
}

proc msu_release_nets {held} {
  foreach {net wire} $held {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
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

# Routes the nets in $changed, whose wires are already destroyed and which
# have route guides, with every other net held. Stops on any violation, on a
# held net whose wire changed, and on an open pin of a changed net.
proc msu_route_changed_nets {block changed drc_report} {
  set before {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [lsearch -exact $changed $net] < 0} {
      dict set before [$net getName] [list [$wire getId] [$wire length] [$wire count]]
    }
  }
  set held [msu_hold_nets $block $changed]
  utl::info FLW 970 "ECO route: [expr {[llength $held] / 2}] nets held with their wires, [llength $changed] nets routed"
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  msu_release_nets $held

  set violations 0
  if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set violations [llength [regexp -all -inline {violation type} [read $stream]]]
    close $stream
  }
  if {$violations} {
    utl::error FLW 982 "ECO: detailed route left $violations violations ($drc_report)"
  }
  set moved 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before $name]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [list [$wire getId] [$wire length] [$wire count]] ne [dict get $before $name]} {
      utl::warn FLW 971 "ECO route: held net $name lost or changed its wire"
      incr moved
    }
  }
  if {$moved} {
    utl::error FLW 972 "ECO route: $moved held nets changed"
  }
  set opens 0
  foreach net $changed {
    set open [msu_open_pins $net]
    if {[llength $open]} {
      utl::warn FLW 973 "ECO route: [$net getName] does not join [llength $open] pins: [lrange $open 0 4]"
      incr opens
    }
  }
  if {$opens} {
    utl::error FLW 974 "ECO route: $opens routed nets open"
  }
  utl::info FLW 975 "ECO route: [llength $changed] nets routed and joined, [dict size $before] held nets unchanged"
}
