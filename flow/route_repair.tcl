# ROUTE REPAIR WITH EVERY WIRE REAL (route stage, fourth step)
# route.tcl routed the signals with the clock wiring held as obstructions.
# The router keeps a signal at the plain spacing from an obstruction, but not
# at the end-of-line and corner spacing that it keeps from a wire: on route-9's
# first routed database, with 0 violations reported by the router, signoff's
# routing check found 132 such findings between signals and clock nets, most
# of them end-of-line keep-outs on M4 and M5 (and 16 spacing findings of the
# DRC deck on M4 and M5). Here the router runs once more on the routed
# database, where every net has its wire: it checks the whole design with
# every rule and reroutes the nets at each finding.
#
# The trunk nets have no guides in this session, so that the router sees
# their wire but does not route them anew: with their guides, the repair in
# route-9 gave clknet_4_8__leaf_core_clk a 6.76 um run on M4. Without them it
# may still mend a trunk net in place where a finding lies (route-9: one
# trunk net, clknet_leaf_32_core_clk, changed, and the clock layers held).
# Each clock net that changed is named here. The step stops when a changed
# trunk net has a piece off M6 and M7 longer than an access jog, or a rerouted
# leaf net has wire above M5, by the rule that checks/check_layout.py applies
# at the end of the build, hours later.
set msu_step_start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_signal.odb 5_1_grt.sdc
source $::env(MSU_FLOW_DIR)/net_wires.tcl
source $::env(MSU_FLOW_DIR)/clock_hold.tcl
set block [ord::get_db_block]

set trunk {}
set leaves {}
set before {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 920 "Route repair: clock net [$net getName] has no wire"
  }
  dict set before [$net getName] [list [$wire length] [$wire count]]
  if {[msu_is_leaf $net]} { lappend leaves $net } else { lappend trunk $net }
}
set aside {}
foreach net $trunk {
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  lappend aside $net $guides
}
utl::info FLW 921 "Route repair: [llength $trunk] trunk nets kept without guides, [llength $leaves] leaf nets and the signals free"

# The router can stop with DRT-1231 on a pin that pin access served at the
# start of the session (route-11: a flop's D pin, in the third pass, twice).
# The nets of the pins that it names lose their wire, and the router starts
# again, at most three times.
set drc $::env(REPORTS_DIR)/5_route_drc.rpt
set log_path $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set retried {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $drc -output_maze $::env(RESULTS_DIR)/maze.log \
                 -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5} message]} break
  set stream [open $log_path]
  set text [read $stream]
  close $stream
  set fresh 0
  foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {$pin in $retried} continue
    lappend retried $pin
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    utl::warn FLW 919 "Route repair: [[$iterm getNet] getName] of $pin routed again after DRT-1231"
    incr fresh
  }
  if {!$fresh || $attempt >= 3} {
    utl::error FLW 918 "Route repair: the router stopped ($message), [llength $retried] pins retried"
  }
}
foreach {net guides} $aside {
  foreach guide $guides {
    lassign $guide layer via_layer box congested jumper connected
    set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $connected
  }
}

set changed {}
set opens 0
set rerouted {}
foreach net [concat $trunk $leaves] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL" || [list [$wire length] [$wire count]] ne [dict get $before $name]} {
    if {[lsearch -exact $trunk $net] >= 0} {
      lappend changed $name
    } else {
      lappend rerouted $name
    }
  }
  if {[llength [msu_open_pins $net]]} {
    utl::warn FLW 923 "Route repair: clock net $name does not join all its pins"
    incr opens
  }
}
if {$opens} {
  utl::error FLW 924 "Route repair: $opens clock nets open"
}
if {[llength $changed]} {
  utl::warn FLW 922 "Route repair: [llength $changed] trunk nets changed: [lrange $changed 0 19]"
}
utl::info FLW 925 "Route repair: [llength $rerouted] leaf nets rerouted: [lrange $rerouted 0 19]"
msu_check_clock_layers $block $changed $rerouted

set violations 0
if {[file exists $drc]} {
  set stream [open $drc]
  set violations [llength [regexp -all -inline {violation type} [read $stream]]]
  close $stream
}
utl::info FLW 927 "Route repair: $violations violations after the repair"

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  utl::error FLW 928 "Route repair: the design has unrouted nets"
}
msu_step_figures "Repair step" $msu_step_start
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
