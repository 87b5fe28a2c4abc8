source $::env(MSU_FLOW_DIR)/rules.tcl

# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, far above the trunk and
# leaf layers, which overbuilds the tree. Clock nets are estimated as M5.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS OFF THE TREE
# The tree builder puts macros on a tree of their own, balanced apart from
# the registers. Their clock pins are disconnected here and hung on the
# register tree once it is built (post_cts.tcl).
set ::msu_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::msu_macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 961 "Disconnected [llength $::msu_macro_clocks] macro clock pins for the tree"

# CLOCK GATE CLONES
# Each clock gate drives its registers itself, as a leaf net, and one gate
# carries at most 16 registers within 20 um of half perimeter, so that its
# clock slew stays under the sign-off's 60 ps. The registers of a larger or
# wider gate are split by bisection of their locations, and each group beyond
# the first gets a clone of the gate at its centre, on the same clock, enable
# and test enable. The tree builder then sees every gate as a sink.
proc location_groups {sinks limit span} {
  set points {}
  foreach iterm $sinks {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && ($width + $height <= $span || [llength $sinks] < 2)} {
    return [list $sinks]
  }
  set wide [expr {$width >= $height}]
  set sorted [lmap point [lsort -real -index [expr {$wide ? 0 : 1}] $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [location_groups [lrange $sorted $half end] $limit $span]]
}

set block [ord::get_db_block]
set clones 0
set cloned_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks $iterm }
  }
  set groups [location_groups $sinks 16 [expr {20 * [$block getDbUnitsPerMicron]}]]
  if {[llength $groups] < 2} continue
  incr cloned_gates
  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_[incr clones]"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_clone_$clones"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      lassign [lrange [$iterm getAvgXY] 1 2] sink_x sink_y
      set x [expr {$x + $sink_x / [llength $group]}]
      set y [expr {$y + $sink_y / [llength $group]}]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation [expr {round($x)}] [expr {round($y)}]
    $clone setPlacementStatus PLACED
  }
}
utl::info FLW 960 "Clock gates: $cloned_gates gates cloned, $clones clones"

