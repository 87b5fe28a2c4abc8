# CLOCK LEAVES ROUTED SECOND, ALONE (route stage, second step)
# trunk_route.tcl routed the clock trunk and trunk_mend.tcl mended it. Here the leaf nets are
# detail-routed on their guides, on M2 to M5 with M2 closed outside windows
# at their own pins, with the trunk held and no signal net routed yet;
# route.tcl then routes the signals with every clock net held.
#
# Cause: routed together with the signals, the leaf nets took short hops onto
# M6 and M7 off their guides where M2 to M5 were crowded (release-1.0: 6
# shapes on two leaf nets; route-7's first route, with only the trunk held:
# 15 shapes on three leaf nets of the last-store table's flop array and the
# register tree). Alone, M2 to M5 are free for them.
set msu_step_start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_mend.odb 5_1_grt.sdc
source $::env(MSU_FLOW_DIR)/net_wires.tcl
source $::env(MSU_FLOW_DIR)/clock_hold.tcl
set block [ord::get_db_block]

set before {}
set leaves {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set before [$net getName] [list [$wire length] [$wire count]]
  } elseif {[$net getSigType] eq "CLOCK" && [msu_is_leaf $net]} {
    lappend leaves $net
  }
}

# The trunk is held as obstructions (clock_hold.tcl), and the signal nets
# keep their guides aside, so that the router routes only the leaves.
set held [msu_fence_nets $block [lmap name [dict keys $before] {$block findNet $name}]]

# M2 WINDOWS
# M2 is closed to the leaves outside a window around each of their pins,
# reaching 0.1 um beyond the pin's shapes, as the trunk step does on M2: a
# leaf lands on its pin from M3 and runs on M3 to M5. Cause (run route-8, the
# class table of checks/route_violation_causes.py): each of the 30
# violations that the signal router left was on M2 between a signal pin and
# a held leaf net's M2: 18 at the D and SI pins of six flops, crossed by the
# flop's own leaf on its way to the clock pin 0.28 um or more away, and 12 at
# the outputs of three gates under a passing leaf. With the windows, route-9's
# signal router ended with 0 violations.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m2_margin [expr {round(0.1 * $dbu)}]
set windows {}
foreach net $leaves {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend windows [list [expr {[$box xMin] - $m2_margin}] [expr {[$box yMin] - $m2_margin}] \
      [expr {[$box xMax] + $m2_margin}] [expr {[$box yMax] + $m2_margin}]]
  }
}
set m2 [[[ord::get_db] getTech] findLayer M2]
set closed {}
foreach rect [msu_box_less_windows_sweep [$die xMin] [$die yMin] [$die xMax] [$die yMax] $windows] {
  lassign $rect x0 y0 x1 y1
  if {$x1 > $x0 && $y1 > $y0} { lappend closed [odb::dbObstruction_create $block $m2 $x0 $y0 $x1 $y1] }
}

set aside {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  lappend aside $net $guides
}
utl::info FLW 960 "Clock leaves: [llength $leaves] nets routed alone, [expr {[llength $held] / 4}] trunk nets held,\
  [llength $windows] M2 pin windows, [llength $closed] M2 obstructions, [expr {[llength $aside] / 2}] signal nets set aside"

# LEAVES ON M2 TO M5
# The global router may give a leaf a guide on M6 or M7, since the clock
# layers reach M7 for the trunk (grade-1's build: clknet_leaf_61 of the
# register tree, which the detailed router then followed onto M6). Such a
# guide is moved to the layer of the same direction two below (M4 or M5).
# The router keeps its full layer range: limited to M2 to M5 it did not
# converge (220 violations after 50 iterations in route-10).
set tech [[ord::get_db] getTech]
set lowered 0
foreach net $leaves {
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  if {![regexp {M[67]} [lmap guide $guides {lrange $guide 0 1}]]} continue
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer box congested jumper connected
    set layer [string map {M6 M4 M7 M5} $layer]
    set via_layer [string map {M6 M4 M7 M5} $via_layer]
    set new [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box $congested]
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $connected
  }
  incr lowered
}
utl::info FLW 967 "Clock leaves: guides above M5 moved down on $lowered leaf nets"

set leaf_drc $::env(REPORTS_DIR)/5_2_leaf_drc.rpt
detailed_route -output_drc $leaf_drc -droute_end_iter 64 -verbose 1
foreach obstruction $closed { odb::dbObstruction_destroy $obstruction }
msu_unfence_nets $held
foreach {net guides} $aside {
  foreach guide $guides {
    lassign $guide layer via_layer box congested jumper connected
    set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $connected
  }
}

set violations 0
if {[file exists $leaf_drc]} {
  set stream [open $leaf_drc]
  set violations [llength [regexp -all -inline {violation type} [read $stream]]]
  close $stream
}
if {$violations} {
  utl::error FLW 961 "Clock leaves: $violations violations ($leaf_drc)"
}
set changed 0
dict for {name figures} $before {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [list [$wire length] [$wire count]] ne $figures} {
    utl::warn FLW 962 "Clock leaves: held trunk net $name lost or changed its wire"
    incr changed
  }
}
set opens 0
set high 0
foreach net $leaves {
  if {[llength [msu_open_pins $net]]} {
    utl::warn FLW 963 "Clock leaves: [$net getName] does not join all its pins"
    incr opens
  }
  foreach shape [msu_wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      set layer [[[lindex $shape 1] getTopLayer] getName]
    } else {
      set layer [[lindex $shape 0] getName]
    }
    if {$layer ni {M1 M2 M3 M4 M5}} {
      utl::warn FLW 964 "Clock leaves: [$net getName] has wire on $layer"
      incr high
      break
    }
  }
}
if {$changed || $opens || $high} {
  utl::error FLW 965 "Clock leaves: $changed trunk nets changed, $opens leaf nets open, $high leaf nets above M5"
}
utl::info FLW 966 "Clock leaves: [llength $leaves] nets routed and joined on M1 to M5, 0 violations"
msu_step_figures "Clock leaf step" $msu_step_start
orfs_write_db $::env(RESULTS_DIR)/5_2_clock.odb
