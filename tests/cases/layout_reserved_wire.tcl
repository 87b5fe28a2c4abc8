# SIGNAL WIRE ALONG A RESERVED M6 TRACK
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer M6]
set tracks [[$block findTrackGrid $layer] getGridY]
set y [lindex $tracks 104]
set core [$block getCoreArea]
set net [odb::dbNet_create $block probe_on_reserved_track]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint [expr {[$core xMin] + 20000}] $y
$encoder addPoint [expr {[$core xMin] + 30000}] $y
$encoder end
write_db $::env(BAD_ODB)
