source $::env(MSU_FLOW_DIR)/rules.tcl

# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro disconnected before the tree gets a buffer of its own beside its
# clock pin, fed from the net above the register leaf buffer that stands
# nearest the pin, so the macro is clocked at the depth of the register
# leaves. Only buffers are followed from the old net, so a macro never moves
# behind a clock gate or an inverter.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    set registers 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential]} { incr registers }
      if {![string match BUF* [$master getName]]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
      }
    }
    if {$registers} { lappend leaves $current }
  }
  return $leaves
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set macro_pins [dict create]
foreach entry $::msu_macro_clocks {
  lassign $entry iterm net_name
  dict lappend macro_pins [[$iterm getInst] getName] $entry
}

set index 0
dict for {macro entries} $macro_pins {
  lassign [lindex $entries 0] iterm net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { utl::error FLW 962 "Clock net $net_name of [$iterm getName] is gone after the tree" }
  lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $net] {
    set driver [net_driver $leaf]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [lrange [$driver getAvgXY] 1 2] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 963 "No register leaf buffer below $net_name for $macro" }
  set feed [[[$best getInst] findITerm A] getNet]

  # The buffer goes just outside the macro's halo, on the side of its pin.
  set box [[$iterm getInst] getBBox]
  set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
  set x [expr {$side < 0 ? [$box xMin] - round(2.0 * $dbu) : [$box xMax] + round(1.5 * $dbu)}]
  set buffer [odb::dbInst_create $block $clock_buffer "clkbuf_macro_$index"]
  set local [odb::dbNet_create $block "clknet_macro_$index"]
  $local setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $local
  foreach entry $entries { [lindex $entry 0] connect $local }
  $buffer setLocation $x [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 964 [format "%s on its own buffer from %s, fed %.1f um away" $macro [$feed getName] \
    [expr {double($best_distance) / $dbu}]]
  incr index
}

# GATED BRANCHES AS LEAVES
# Every clock gate drives its registers itself (at most 16 since the gates
# were cloned before the tree), so that its output is a leaf net on M2 to M5
# and no short trunk net hangs below it. The tree builder's buffers and dummy
# loads below a gate are removed, the gate is sized for its load so that the
# clock slew at its registers stays under 60 ps at the typical corner (ICGx1
# gave 121 ps on 12 registers in run eco-2), and it moves up to the net above
# its leaf buffer, where it stands in for a leaf buffer of the same depth.
set db [ord::get_db]
# Gate size by register count. With one size step less, 11 of 548 gates
# reached 60 to 100 ps at the slow corner in a trial at the tree, so the
# groups are also split by spread and the gates are a step larger.
set gate_sizes {4 ICGx2_ASAP7_75t_R 8 ICGx4_ASAP7_75t_R 16 ICGx5_ASAP7_75t_R}
set flattened 0
set lifted 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  set buffers {}
  set nets {}
  set inverted 0
  set pending [list $output]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set below [$iterm getInst]
      set name [[$below getMaster] getName]
      if {![string match BUF* $name] && ![string match INV* $name]} {
        lappend sinks $iterm
        continue
      }
      lappend buffers $below
      set next [[$below findITerm Y] getNet]
      if {$next eq "NULL"} continue
      if {[string match INV* $name]} { set inverted 1 }
      lappend nets $next
      lappend pending $next
    }
  }
  if {$inverted || [llength $sinks] > 16} continue

  foreach sink $sinks {
    $sink disconnect
    $sink connect $output
  }
  foreach buffer $buffers { odb::dbInst_destroy $buffer }
  foreach net $nets { odb::dbNet_destroy $net }
  if {[llength $buffers]} { incr flattened }
  foreach {limit master} $gate_sizes {
    if {[llength $sinks] <= $limit} {
      $gate swapMaster [$db findMaster $master]
      break
    }
  }

  set clock_pin [$gate findITerm CLK]
  set leaf [$clock_pin getNet]
  set driver [net_driver $leaf]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set leaf_buffer [$driver getInst]
  $clock_pin disconnect
  $clock_pin connect [[$leaf_buffer findITerm A] getNet]
  if {[llength [$leaf getITerms]] == 1} {
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $leaf
  }
  incr lifted
}
utl::info FLW 965 "Clock gates: $flattened gated branches flattened, $lifted gates moved above their leaf buffer"

# LEAF NETS WITHOUT DOUBLE SPACING
# The tree builder gives the root net of each subtree a double-spacing rule,
# and each clock gate output is such a root. Once a gate drives its registers
# directly, that net is a leaf, routed on M2 to M5 among the signals, where
# the rule slowed the detailed router (route-3: 757 such nets, 5 h 44 min).
# Every net that reaches a register, clock gate or macro clock pin takes the
# default rule here. The trunk step clears it on the rest of the trunk.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      $net setNonDefaultRule NULL
      incr cleared
      break
    }
  }
}
utl::info FLW 970 "Clock leaves: double-spacing rule cleared on $cleared nets"

set_propagated_clock [all_clocks]
source $::env(MSU_FLOW_DIR)/clock_balance.tcl

# SCAN ORDER BY CLOCK LEAF
# Neighbouring flops on different leaf nets see the skew between their leaf
# buffers on the scan link, and hold repair put a delay cell on nearly every
# link. Each chain is restitched so that the flops of one leaf net follow one
# another, each leaf net taken where the placement order first reaches it.
# A synchronizer pair stays together. The chains are traced in the database
# from scan_in, and the chain report is written again once all are done.

# Next scan flop or scan_out port after a net, through buffers and inverters.
proc scan_next {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set cell [$iterm getInst]
    if {[string match SDF* [[$cell getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $cell]
    }
  }
  if {$depth >= 6} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set cell [$iterm getInst]
    if {[single_input $cell] eq "" || [string match SDF* [[$cell getMaster] getName]]} continue
    set out [net_driven_by $cell]
    if {$out eq ""} continue
    set found [scan_next $out [expr {$depth + 1}]]
    if {$found ne ""} { return $found }
  }
  return ""
}

proc net_driven_by {cell} {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

# A link between two leaf nets gets a delay cell of its own: the only hold
# miss of route-2 was such a link, which lost 14.8 ps from global route to
# the extracted layout.
set link_delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set links_before 0
set links_after 0
set orphans 0
set chain_lines {}
for {set index 0} {$index < 9} {incr index} {
  set flops {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {1} {
    set found [scan_next $net 0]
    if {$found eq ""} { utl::error FLW 968 "Scan chain $index breaks after [llength $flops] flops" }
    lassign $found kind object
    if {$kind eq "port"} break
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  if {[$object getName] ne "scan_out\[$index\]"} { utl::error FLW 969 "Scan chain $index ends at [$object getName]" }

  set units {}
  for {set position 0} {$position < [llength $flops]} {incr position} {
    set flop [lindex $flops $position]
    set unit [list $flop]
    if {[regexp {_sync\.meta} [$flop getName]]} { lappend unit [lindex $flops [incr position]] }
    lappend units $unit
  }
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }
  set order {}
  set taken [dict create]
  foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    if {[dict exists $taken $leaf]} continue
    dict set taken $leaf 1
    foreach member [dict get $groups $leaf] { lappend order {*}$member }
  }

  # The chain ends at the input, on the last flop's QN net, of the path of
  # buffers and inverters that leads to scan_out.
  set end_sink ""
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {$cell eq [lindex $flops end]} break
    set end_sink [single_input $cell]
    if {$end_sink eq ""} break
    set net [$end_sink getNet]
  }
  if {$end_sink eq "" || [net_driver [$end_sink getNet]] eq "" || [[net_driver [$end_sink getNet]] getInst] ne [lindex $flops end]} {
    utl::error FLW 966 "End of scan chain $index not found"
  }

  set source [[[lindex $flops 0] findITerm SI] getNet]
  set old_links [lmap flop [lrange $flops 1 end] {[$flop findITerm SI] getNet}]
  foreach flop $flops { [$flop findITerm SI] disconnect }
  set end_cell [$end_sink getInst]
  set end_kept [$end_cell isDoNotTouch]
  $end_cell setDoNotTouch 0
  $end_sink disconnect
  set previous ""
  foreach flop $order {
    if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
      set delay [odb::dbInst_create $block $link_delay "scan_link_delay_[incr links_after]"]
      [$delay findITerm A] connect $source
      set source [odb::dbNet_create $block "scan_link_delayed_$links_after"]
      [$delay findITerm Y] connect $source
      $delay setLocation {*}[$flop getLocation]
      $delay setPlacementStatus PLACED
    }
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
    set previous $flop
  }
  $end_sink connect $source
  $end_cell setDoNotTouch $end_kept
  for {set position 1} {$position < [llength $flops]} {incr position} {
    if {[[[lindex $flops $position] findITerm CLK] getNet] ne [[[lindex $flops [expr {$position - 1}]] findITerm CLK] getNet]} {
      incr links_before
    }
  }

  # Buffers that placement put on the old links now drive nothing.
  foreach net $old_links {
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set cell [[lindex [$net getITerms] 0] getInst]
      set input [single_input $cell]
      if {$input eq "" || [$cell isDoNotTouch]} break
      set upstream [$input getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      incr orphans
      set net $upstream
    }
  }

  set inverter [expr {[$block findInst "scan_out_inverter_$index"] ne "NULL"}]
  lappend chain_lines "chain $index length [llength $order] inverter $inverter"
  foreach flop $order { lappend chain_lines "  [$flop getName]" }
}
set channel [open $::env(OBJECTS_DIR)/scan_chains.txt w]
puts $channel [join $chain_lines \n]
close $channel
utl::info FLW 967 "Scan links between leaf nets: $links_before before, $links_after after restitching (each with a delay cell), $orphans link buffers removed"

detailed_placement

# PORT BUDGETS FROM THE BUILT TREE
# The SDC counts port delays from the registers' mean clock arrival, which
# exists only once the tree is built, so it is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(MSU_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(MSU_FLOW_DIR)/report.tcl
msu_report 4_cts_before_repair

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at the slow corner and hold
# at both, with the hold margin of the configuration. The scan links and the
# port inputs need some 8,000 hold fixes; the platform bars the delay cells
# (HB*xp67) with every other *xp* cell, and with buffers alone the repair
# stalled at thousands of insertions, so the delay cells are freed here.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
msu_report 4_cts
