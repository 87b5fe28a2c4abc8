# CLOCK TRUNK ON M6 AND M7
# The global route is run again with the nets above the clock leaves held to
# M6 and M7, and the detailed router works from its guides. Where the trunk
# crosses the update queue's clock gates, the tree's double-spacing rule
# leaves too few M6 and M7 tracks: the router drops that rule on the few nets
# concerned and ends without overflow. The passes are bounded and congestion
# is allowed, so that the router writes its report, and any overflow then
# stops the stage.
set congestion $::env(REPORTS_DIR)/congestion_clock_trunk.rpt
file delete $congestion
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.15
global_route -allow_congestion -congestion_iterations 3 -verbose -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion] > 0} {
  utl::error FLW 984 "Overflow after the clock trunk was moved to M6 and M7, see $congestion"
}

# CLOCK LEAVES ON M2 TO M5
# A leaf net reaches the clock pin of a register, clock gate or macro, and the
# router gives it the signal layers. Its guides on M6 and M7 move two layers
# down, to M4 and M5, which keeps the order of their layer changes.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set lower [dict create M6 [$tech findLayer M4] M7 [$tech findLayer M5]]
set moved 0
set leaves 0
set trunk_low 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] in {M2 M3 M4 M5}} { incr trunk_low }
    }
    continue
  }
  incr leaves
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set via [$guide getViaLayer]
    set layer_name [$layer getName]
    set via_name [expr {$via eq "NULL" ? "" : [$via getName]}]
    if {![dict exists $lower $layer_name] && ![dict exists $lower $via_name]} continue
    if {[dict exists $lower $layer_name]} { set layer [dict get $lower $layer_name] }
    if {[dict exists $lower $via_name]} { set via [dict get $lower $via_name] }
    set box [$guide getBox]
    set congested [$guide isCongested]
    set on_term [$guide isConnectedToTerm]
    odb::dbGuide_destroy $guide
    set copy [odb::dbGuide_create $net $layer $via $box $congested]
    $copy setIsConnectedToTerm $on_term
    incr moved
  }
}
utl::info FLW 985 "Clock leaves: $leaves nets, $moved guides moved from M6 and M7 to M4 and M5"
utl::info FLW 986 "Clock trunk: $trunk_low guides on M2 to M5 (via stacks to the buffer pins)"
