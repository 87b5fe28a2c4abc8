# LEAF CLOCK NET GIVEN AN M6 WIRE
# The first leaf net, one that reaches a register clock pin, is rewired with a
# single M6 segment on a free track.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer M6]
set tracks [[$block findTrackGrid $layer] getGridY]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} { set leaf 1 }
  }
  if {!$leaf} continue
  lassign [lrange [[lindex [$net getITerms] 0] getAvgXY] 1 2] x y
  set index [lsearch -bisect -integer $tracks [expr {round($y)}]]
  if {$index % 5 == 4} { incr index }
  set track [lindex $tracks $index]
  set wire [$net getWire]
  if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint [expr {round($x)}] $track
  $encoder addPoint [expr {round($x) + 5000}] $track
  $encoder end
  puts "rewired [$net getName]"
  puts "spoiled: [$net getName] M6"
  break
}
write_db $::env(BAD_ODB)
