# CLOCK NET ABOVE A CLOCK GATE GIVEN A LONG M4 WIRE
# The first clock net, by name, that feeds the clock pin of a clock gate and
# is driven by a buffer belongs to the trunk. Its wire is replaced by one
# 10 um M4 segment.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M4]
set feeds {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set gate 0
  set buffer 0
  foreach iterm [$net getITerms] {
    set name [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal]} {
      if {[string match BUF* $name]} { set buffer 1 }
    } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
      set gate 1
    }
  }
  if {$gate && $buffer} { lappend feeds [$net getName] }
}
if {![llength $feeds]} { error "no buffered clock net feeds a clock gate" }
set name [lindex [lsort $feeds] 0]
set net [$block findNet $name]
lassign [lrange [[lindex [$net getITerms] 0] getAvgXY] 1 2] x y
set wire [$net getWire]
if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] }
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint [expr {round($x)}] [expr {round($y)}]
$encoder addPoint [expr {round($x) + 10000}] [expr {round($y)}]
$encoder end
puts "spoiled: $name M4"
write_db $::env(BAD_ODB)
