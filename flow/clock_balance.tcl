# CLOCK LATENCY BALANCE
# The tree builder balances the branches behind the clock gates only
# coarsely: gated branches of 12 and of 600 registers end up to 80 ps apart.
# Each subtree whose latest sink arrives early at the slow corner gets a
# chain of buffers at the top of the subtree, so that it lands near the
# latest sink of the tree. A few passes correct the estimate of each stage.
set block [ord::get_db_block]
set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set drive_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set stage_ps 22.0
set tolerance_ps 15.0

proc clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {![string match BUF* $name] && ![string match ICG* $name]} continue
    if {[string match ICG* $name] && [[$iterm getMTerm] getName] ne "CLK"} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend children [$out getNet] }
    }
  }
  return $children
}

# Latest rising arrival below each net, at the slow corner.
proc latest_below {net arrivals latest_name} {
  upvar 1 $latest_name latest
  set worst ""
  foreach iterm [$net getITerms] {
    set key [string map {\\ {}} [$iterm getName]]
    if {[dict exists $arrivals $key]} {
      set value [dict get $arrivals $key]
      if {$worst eq "" || $value > $worst} { set worst $value }
    }
  }
  foreach child [clock_children $net] {
    set value [latest_below $child $arrivals latest]
    if {$value ne "" && ($worst eq "" || $value > $worst)} { set worst $value }
  }
  dict set latest [$net getId] $worst
  return $worst
}

proc sink_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  set pins [get_pins [all_registers -clock core_clk -clock_pins]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins [string map {\\ {}} [$iterm getName]]]
      }
    }
  }
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    dict set arrivals [get_full_name $pin] [sta::time_sta_ui [$path arrival]]
  }
  return $arrivals
}

proc chain_between {from to count x y} {
  upvar 1 delay_buffer delay_buffer drive_buffer drive_buffer block block
  set upstream $from
  for {set stage 0} {$stage < $count} {incr stage} {
    set master [expr {$stage == $count - 1 ? $drive_buffer : $delay_buffer}]
    set buffer [odb::dbInst_create $block $master "clkbuf_balance_$::msu_balance_count\_$stage"]
    [$buffer findITerm A] connect $upstream
    if {$stage == $count - 1} {
      [$buffer findITerm Y] connect $to
    } else {
      set upstream [odb::dbNet_create $block "[$to getName]_balance_$::msu_balance_count\_$stage"]
      $upstream setSigType CLOCK
      [$buffer findITerm Y] connect $upstream
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
  }
  return $count
}

# A clock gate keeps its registers on its own leaf net, so its chain goes
# ahead of its clock pin.
proc insert_chain {net count} {
  upvar 1 delay_buffer delay_buffer drive_buffer drive_buffer block block
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { return 0 }
  lassign [lrange [$driver getAvgXY] 1 2] x y
  set gate [$driver getInst]
  if {[string match ICG* [[$gate getMaster] getName]]} {
    set clock_pin [$gate findITerm CLK]
    set feed [$clock_pin getNet]
    $clock_pin disconnect
    set target [odb::dbNet_create $block "[$net getName]_gate_[incr ::msu_balance_count]"]
    $target setSigType CLOCK
    $clock_pin connect $target
    return [chain_between $feed $target $count $x $y]
  }
  $driver disconnect
  set upstream [odb::dbNet_create $block "[$net getName]_balance_[incr ::msu_balance_count]"]
  $upstream setSigType CLOCK
  $driver connect $upstream
  return [chain_between $upstream $net $count $x $y]
}

# Registers that the tree builder left on a net with buffers below it move
# behind a chain of their own, so every net above the leaves drives buffers
# and clock gates only.
proc split_sinks {net sinks count} {
  upvar 1 delay_buffer delay_buffer drive_buffer drive_buffer block block
  set leaf [odb::dbNet_create $block "[$net getName]_sinks_[incr ::msu_balance_count]"]
  $leaf setSigType CLOCK
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [lrange [$iterm getAvgXY] 1 2] sink_x sink_y
    set x [expr {$x + $sink_x / [llength $sinks]}]
    set y [expr {$y + $sink_y / [llength $sinks]}]
    $iterm disconnect
    $iterm connect $leaf
  }
  set buffer [odb::dbInst_create $block $drive_buffer "clkbuf_balance_$::msu_balance_count"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  if {$count > 1} { insert_chain $leaf [expr {$count - 1}] }
  return $count
}

proc gate_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# GATE GROUPS
# A net that feeds more than 16 clock gates drives one buffer for each group
# of up to 16 gates within 20 um, placed at the group's centre. In route-4 one
# BUFx12 fed 52 gates across the result stage; routed on M2 and M3 the net
# carried 122 fF, and its 146 ps slew at SS made those gates 90 ps late.
# location_groups comes from cts.tcl, which runs earlier in this session.
set gate_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set gate_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { lappend gate_pins $iterm }
  }
  if {[llength $gate_pins] <= 16} continue
  foreach group [location_groups $gate_pins 16 [expr {20 * [$block getDbUnitsPerMicron]}]] {
    set x 0
    set y 0
    foreach iterm $group {
      lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
      set x [expr {$x + $pin_x / [llength $group]}]
      set y [expr {$y + $pin_y / [llength $group]}]
    }
    set feed [odb::dbNet_create $block "[$net getName]_gates_$gate_buffers"]
    $feed setSigType CLOCK
    set buffer [odb::dbInst_create $block $drive_buffer "clkbuf_gates_$gate_buffers"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $feed
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $feed
    }
    incr gate_buffers
  }
}
utl::info FLW 972 "Clock gates: $gate_buffers buffers ahead of groups of at most 16 gates"

set ::msu_balance_count 0
set root [[$block findBTerm core_clk] getNet]
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  set arrivals [sink_arrivals]
  set latest [dict create]
  set target [latest_below $root $arrivals latest]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  utl::info FLW 991 [format "Clock balance pass %d: core_clk sinks %.1f to %.1f ps" $pass $earliest $target]
  if {$target - $earliest < 2 * $tolerance_ps} break

  set inserted 0
  set pending [list [list $root 0.0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net added
    set below [dict get $latest [$net getId]]
    if {$below eq ""} continue
    set deficit [expr {$target - $below - $added}]
    if {$net ne $root && $deficit > $stage_ps + $tolerance_ps} {
      set count [expr {int(($deficit - $tolerance_ps) / $stage_ps)}]
      incr inserted [insert_chain $net $count]
      set added [expr {$added + $count * $stage_ps}]
    }
    set children [clock_children $net]
    set sinks {}
    set sink_latest ""
    foreach iterm [$net getITerms] {
      set key [string map {\\ {}} [$iterm getName]]
      if {![dict exists $arrivals $key]} continue
      lappend sinks $iterm
      set value [dict get $arrivals $key]
      if {$sink_latest eq "" || $value > $sink_latest} { set sink_latest $value }
    }
    if {[llength $sinks]} {
      set count [expr {int(($target - $sink_latest - $added - $tolerance_ps) / $stage_ps)}]
      if {[llength $children] && $count < 1} { set count 1 }
      if {$count >= 1 && ![gate_driven $net]} { incr inserted [split_sinks $net $sinks $count] }
    }
    foreach child $children { lappend pending [list $child $added] }
  }
  utl::info FLW 992 "Clock balance pass $pass: $inserted buffers inserted"
  if {!$inserted} break
}
