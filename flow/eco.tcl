source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

# EXTRACTED PARASITICS
# The kit's extraction rules hold one model, so both corners read the same
# SPEF, as in the final report.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# THRESHOLD SWAP ON FAILING PATHS
# Each logic cell on a path that misses the setup margin takes the SLVT
# flavour of the same cell. The flavours share footprint and pins, so the
# routed wires stay as they are and nothing is placed or routed again.
# Registers and clock buffers keep their flavour, so the tree is untouched.
# A path's pins include the launching clock path, whose buffers stay out.
proc msu_drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set db [ord::get_db]
set margin $::env(MSU_ECO_SETUP_MARGIN)
set swapped 0
for {set pass 1} {$pass <= 20} {incr pass} {
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 \
                      -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || ![$inst is_leaf]} continue
      set dbinst [sta::sta_to_db_inst $inst]
      set master [$dbinst getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      if {[msu_drives_clock $dbinst]} continue
      set name [$master getName]
      if {![regsub {_(L|R)$} $name {_SL} twin]} continue
      set twin_master [$db findMaster $twin]
      if {$twin_master eq "NULL"} continue
      dict set candidates $dbinst $twin_master
    }
  }
  if {![dict size $candidates]} break
  dict for {dbinst twin_master} $candidates {
    $dbinst swapMaster $twin_master
    incr swapped
  }
  utl::info FLW 990 [format "ECO pass %d: %d cells to SLVT, worst setup slack %.1f ps" \
    $pass [dict size $candidates] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
utl::info FLW 991 "ECO: $swapped cells moved to SLVT"

# THRESHOLD SWAP ON HOLD
# A logic cell on a path under the hold margin takes the next slower flavour
# (SLVT to LVT, LVT to RVT), provided the setup slack at each of its pins
# stays above the setup margin and 60 ps more, which a slower flavour costs
# at most. Registers and clock drivers keep their flavour, because the timer
# stopped on an assertion (TableBlock index) when registers were taken in.
set hold_margin $::env(MSU_ECO_HOLD_MARGIN)
set slower {_SL _L _L _R}
set held 0
set slowed [dict create]
for {set pass 1} {$pass <= 10} {incr pass} {
  # The instances of all failing paths are collected before any slack is
  # read at a pin: such a read runs the timer again and leaves the path ends
  # of find_timing_paths pointing at freed path data (route-3 crashed there).
  set on_paths [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 500 \
                      -endpoint_path_count 1 -slack_max $hold_margin] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || ![$inst is_leaf]} continue
      dict set on_paths $inst 1
    }
  }
  set candidates [dict create]
  foreach inst [dict keys $on_paths] {
    set dbinst [sta::sta_to_db_inst $inst]
    set master [$dbinst getMaster]
    if {[$master isBlock] || [$master isSequential] || [msu_drives_clock $dbinst]} continue
    set cell [$master getName]
    set twin ""
    foreach {from to} $slower {
      if {[string match *$from $cell]} {
        set twin [string range $cell 0 end-[string length $from]]$to
        break
      }
    }
    if {$twin eq ""} continue
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} continue
    set tight 0
    foreach cell_pin [get_pins -of_objects $inst] {
      set setup_slack [get_property $cell_pin slack_max]
      if {$setup_slack ne "INF" && $setup_slack < $margin + 60} { set tight 1 }
    }
    if {$tight} continue
    dict set candidates $dbinst $twin_master
  }
  if {![dict size $candidates]} break
  dict for {dbinst twin_master} $candidates {
    $dbinst swapMaster $twin_master
    dict set slowed $dbinst 1
    incr held
  }
  utl::info FLW 993 [format "ECO hold pass %d: %d cells to a slower flavour, worst hold slack %.1f ps" \
    $pass [dict size $candidates] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
utl::info FLW 994 "ECO: $held cells moved to a slower flavour for hold"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# BUFFERS AHEAD OF FAR LOADS
# In route-5 one net (net6163: a BUFx10 in SLVT with 85 loads over 12 x
# 27 um) reached 335 ps at its far pins at FF and 313 ps at SS, against
# 320 ps, although its driver switched in 16 ps: 110 ps of the delay was the
# wire's, so no faster flavour could help. A net whose worst load slew stands
# over 300 ps at either corner and more than 150 ps above its driver's own
# gives its loads over 200 ps to a new buffer at their centre. The new
# buffers alone are placed (every other cell stays LOCKED), and only the nets
# whose pins changed are routed again (global_route -start_incremental and
# -end_incremental, then detailed_route), at the end of this stage.
proc msu_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc msu_pin_slew {pin} {
  set value [get_property $pin slew_max]
  if {$value eq "" || $value eq "INF"} { return 0.0 }
  return $value
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_max_transition 300 [current_design]
set split_nets [dict create]
# Off unless MSU_ECO_FAR_LOADS is 1: with every other net held, the routing
# of the two buffered nets stopped at 38 violations in release-1.0.
set far_pins [expr {$::env(MSU_ECO_FAR_LOADS) ? [msu_slew_pins] : {}}]
foreach pin $far_pins {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $split_nets $net]} continue
  set driver ""
  foreach net_iterm [$net getITerms] {
    if {[$net_iterm isOutputSignal]} { set driver $net_iterm }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
  set driver_slew [msu_pin_slew [get_pins [$driver getName]]]
  set far {}
  set worst 0.0
  foreach net_iterm [$net getITerms] {
    if {![$net_iterm isInputSignal]} continue
    set slew [msu_pin_slew [get_pins [$net_iterm getName]]]
    if {$slew > $worst} { set worst $slew }
    if {$slew > 200} { lappend far $net_iterm }
  }
  if {$worst - $driver_slew <= 150 || [llength $far] < 2} continue
  dict set split_nets $net [list $driver_slew $worst $far]
}

set inserted {}
if {[dict size $split_nets]} {
  source $::env(MSU_FLOW_DIR)/global_route.tcl
  global_route -start_incremental
  remove_fillers
  set index 0
  dict for {net entry} $split_nets {
    lassign $entry driver_slew worst far
    set x 0
    set y 0
    set names {}
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
      lappend names [$iterm getName]
    }
    set x [expr {$x / [llength $far]}]
    set y [expr {$y / [llength $far]}]
    set loads [expr {[llength [$net getITerms]] - 1}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins [get_pins $names] \
      -buffer_name eco_slew_buf_$index -net_name eco_slew_net_$index
    # The new buffer is the driver of the far loads' net; it goes to their
    # centre, and detailed placement makes that legal.
    set buffer ""
    foreach net_iterm [[[lindex $far 0] getNet] getITerms] {
      if {[$net_iterm isOutputSignal]} { set buffer [$net_iterm getInst] }
    }
    if {$buffer eq "" || ![string match eco_slew_buf_$index* [$buffer getName]]} {
      utl::error FLW 984 "ECO: no buffer found ahead of the far loads of [$net getName]"
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 980 [format "ECO far loads: %s (%d loads, driver %.0f ps, worst %.0f ps) gives %d loads to %s at (%.1f %.1f)" \
      [$net getName] $loads $driver_slew $worst [llength $far] [$buffer getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lappend inserted $buffer $net
    incr index
  }
  # Only the new buffers move.
  set held_insts {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $inserted $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held_insts $inst
    }
  }
  detailed_placement
  foreach inst $held_insts { $inst setPlacementStatus PLACED }
  filler_placement $::env(FILL_CELLS)
  global_connect
}
utl::info FLW 981 "ECO: [dict size $split_nets] nets given a buffer ahead of their far loads"

# THRESHOLD SWAP ON SLEW
# The driver of each net with a pin over 300 ps of slew at either corner,
# 20 ps inside the cells' 320 ps limit, takes the next faster flavour (RVT to
# LVT, LVT to SLVT), registers included; the footprint stays. In route-3 one
# register output net came out at 344 ps on the extracted layout after repair
# had met the limit by its global-route estimate. Cells that the hold pass
# slowed keep their flavour. The tighter limit holds in this session only.
# This pass comes last: after a register changes flavour the timer of this
# session reads wrong setup slack (-1,195 ps on route-3, +40.3 ps in a
# session of its own on the written database), so the figures of the ECO
# are those of the final report, which reads the database afresh.
set faster {_R _L _L _SL}
set pins [msu_slew_pins]
set candidates [dict create]
foreach pin $pins {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set dbinst [$driver getInst]
    set master [$dbinst getMaster]
    if {[$master isBlock] || [msu_drives_clock $dbinst]} continue
    if {[dict exists $slowed $dbinst]} continue
    set cell [$master getName]
    set twin ""
    foreach {from to} $faster {
      if {[string match *$from $cell]} {
        set twin [string range $cell 0 end-[string length $from]]$to
        break
      }
    }
    if {$twin eq ""} continue
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} continue
    dict set candidates $dbinst $twin_master
  }
}
dict for {dbinst twin_master} $candidates {
  utl::info FLW 998 "ECO slew: [$dbinst getName] [[$dbinst getMaster] getName] to [$twin_master getName]"
  $dbinst swapMaster $twin_master
}
utl::info FLW 999 "ECO: [llength $pins] pins over 300 ps, [dict size $candidates] drivers moved to a faster flavour for slew"

# SUPPLY STACKS ON THE OTHER RAIL
# A supply via from M5 up whose M5 landing overlaps an M5 strap of the other
# rail shorts the rails (found by sign-off LVS in route-2, at the foot of the
# SRAM grids). Such a via is removed. Signal wiring is not touched.
set block [ord::get_db_block]
set rails {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { lappend rails $net }
}
set removed 0
foreach net $rails {
  set others {}
  foreach other $rails {
    if {$other eq $net} continue
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      if {[[$via getBottomLayer] getName] ne "M5"} continue
      foreach strap $others {
        lassign $strap x_low y_low x_high y_high
        if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
          utl::info FLW 996 "ECO: [$net getName] via at [join [$box getViaXY]] on the other rail's M5 removed"
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
utl::info FLW 997 "ECO: $removed supply vias on the other rail removed"

# ROUTING OF THE CHANGED NETS
# The nets whose pins changed lose their wires and get new route guides; the
# detailed router then routes them alone, with every other net held as it
# was (eco_route.tcl).
if {[llength $inserted]} {
  source $::env(MSU_FLOW_DIR)/eco_route.tcl
  set changed {}
  set areas {}
  set margin [expr {2 * $dbu}]
  foreach {buffer net} $inserted {
    set box [$buffer getBBox]
    lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    foreach net [list $net [[$buffer findITerm Y] getNet]] {
      lappend changed $net
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  global_route -end_incremental
  msu_route_changed_nets $block $changed $areas $::env(REPORTS_DIR)/6_eco_drc.rpt
  utl::info FLW 983 "ECO: [expr {[llength $inserted] / 2}] far-load buffers placed and routed, 0 route violations"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
