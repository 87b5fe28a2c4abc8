# ROUTING OF CHANGED NETS ON A ROUTED DATABASE
# The detailed router reroutes every net that has route guides, and on a
# routed database every net has them: in release-1.0 the ECO's detailed route
# swept the whole block for 50 minutes and left core_clk open at its port,
# a net that the ECO never touched. Here each net that keeps its wiring is
# held: its wire is detached, its guides are put aside (the router stops on
# guides of a special net, DRT-0218), the net is made special, and its shapes
# stand as special wires, which the router treats as fixed. The router then
# routes only the changed nets. Afterwards the held nets get their own wires
# and guides back unchanged, and each changed net must join all of its pins.
#
# Known weakness, not yet mended: the pin access runs before the hold, and
# the router loads the design at that first command, so it does not see the
# held special wires and may route the changed nets through them. Route-7
# found this in the route stage (53 shorts at sign-off's LVS, 0 reported by
# the router), which now holds its nets as obstructions (clock_hold.tcl).
# This ECO routing is used only with MSU_ECO_FAR_LOADS=1, which is off.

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

# Holds every routed net outside $changed, except those with a shape inside
# one of $areas ({x1 y1 x2 y2} each): those lose their wires and are routed
# again with the changed nets, since a new cell's pins may sit under their
# wires (on the placed-and-routed gcd design, a buffer under held wires left
# 21 M2 violations that no pass could clear). Returns
# {held {net wire guides ...} rerouted {net ...}}.
proc msu_hold_nets {block changed areas} {
  set held {}
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed $net] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [msu_wire_shapes $wire]
    set near 0
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - - x1 y1
        set x2 $x1
        set y2 $y1
      } else {
        lassign $shape - x1 y1 x2 y2
      }
      foreach area $areas {
        lassign $area ax1 ay1 ax2 ay2
        if {$x1 <= $ax2 && $x2 >= $ax1 && $y1 <= $ay2 && $y2 >= $ay1} { set near 1; break }
      }
      if {$near} break
    }
    if {$near} {
      odb::dbWire_destroy $wire
      lappend rerouted $net
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape layer x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held $net $wire $guides
  }
  return [list held $held rerouted $rerouted]
}

proc msu_release_nets {held} {
  foreach {net wire guides} $held {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper connected
      set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $connected
    }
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
# have route guides, and the nets with wires in $areas, with every other net
# held. Stops on any violation, on a held net whose wire changed, and on an
# open pin of a routed net.
proc msu_route_changed_nets {block changed areas drc_report} {
  set before {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [lsearch -exact $changed $net] < 0} {
      dict set before [$net getName] [list [$wire getId] [$wire length] [$wire count]]
    }
  }
  # Access points are found for every pin before the nets are held, so that
  # the new cells' pins have them; the router then skips its own pin access,
  # which stops in its database update on the pins of held nets.
  pin_access
  set hold [msu_hold_nets $block $changed $areas]
  set held [dict get $hold held]
  set rerouted [dict get $hold rerouted]
  foreach net $rerouted { dict unset before [$net getName] }
  utl::info FLW 970 "ECO route: [expr {[llength $held] / 3}] nets held with their wires, [llength $changed] changed nets and [llength $rerouted] nets near the new cells routed"
  utl::info FLW 976 "ECO route: nets near the new cells: [lmap net [lrange $rerouted 0 19] {$net getName}]"
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 -no_pin_access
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
  foreach net [concat $changed $rerouted] {
    set open [msu_open_pins $net]
    if {[llength $open]} {
      utl::warn FLW 973 "ECO route: [$net getName] does not join [llength $open] pins: [lrange $open 0 4]"
      incr opens
    }
  }
  if {$opens} {
    utl::error FLW 974 "ECO route: $opens routed nets open"
  }
  utl::info FLW 975 "ECO route: [expr {[llength $changed] + [llength $rerouted]}] nets routed and joined, [dict size $before] held nets unchanged"
}
