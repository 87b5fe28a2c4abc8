# CLOCK TRUNK ROUTED FIRST, ALONE (route stage, first step)
# The route stage runs in two sessions. This one sets the route guides
# (detail_route.tcl) and detail-routes the clock trunk alone, with M2 to M5
# closed outside a window around each of its pins, so that every connection
# rises to M6 and M7 at its pin and runs there. route.tcl then routes every
# other net in a session of its own, with the trunk held as routed here.
#
# Cause (clock-layer cause table of run route-7, read by
# checks/clock_layer_causes.py): release-1.0 left 52 groups of trunk wire
# below M6 with a piece over 1.0 um. Routed alone on the same guides, with no
# signal wire in its way, the trunk still left 39 such groups (23 jogs from a
# pin to a stack over 1.0 um away, 14 runs between two nearby buffer pins on
# M2 to M4, 2 at the ports): the detailed router takes a short run below M6
# over two via stacks, in its guides or not. Closing M2 to M5 away from the
# pins removes that choice. The router reads obstructions once a session, at
# its first command, which is why the signal route has a session of its own.
set msu_step_start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(MSU_FLOW_DIR)/detail_route.tcl
source $::env(MSU_FLOW_DIR)/net_wires.tcl
source $::env(MSU_FLOW_DIR)/clock_hold.tcl

# Rectangles that cover the box {x0 y0 x1 y1} less the windows.
proc msu_box_less_windows {x0 y0 x1 y1 windows} {
  set ys [list $y0 $y1]
  foreach window $windows {
    foreach y [list [lindex $window 1] [lindex $window 3]] {
      if {$y > $y0 && $y < $y1} { lappend ys $y }
    }
  }
  set ys [lsort -integer -unique $ys]
  set rects {}
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    set low [lindex $ys $i]
    set high [lindex $ys [expr {$i + 1}]]
    set spans {}
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$wy0 <= $low && $wy1 >= $high} { lappend spans [list $wx0 $wx1] }
    }
    set x $x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span wx0 wx1
      if {$wx0 > $x} { lappend rects [list $x $low [expr {min($wx0, $x1)}] $high] }
      if {$wx1 > $x} { set x $wx1 }
    }
    if {$x < $x1} { lappend rects [list $x $low $x1 $high] }
  }
  return $rects
}

set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# TRUNK SPACING
# The tree builder gives its root nets (16 trunk nets here) a rule of double
# spacing. On M6 and M7 it finds no legal track in two places that cover much
# of the block: beside a reserved track (core_clk's port sits on one), and in
# the bands under the M8 straps, where the supply stacks' M6 and M7 pads lie
# one track from the free ones. With the rule, 11 of release-1.0's 13 drops
# below M6 between two stacks were on these nets, and in a trunk-only route
# with M2 to M5 closed the rule left 36 M6 spacing violations that no pass
# cleared. The trunk takes the default spacing.
set cleared 0
foreach net $trunk {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}

# PIN WINDOWS
# A window reaches 0.25 um beyond the pin's shapes and at most 0.45 um from
# its centre: room for the via stack to step to a free M5 track beside a
# supply strap (0.12 um wide) and to a free M6 track beside a reserved one
# (one pitch, 0.064 um), and short of the 1.0 um jog that the clock-layer
# check allows. Trunk-only routes of route-7 (the trunk step alone, from the
# same guides): 0.3 um beyond the whole pin left 6 pieces of 1.02 to 1.24 um,
# where the BUFx12 output pin (0.65 um wide) or the windows of nearby pins
# joined; 0.2 um and 0.4 um left 4 spacing violations on M4 and M5 that no
# pass cleared; 0.25 um and 0.45 um left one M2 piece of 1.24 um along a
# row. Ports sit on M6 and M7 and need none.
set margin [expr {round(0.25 * $dbu)}]
set reach [expr {round(0.45 * $dbu)}]
set windows {}
foreach net $trunk {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend windows [list \
      [expr {max([$box xMin] - $margin, $cx - $reach)}] [expr {max([$box yMin] - $margin, $cy - $reach)}] \
      [expr {min([$box xMax] + $margin, $cx + $reach)}] [expr {min([$box yMax] + $margin, $cy + $reach)}]]
  }
}
# On M2 a window reaches only 0.1 um beyond the pin: the stack needs M2 only
# for the landing of its first via, and wider M2 windows of neighbouring
# pins joined into runs along a row.
set m2_margin [expr {round(0.1 * $dbu)}]
set m2_windows {}
foreach net $trunk {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend m2_windows [list [expr {[$box xMin] - $m2_margin}] [expr {[$box yMin] - $m2_margin}] \
      [expr {[$box xMax] + $m2_margin}] [expr {[$box yMax] + $m2_margin}]]
  }
}
set closed {}
foreach layer_name {M2 M3 M4 M5} {
  set layer [$tech findLayer $layer_name]
  set layer_windows [expr {$layer_name eq "M2" ? $m2_windows : $windows}]
  foreach rect [msu_box_less_windows [$die xMin] [$die yMin] [$die xMax] [$die yMax] $layer_windows] {
    lassign $rect x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} { lappend closed [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1] }
  }
}

# OTHER NETS SET ASIDE
# The router routes only nets with guides: every other net keeps its guides
# aside until the trunk is routed. None has wiring yet.
set aside {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $trunk $net] >= 0} continue
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  lappend aside $net $guides
}
utl::info FLW 940 "Clock trunk first: [llength $trunk] nets ($cleared lose double spacing),\
  [llength $windows] pin windows, [llength $closed] obstructions on M2 to M5,\
  [expr {[llength $aside] / 2}] nets set aside"

set trunk_drc $::env(REPORTS_DIR)/5_2_trunk_drc.rpt
detailed_route -output_drc $trunk_drc -droute_end_iter 64 -verbose 1

foreach obstruction $closed { odb::dbObstruction_destroy $obstruction }
foreach {net guides} $aside {
  foreach guide $guides {
    lassign $guide layer via_layer box congested jumper connected
    set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $connected
  }
}

set violations 0
if {[file exists $trunk_drc]} {
  set stream [open $trunk_drc]
  set violations [llength [regexp -all -inline {violation type} [read $stream]]]
  close $stream
}
if {$violations} {
  utl::error FLW 941 "Clock trunk first: $violations violations ($trunk_drc)"
}
set opens 0
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} continue
  if {[lsearch -exact $trunk $net] < 0} {
    utl::error FLW 942 "Clock trunk first: [$net getName] was routed, but is no trunk net"
  }
  incr wired
}
foreach net $trunk {
  set open [msu_open_pins $net]
  if {[llength $open]} {
    utl::warn FLW 943 "Clock trunk first: [$net getName] does not join [llength $open] pins: [lrange $open 0 4]"
    incr opens
  }
}
if {$opens || $wired != [llength $trunk]} {
  utl::error FLW 944 "Clock trunk first: $opens trunk nets open, $wired of [llength $trunk] wired"
}
utl::info FLW 945 "Clock trunk first: [llength $trunk] nets routed and joined, 0 violations"
msu_step_figures "Clock trunk step" $msu_step_start
orfs_write_db $::env(RESULTS_DIR)/5_2_trunk.odb
