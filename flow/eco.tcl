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

# SLEW READINGS
# The pins over the slew limit of this session (300 ps, below). A pass that
# put buffers ahead of a net's far loads and routed them with every other net
# held (switch MSU_ECO_FAR_LOADS) is gone: it never closed its routing
# (38 violations in release-1.0), it held the other nets as special wires,
# which the router does not see, and the threshold swap below holds the slew
# limit without it (282 ps at SS and 275 ps at FF in release-1.0). See run
# eco-3.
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

set block [ord::get_db_block]
set_max_transition 300 [current_design]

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

# SLEW BUFFER ON A LONG NET
# A net whose load pins stay over 300 ps with its driver already swapped is
# limited by its wire, not by its driver. release-1.3's first ECO moved the
# BUFx16f on the clock gates' test-enable net of u_stage2 and u_stage3 (58
# loads over 74 um, all its 219 um of wire on M2 to M5) from RVT to LVT, and
# sign-off still read 0.323 ns at the three farthest gates (limit 0.32).
# Such a net gets one buffer of the driver's cell at the middle of its far
# loads (those beyond half of the farthest load's distance from the driver),
# which then drive only that buffer's net. The new buffer is legalised with
# every other cell locked, the changed nets are routed globally and in detail
# on the routed database, and the fill is laid again; every other wire
# stays. Only the nets that this pass changes lose their wire.
set slow_nets {}
foreach pin [msu_slew_pins] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [$net getName] in $slow_nets} continue
  lappend slow_nets [$net getName]
}
utl::info FLW 980 "ECO: [llength $slow_nets] nets with pins over 300 ps after the swap: $slow_nets"
if {[llength $slow_nets]} {
  set dbu [$block getDbUnitsPerMicron]
  # Placement padding as flow/rules.tcl sets it: one site each side of every
  # cell with six or more signal pins.
  set padded {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCore]} continue
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
      }
      if {$signals >= 6} { lappend padded [$master getName] }
    }
  }
  set_placement_padding -masters $padded -left 1 -right 1
  set_routing_layers -signal M2-M7 -clock M2-M7
  set_global_routing_layer_adjustment M2 0.55
  set_global_routing_layer_adjustment M3 0.45
  set_global_routing_layer_adjustment M4 0.2
  set_global_routing_layer_adjustment M5-M7 0.15
  global_route -start_incremental

  set changed_nets {}
  set new_insts {}
  set index 0
  foreach name $slow_nets {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { set driver $it } else { lappend loads $it }
    }
    if {$driver eq "" || [llength $loads] < 2} {
      utl::warn FLW 981 "ECO: $name has no cell driver or one load, left as it is"
      continue
    }
    lassign [$driver getAvgXY] - dx dy
    set far_distance 0
    foreach it $loads {
      lassign [$it getAvgXY] - x y
      set far_distance [expr {max($far_distance, abs($x - $dx) + abs($y - $dy))}]
    }
    set far {}
    set sx 0
    set sy 0
    foreach it $loads {
      lassign [$it getAvgXY] - x y
      if {abs($x - $dx) + abs($y - $dy) > $far_distance / 2} {
        lappend far "[[$it getInst] getName]/[[$it getMTerm] getName]"
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    set cell [[[$driver getInst] getMaster] getName]
    set x [expr {$sx / double([llength $far]) / $dbu}]
    set y [expr {$sy / double([llength $far]) / $dbu}]
    incr index
    # odb names carry the escapes that get_pins wants. insert_buffer appends
    # a number to the names that it is given.
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $far] \
      -location [list $x $y] -buffer_name eco_slew_buffer_$index -net_name eco_slew_net_$index]]
    lappend new_insts $buffer
    lappend changed_nets $name
    foreach it [$buffer getITerms] {
      if {[$it isOutputSignal]} { lappend changed_nets [[$it getNet] getName] }
    }
    utl::info FLW 982 [format "ECO: %s, %d of %d loads over %.1f um from its driver, to %s at (%.2f %.2f) um" \
      $name [llength $far] [llength $loads] [expr {$far_distance / 2.0 / $dbu}] [$buffer getName] $x $y]
  }

  # The fill goes before the buffer is placed and comes back after the
  # detailed route, in the main flow's order (route, then fill): with the
  # fill laid again before the route, the router's first pass of the first
  # try left 61 violations, spread over the die.
  remove_fillers
  set statuses {}
  foreach inst [$block getInsts] {
    if {$inst in $new_insts} continue
    lappend statuses $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach {inst status} $statuses { $inst setPlacementStatus $status }
  foreach inst $new_insts {
    utl::info FLW 983 "ECO: [$inst getName] placed at [$inst getLocation]"
  }
  foreach name $changed_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  set drc $::env(REPORTS_DIR)/6_eco_drc.rpt
  detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1
  set violations 0
  if {[file exists $drc]} {
    set stream [open $drc]
    set violations [llength [regexp -all -inline {violation type} [read $stream]]]
    close $stream
  }
  if {$violations || ![design_is_routed]} {
    utl::error FLW 984 "ECO: $violations route violations, or unrouted nets, after the slew buffers"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  utl::info FLW 979 "ECO: [llength $new_insts] slew buffers routed with 0 violations; nets routed again: $changed_nets"
}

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

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
