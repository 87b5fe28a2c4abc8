# Stage summary: slack at each corner, the core_clk tree, area and Vt mix.
proc msu_report {stage} {
  set path $::env(REPORTS_DIR)/summary_$stage.txt
  set block [ord::get_db_block]
  set lines {}

  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    lappend lines [format "%-6s setup wns %8.1f tns %10.1f  hold wns %8.1f tns %10.1f (ps)" \
      $name {*}$figures]
  }

  set cells 0
  set slvt 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lappend lines [format "cells %d  cell area %.1f um2  slvt %d (%.1f%%)" $cells $area $slvt \
    [expr {100.0 * $slvt / max($cells, 1)}]]

  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
  foreach line $lines { utl::info FLW 971 "$stage: $line" }

  set channel [open $::env(REPORTS_DIR)/clock_$stage.txt w]
  close $channel
  report_clock_skew >> $::env(REPORTS_DIR)/clock_$stage.txt
  report_clock_skew -hold >> $::env(REPORTS_DIR)/clock_$stage.txt
  report_clock_latency >> $::env(REPORTS_DIR)/clock_$stage.txt
  report_design_area >> $::env(REPORTS_DIR)/clock_$stage.txt
}
