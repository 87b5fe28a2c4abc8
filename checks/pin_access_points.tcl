# PIN ACCESS POINTS OF A ROUTE-STAGE DATABASE
# A report step for checks/held_pin_access.py: runs the detailed router's pin
# access on a database (such as 5_2_clock.odb, where the clock nets are
# routed and the signals are not) and writes a copy that holds the access
# points. With PA_HOLD=1 the routed nets are held as obstructions while pin
# access runs (clock_hold.tcl), as in the signal route; with PA_HOLD=0 their
# wires are set aside and nothing is held. In run route-9 both gave the same
# preferred access point on every signal pin: pin access does not look at
# routed wiring or routing obstructions.
#
# Usage: PA_ODB=IN.odb PA_OUT=OUT.odb PA_HOLD=0|1 PA_THREADS=N \
#          openroad -no_init -no_splash -exit checks/pin_access_points.tcl
foreach name {PA_ODB PA_OUT PA_HOLD PA_THREADS} {
  if {![info exists ::env($name)]} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
if {![file isfile $::env(PA_ODB)]} {
  puts "FAIL  missing input $::env(PA_ODB)"
  exit 1
}
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/net_wires.tcl
source $flow_dir/clock_hold.tcl
read_db $::env(PA_ODB)
set block [ord::get_db_block]
set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { lappend routed $net }
}
set held [msu_fence_nets $block $routed]
if {!$::env(PA_HOLD)} {
  set bare {}
  foreach {net wire guides fences} $held {
    foreach fence $fences { odb::dbObstruction_destroy $fence }
    lappend bare $net $wire $guides {}
  }
  set held $bare
}
puts "pin access with [llength $routed] routed nets [expr {$::env(PA_HOLD) ? {held as obstructions} : {set aside}}]"
set_thread_count $::env(PA_THREADS)
set_routing_layers -signal M2-M7
pin_access -verbose 1
msu_unfence_nets $held
write_db $::env(PA_OUT)
puts "ok    access points written to $::env(PA_OUT)"
