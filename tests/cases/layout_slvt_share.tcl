# LOGIC SWAPPED TO SLVT
# Every cell with an SLVT twin of the same footprint becomes SLVT, which puts
# the share far above a quarter.
read_db $::env(GOOD_ODB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_(L|R)$} $name {_SL} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "swapped $swapped"
write_db $::env(BAD_ODB)
