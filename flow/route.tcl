# SIGNAL ROUTE WITH THE CLOCK NETS HELD (route stage, third step)
# trunk_route.tcl and leaf_route.tcl routed the clock nets. Here every signal
# net is detail-routed with the clock nets held as they were routed: their
# wires stand as obstructions and they have no guides, so that no signal
# takes a stack's tracks and the router reroutes no clock net. The held nets
# then get their wires back, and each must come back unchanged and joined.
# route_repair.tcl then checks and repairs the whole route with every wire
# real, since the router keeps only the plain spacing to an obstruction.
set msu_step_start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_clock.odb 5_1_grt.sdc
source $::env(MSU_FLOW_DIR)/net_wires.tcl
source $::env(MSU_FLOW_DIR)/clock_hold.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set before {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { dict set before [$net getName] [list [$wire length] [$wire count]] }
}

# The clock nets are held as obstructions (clock_hold.tcl).
set held [msu_fence_nets $block [lmap name [dict keys $before] {$block findNet $name}]]
utl::info FLW 950 "Route: [expr {[llength $held] / 4}] clock nets held"

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_signal_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 -drc_report_iter_step 5
msu_unfence_nets $held

set changed 0
set opens 0
dict for {name figures} $before {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL" || [list [$wire length] [$wire count]] ne $figures} {
    utl::warn FLW 951 "Route: held clock net $name lost or changed its wire"
    incr changed
  }
  if {[llength [msu_open_pins $net]]} {
    utl::warn FLW 952 "Route: clock net $name does not join all its pins"
    incr opens
  }
}
if {$changed || $opens} {
  utl::error FLW 953 "Route: $changed held clock nets changed, $opens open"
}
utl::info FLW 954 "Route: [dict size $before] clock nets released unchanged and joined"

set violations 0
set drc $::env(REPORTS_DIR)/5_2_signal_drc.rpt
if {[file exists $drc]} {
  set stream [open $drc]
  set violations [llength [regexp -all -inline {violation type} [read $stream]]]
  close $stream
}
utl::info FLW 955 "Route: $violations violations after the detailed route"

if {![design_is_routed]} {
  utl::error FLW 956 "Route: the design has unrouted nets"
}
msu_step_figures "Signal step" $msu_step_start
orfs_write_db $::env(RESULTS_DIR)/5_2_signal.odb
