set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP POSITIONS OFF THE RESERVED TRACKS
# The via stacks from M5 to M8 cross M6 and M7, and pdngen puts a single-cut
# stack on the lowest (leftmost) track inside each crossing. Every strap is
# therefore placed so that this track is the second free one above (right
# of) a reserved track, which keeps the stack off the reserved tracks.
proc reserved_tracks {layer_name} {
  upvar 1 block block tech tech
  set layer [$tech findLayer $layer_name]
  set centers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lappend centers [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {[llength $centers] < 2} { utl::error FLW 951 "No reserved $layer_name tracks found" }
  return [lsort -integer $centers]
}

# Lower (left) edge, in um, of the first strap at or above low.
proc strap_edge {centers track_pitch low} {
  upvar 1 dbu dbu
  set step [expr {[lindex $centers 1] - [lindex $centers 0]}]
  set first [expr {[lindex $centers 0] + 2 * $track_pitch - $track_pitch / 4}]
  set low_dbu [expr {round($low * $dbu)}]
  set edge [expr {$first + $step * int(ceil(double($low_dbu - $first) / $step))}]
  return [expr {double($edge) / $dbu}]
}

set m6_reserved [reserved_tracks M6]
set m7_reserved [reserved_tracks M7]

# pdngen drops whole straps whose via stacks come near a routing obstruction,
# so the reserved-track obstructions are lifted for the grid. The rules
# script puts them back after it and removes any stack left on such a track.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
set m6_pitch [[$tech findLayer M6] getPitchY]
set m7_pitch [[$tech findLayer M7] getPitchX]
set gap_pitch [expr {double([lindex $m7_reserved 1] - [lindex $m7_reserved 0]) / $dbu}]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]

# M5: 0.12 um straps, VSS 8 reserved-track steps right of VDD, 17 a pair.
set m5_width 0.12
set m5_pitch [expr {17 * $gap_pitch}]
set m5_spacing [expr {8 * $gap_pitch - $m5_width}]
set m5_offset [expr {[strap_edge $m7_reserved $m7_pitch [expr {$core_llx + 0.3}]] - $core_llx}]

# M8 and M9: 1.6 um straps. M8 carries no signals, so its straps stand 16
# steps a pair, which puts two of each rail across every 16.8 um register file.
# M9 keeps 34 steps a pair.
set mesh_width 1.6
set m8_pitch [expr {16 * $gap_pitch}]
set m8_spacing [expr {8 * $gap_pitch - $mesh_width}]
set mesh_pitch [expr {34 * $gap_pitch}]
set mesh_spacing [expr {17 * $gap_pitch - $mesh_width}]
set m8_offset [expr {[strap_edge $m6_reserved $m6_pitch [expr {$core_lly + 2.0}]] - $core_lly}]

# CORE GRID
# Rails on M1 and M2, straps on M5, a mesh on M8 and M9 with the block's
# supply pins on M9. M6 and M7 carry no straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# M5 straps over each macro join its M4 supply pins and rise to the M8 mesh.
# One grid per macro, because the offset that keeps its stacks off the
# reserved tracks depends on where the macro stands. A register file draws
# 7 mA on 6.08 um, more than an SRAM on 8.36 um, and each of its stacks is a
# single cut of 28 ohm from M5 to M8, so its straps stand one step apart.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set steps [expr {[string match fakeregfile* [[$inst getMaster] getName]] ? 2 : 8}]
  set macro_pitch [expr {$steps * $gap_pitch}]
  set macro_spacing [expr {$steps / 2 * $gap_pitch - $m5_width}]
  set box [$inst getBBox]
  set llx [expr {double([$box xMin]) / $dbu}]
  set offset [expr {[strap_edge $m7_reserved $m7_pitch [expr {$llx + 0.3}]] - $llx}]
  set grid "macro_[$inst getId]"
  regsub -all {[][\\]} [$inst getName] . pattern
  set pattern "^$pattern$"
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list $pattern] -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid $grid -layer M5 -width $m5_width -spacing $macro_spacing -pitch $macro_pitch -offset $offset
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M8} -max_rows 1 -max_columns 1
}

# M8 and M9 have no resistance in the platform, which stops the drop
# analysis. Values from the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
