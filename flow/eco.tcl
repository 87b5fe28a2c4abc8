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
