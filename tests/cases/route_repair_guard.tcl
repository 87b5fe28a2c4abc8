# CLOCK LAYER STOP OF THE ROUTE REPAIR
# Each case reads its own copy of the routed database, so that one spoil
# cannot hide behind another.
source $::env(MSU_FLOW_DIR)/net_wires.tcl
source $::env(MSU_FLOW_DIR)/clock_hold.tcl
if {![file exists $::env(GOOD_ODB)]} {
  puts "FAIL  no routed database $::env(GOOD_ODB)"
  exit 1
}

proc routed_copy {} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env(GOOD_ODB)
  return [[$db getChip] getBlock]
}

proc clock_nets {block kind} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    if {[msu_is_leaf $net] == ($kind eq "leaf")} { lappend names [$net getName] }
  }
  return $names
}

# Straight path from the first pin
proc add_piece {block name layer_name length} {
  set net [$block findNet $name]
  set layer [[[$block getDataBase] getTech] findLayer $layer_name]
  lassign [[lindex [$net getITerms] 0] getAvgXY] - x y
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  set run [expr {round($length * [$block getDbUnitsPerMicron])}]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x $y
  if {[$layer getDirection] eq "HORIZONTAL"} {
    $encoder addPoint [expr {$x + $run}] $y
  } else {
    $encoder addPoint $x [expr {$y + $run}]
  }
  $encoder end
}

# Empty when the stop lets the database through, else the error it raised.
proc stop_text {block} {
  utl::redirectStringBegin
  set stopped [catch {
    msu_check_clock_layers $block [clock_nets $block trunk] [clock_nets $block leaf]
  } message]
  set text [string trim [utl::redirectStringEnd]]
  if {$stopped && $text eq ""} { set text $message }
  return $text
}

set failures 0

# ROUTED DATABASE
set block [routed_copy]
set trunk [clock_nets $block trunk]
set leaves [clock_nets $block leaf]
set text [stop_text $block]
if {[llength $trunk] == 0 || [llength $leaves] == 0} {
  puts "FAIL  routed database: [llength $trunk] trunk and [llength $leaves] leaf clock nets"
  incr failures
} elseif {$text ne ""} {
  puts "FAIL  routed database stopped: $text"
  incr failures
} else {
  puts "ok    routed database passes: [llength $trunk] trunk and [llength $leaves] leaf clock nets"
}

# TRUNK JOG WITHIN THE RULE
# A 0.9 um path on M4 draws a 0.924 um shape with its end extensions.
set block [routed_copy]
set name [lsearch -inline -glob [clock_nets $block trunk] clknet_*]
add_piece $block $name M4 0.9
set text [stop_text $block]
if {$text ne ""} {
  puts "FAIL  $name with a 0.9 um jog on M4 stopped: $text"
  incr failures
} else {
  puts "ok    $name with a 0.9 um jog on M4 passes"
}

# TRUNK PIECE ON M4
set block [routed_copy]
set name [lsearch -inline -glob [clock_nets $block trunk] clknet_*]
add_piece $block $name M4 1.2
set text [stop_text $block]
if {[string first FLW-0929 $text] < 0 || [string first "$name M4 1.22 um" $text] < 0} {
  puts "FAIL  $name with a 1.2 um piece on M4 not stopped as such: $text"
  incr failures
} else {
  puts "ok    $name with a 1.2 um piece on M4 stops: $text"
}

# LEAF WIRE ON M6
set block [routed_copy]
set name [lindex [clock_nets $block leaf] 0]
add_piece $block $name M6 1.0
set text [stop_text $block]
if {[string first FLW-0929 $text] < 0 || [string first "$name M6" $text] < 0} {
  puts "FAIL  $name with a 1.0 um wire on M6 not stopped as such: $text"
  incr failures
} else {
  puts "ok    $name with a 1.0 um wire on M6 stops: $text"
}

exit [expr {$failures > 0}]
