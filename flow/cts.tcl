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
