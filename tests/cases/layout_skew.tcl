# LATE LEAF
# Eight buffers go in series ahead of one register leaf net, which makes its
# registers clock far later than the rest.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set flops 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[[[$iterm getInst] getMaster] isSequential]} { incr flops }
  }
  if {$flops < 8 || $driver eq "" || ![string match *core_clk* [$net getName]]} continue
  lassign [lrange [$driver getAvgXY] 1 2] x y
  $driver disconnect
  set source [odb::dbNet_create $block late_leaf_0]
  $driver connect $source
  for {set stage 0} {$stage < 8} {incr stage} {
    set buffer [odb::dbInst_create $block $buffer_master late_leaf_buffer_$stage]
    [$buffer findITerm A] connect $source
    if {$stage == 7} {
      [$buffer findITerm Y] connect $net
    } else {
      set source [odb::dbNet_create $block late_leaf_[expr {$stage + 1}]]
      [$buffer findITerm Y] connect $source
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
  }
  puts "delayed [$net getName] with $flops registers"
  break
}
write_db $::env(BAD_ODB)
