# PADDED CELL PUSHED AGAINST ITS NEIGHBOUR
# The first cell with six or more signal pins that has a neighbour to its
# right in the same row is moved to abut it.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  dict lappend rows [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] $inst]
}
set moved 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set index 0} {$index < [llength $cells] - 1} {incr index} {
    set inst [lindex $cells $index 1]
    set signals 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals < 6} continue
    set next [lindex $cells [expr {$index + 1}] 1]
    set gap [expr {[[$next getBBox] xMin] - [[$inst getBBox] xMax]}]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[[$inst getBBox] xMin] + $gap}] [[$inst getBBox] yMin]
    puts "moved [$inst getName] by $gap"
    set moved 1
    break
  }
  if {$moved} break
}
write_db $::env(BAD_ODB)
