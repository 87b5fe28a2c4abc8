# CLOCK TRUNK MENDED (route stage, second step)
# trunk_route.tcl routed the clock trunk alone, with M2 to M5 open only in
# windows around the trunk's pins. Where the windows of two pins of one net
# join, the router may run between the two pins below M6 instead of rising
# to M6 and M7 at each: route-10 (the 900 MHz build) kept three such pieces
# of 1.06 to 1.33 um (M2 and M3), over the 1.0 um jog that the clock-layer
# check allows, on nets whose buffers stand in neighbouring rows.
#
# This session reroutes only the trunk nets with such a piece. Their old wire
# is set aside, every other trunk net is held as obstructions (clock_hold.tcl)
# and the signal and leaf nets keep their guides aside. M2 to M5 are closed
# outside windows around the mended nets' own pins, as in the trunk step,
# but each window stops short of the windows of the same net's other pins, so
# that no run below M6 can join two pins. A mended net whose new route has a
# violation, an open pin or a piece over the jog again gets its old wire
# back, with a warning: the clock-layer item of checks/check_layout.py then
# judges the layout. The router reads obstructions at its first command of a
# session, which is why the mend is a session of its own. With no such piece
# the step writes the database unchanged.
set msu_step_start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_trunk.odb 5_1_grt.sdc
source $::env(MSU_FLOW_DIR)/net_wires.tcl
source $::env(MSU_FLOW_DIR)/clock_hold.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# After the trunk step only trunk nets have wire.
set trunk {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { lappend trunk [$net getName] }
}
set jogs [msu_trunk_jogs $block $trunk]
set mend {}
foreach jog $jogs {
  lassign $jog name layer length
  utl::info FLW 946 [format "Trunk mend: %s has %.2f um on %s" $name $length $layer]
  if {$name ni $mend} { lappend mend $name }
}
if {![llength $mend]} {
  utl::info FLW 947 "Trunk mend: [llength $trunk] trunk nets, no piece below M6 over 1.0 um"
  msu_step_figures "Trunk mend step" $msu_step_start
  orfs_write_db $::env(RESULTS_DIR)/5_2_mend.odb
  exit
}

# SEPARATED PIN WINDOWS
# A window reaches $margin beyond the pin's shapes and at most $reach from its
# centre (the trunk step's 0.25 um and 0.45 um; 0.1 um beyond the pin on M2).
# Where two windows of one net would meet, each stops $gap / 2 short of the
# middle between the two pins, on the axis along which the pins lie further
# apart. Pins closer than $gap keep their windows.
proc msu_separated_windows {pins margin reach gap} {
  set windows {}
  foreach box $pins {
    lassign $box x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    lappend windows [list [expr {max($x0 - $margin, $cx - $reach)}] [expr {max($y0 - $margin, $cy - $reach)}] \
      [expr {min($x1 + $margin, $cx + $reach)}] [expr {min($y1 + $margin, $cy + $reach)}]]
  }
  set count [llength $pins]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $windows $i] ax0 ay0 ax1 ay1
      lassign [lindex $windows $j] bx0 by0 bx1 by1
      if {$ax0 > $bx1 + $gap || $bx0 > $ax1 + $gap || $ay0 > $by1 + $gap || $by0 > $ay1 + $gap} continue
      lassign [lindex $pins $i] px0 py0 px1 py1
      lassign [lindex $pins $j] qx0 qy0 qx1 qy1
      set dx [expr {max($qx0 - $px1, $px0 - $qx1)}]
      set dy [expr {max($qy0 - $py1, $py0 - $qy1)}]
      if {max($dx, $dy) < $gap} continue
      if {$dx >= $dy} {
        if {$px1 <= $qx0} {
          set middle [expr {($px1 + $qx0) / 2}]
          lset windows $i 2 [expr {min($ax1, $middle - $gap / 2)}]
          lset windows $j 0 [expr {max($bx0, $middle + $gap / 2)}]
        } else {
          set middle [expr {($qx1 + $px0) / 2}]
          lset windows $j 2 [expr {min($bx1, $middle - $gap / 2)}]
          lset windows $i 0 [expr {max($ax0, $middle + $gap / 2)}]
        }
      } else {
        if {$py1 <= $qy0} {
          set middle [expr {($py1 + $qy0) / 2}]
          lset windows $i 3 [expr {min($ay1, $middle - $gap / 2)}]
          lset windows $j 1 [expr {max($by0, $middle + $gap / 2)}]
        } else {
          set middle [expr {($qy1 + $py0) / 2}]
          lset windows $j 3 [expr {min($by1, $middle - $gap / 2)}]
          lset windows $i 1 [expr {max($ay0, $middle + $gap / 2)}]
        }
      }
    }
  }
  return $windows
}

set margin [expr {round(0.25 * $dbu)}]
set reach [expr {round(0.45 * $dbu)}]
set m2_margin [expr {round(0.1 * $dbu)}]
set gap [expr {round(0.1 * $dbu)}]
set windows {}
set m2_windows {}
foreach name $mend {
  set pins {}
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend windows {*}[msu_separated_windows $pins $margin $reach $gap]
  lappend m2_windows {*}[msu_separated_windows $pins $m2_margin [expr {1 << 30}] $gap]
}

# OLD WIRES ASIDE, THE REST HELD
set old {}
foreach name $mend {
  set net [$block findNet $name]
  set wire [$net getWire]
  $wire detach
  lappend old $net $wire
}
set held [msu_fence_nets $block [lmap name $trunk {
  if {$name in $mend} continue
  $block findNet $name
}]]
set aside {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $trunk} continue
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  lappend aside $net $guides
}
set closed {}
foreach layer_name {M2 M3 M4 M5} {
  set layer [$tech findLayer $layer_name]
  set layer_windows [expr {$layer_name eq "M2" ? $m2_windows : $windows}]
  foreach rect [msu_box_less_windows_sweep [$die xMin] [$die yMin] [$die xMax] [$die yMax] $layer_windows] {
    lassign $rect x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} { lappend closed [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1] }
  }
}
utl::info FLW 948 "Trunk mend: [llength $mend] nets rerouted ([join $mend {, }]), [expr {[llength $held] / 4}] trunk nets held,\
  [llength $windows] pin windows, [llength $closed] obstructions on M2 to M5"

set mend_drc $::env(REPORTS_DIR)/5_2_mend_drc.rpt
detailed_route -output_drc $mend_drc -droute_end_iter 64 -verbose 1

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

# KEEP THE NEW ROUTE OR THE OLD
set violations 0
if {[file exists $mend_drc]} {
  set stream [open $mend_drc]
  set violations [llength [regexp -all -inline {violation type} [read $stream]]]
  close $stream
}
set opens {}
foreach name $mend {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" || [llength [msu_open_pins $net]]} { lappend opens $name }
}
set still [msu_trunk_jogs $block $mend]
if {$violations || [llength $opens] || [llength $still]} {
  foreach {net wire} $old {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $wire attach $net
  }
  utl::warn FLW 949 "Trunk mend: old wires kept: $violations violations ($mend_drc),\
    [llength $opens] nets open ([join $opens {, }]), [llength $still] pieces over 1.0 um"
} else {
  foreach {net wire} $old { odb::dbWire_destroy $wire }
  utl::info FLW 939 "Trunk mend: [llength $mend] nets rerouted with 0 violations, no piece below M6 over 1.0 um"
}
msu_step_figures "Trunk mend step" $msu_step_start
orfs_write_db $::env(RESULTS_DIR)/5_2_mend.odb
