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

set_propagated_clock [all_clocks]
source $::env(MSU_FLOW_DIR)/clock_balance.tcl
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
