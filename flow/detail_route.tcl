# ROUTE GUIDES FOR THE DETAILED ROUTE
# Sourced by trunk_route.tcl before the clock trunk is routed alone, or, with
# MSU_CLOCK_FIRST=0 (release 1.0's route), the hook of the flow's
# detailed-route step.

# CLOCK NETS
# Leaf and trunk as msu_is_leaf in clock_hold.tcl gives them.
source $::env(MSU_FLOW_DIR)/clock_hold.tcl
set block [ord::get_db_block]
set leaves {}
set trunk {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[msu_is_leaf $net]} { lappend leaves $net } else { lappend trunk $net }
}

proc route_clock_layers {layers args} {
  set_routing_layers -signal M2-M7 -clock $layers
  set_global_routing_layer_adjustment M2 0.55
  set_global_routing_layer_adjustment M3 0.45
  set_global_routing_layer_adjustment M4 0.2
  set_global_routing_layer_adjustment M5-M7 0.15
  global_route -congestion_iterations 3 -verbose {*}$args
}

# CLOCK TRUNK ON M6 AND M7
# First pass with every clock net on M6 and M7, of which only the trunk's
# guides are kept. Congestion is allowed here, because the signals and leaves
# take the guides of the second pass. With the 1,693 leaf nets held to M6 and
# M7 as well, this pass left four overflows between signals in the run from
# commit 225ec6e.
route_clock_layers M6-M7 -allow_congestion
set trunk_guides [dict create]
foreach net $trunk {
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isConnectedToTerm]]
  }
  dict set trunk_guides [$net getName] $guides
}

# CLOCK LEAVES ON M2 TO M5
# Second pass with every clock net on M2 to M5, so that the leaves take their
# share of those layers in the router's capacity. In route-2 the leaf guides
# were moved down from M6 and M7 after the fact, and the detailed router left
# them in 242 places for M6 and M7. The trunk then takes back its guides of
# the first pass. The router stops on overflow in this pass.
route_clock_layers M2-M5 -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_leaves.rpt

set restored 0
set trunk_low 0
foreach net $trunk {
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  foreach entry [dict get $trunk_guides [$net getName]] {
    lassign $entry layer via box congested on_term
    set guide [odb::dbGuide_create $net $layer $via $box $congested]
    $guide setIsConnectedToTerm $on_term
    if {[$layer getName] in {M2 M3 M4 M5}} { incr trunk_low }
    incr restored
  }
}

# The global router can leave a few leaf guides on M6 or M7 although this
# pass holds clock nets to M2 to M5: route-4 left 6 guides on two leaf nets,
# one of them near (110.6, 175) um at the north edge. They are listed, and
# the clock-layer check judges the routed layout.
set leaf_high 0
set high_nets {}
foreach net $leaves {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] in {M6 M7}} {
      incr leaf_high
      if {[$net getName] ni $high_nets} { lappend high_nets [$net getName] }
    }
  }
}
if {$leaf_high} {
  utl::warn FLW 987 "Clock leaves: $leaf_high guides on M6 or M7, on [llength $high_nets] nets: [lrange $high_nets 0 9]"
}
utl::info FLW 985 "Clock leaves: [llength $leaves] nets, $leaf_high guides on M6 or M7"
utl::info FLW 986 "Clock trunk: [llength $trunk] nets, $restored guides, $trunk_low on M2 to M5 (via stacks to the buffer pins)"
