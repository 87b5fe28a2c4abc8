# TRUNK CLOCK NET GIVEN A LONG M4 WIRE
# The net of the root buffer output drives buffers only; its wire is replaced
# by one 10 um M4 segment.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M4]
set net [$block findNet clknet_0_core_clk]
if {$net eq "NULL"} { error "no clknet_0_core_clk" }
lassign [lrange [[lindex [$net getITerms] 0] getAvgXY] 1 2] x y
set wire [$net getWire]
if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] }
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint [expr {round($x)}] [expr {round($y)}]
$encoder addPoint [expr {round($x) + 10000}] [expr {round($y)}]
$encoder end
puts "spoiled: clknet_0_core_clk M4"
write_db $::env(BAD_ODB)
