# OPEN NET AFTER A ROUTE
# The open-pin test (net_wires.tcl) must pass core_clk as routed and fail it
# once its wire is cut down to one M2 stub at its first clock buffer, which is
# what the detailed router left in release-1.0 (the port no longer reached
# the tree).
source $::env(MSU_FLOW_DIR)/net_wires.tcl
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set net [$block findNet core_clk]
set open [msu_open_pins $net]
if {[llength $open]} {
  puts "FAIL  routed core_clk reads open at [lrange $open 0 4]"
  exit 1
}
puts "ok    routed core_clk joins its [llength [concat [$net getITerms] [$net getBTerms]]] pins"
set iterm [lindex [$net getITerms] 0]
lassign [$iterm getAvgXY] - x y
odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M2] ROUTED
$encoder addPoint [expr {round($x)}] [expr {round($y)}]
$encoder addPoint [expr {round($x) + 2000}] [expr {round($y)}]
$encoder end
set open [msu_open_pins $net]
if {![llength $open]} {
  puts "FAIL  core_clk cut to one stub reads joined"
  exit 1
}
puts "ok    core_clk cut to one stub: open at [lrange $open 0 4]"
