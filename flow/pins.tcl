set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set pin_depth 0.2

# FREE TRACKS
# Track positions per layer in um, leaving out the reserved tracks, which
# carry routing obstructions from the rules script.
foreach layer_name {M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    if {$horizontal} {
      lappend blocked [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lappend blocked [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set free {}
  foreach track [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}] {
    if {$track in $blocked} continue
    lappend free [expr {double($track) / $dbu}]
  }
  set free_tracks($layer_name) $free
  set layer_width($layer_name) [expr {double([$layer getWidth]) / $dbu}]
  set used($layer_name) {}
}

# Nearest free track to a wanted position that keeps one track to the last
# pin on that layer. Each edge is filled in one direction, so a pin only has
# to clear the pin placed before it.
proc take_track {layer_name wanted} {
  upvar 1 free_tracks free_tracks used used
  set tracks $free_tracks($layer_name)
  set index [lsearch -sorted -real -bisect $tracks $wanted]
  set best ""
  foreach candidate [lrange $tracks [expr {max(0, $index - 8)}] [expr {$index + 8}]] {
    if {[lsearch -exact -real $used($layer_name) $candidate] >= 0} continue
    set near 0
    foreach taken [lrange $used($layer_name) end-3 end] {
      if {abs($taken - $candidate) < 0.09} { set near 1 }
    }
    if {$near} continue
    if {$best eq "" || abs($candidate - $wanted) < abs($best - $wanted)} { set best $candidate }
  }
  if {$best eq ""} { utl::error FLW 941 "No free $layer_name track near $wanted" }
  lappend used($layer_name) $best
  return $best
}

proc put_pin {name side layer_name wanted} {
  upvar 1 die_width die_width die_height die_height pin_depth pin_depth layer_width layer_width
  upvar 1 free_tracks free_tracks used used
  set position [take_track $layer_name $wanted]
  set width $layer_width($layer_name)
  switch $side {
    west  { set location [list [expr {$pin_depth / 2}] $position]; set size [list $pin_depth $width] }
    east  { set location [list [expr {$die_width - $pin_depth / 2}] $position]; set size [list $pin_depth $width] }
    south { set location [list $position [expr {$pin_depth / 2}]]; set size [list $width $pin_depth] }
    north { set location [list $position [expr {$die_height - $pin_depth / 2}]]; set size [list $width $pin_depth] }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
}

# WEST AND EAST: MICRO-OP BANDS
# Eight bands from north to south, one a micro-op, with a control band in the
# middle. Bit i of micro-op k enters on the west and leaves on the east at
# the same height, so the payload crosses straight. Layers alternate by bit.
set end_margin 2.0
set control_height 8.0
set band_height [expr {($die_height - 2 * $end_margin - $control_height) / 8.0}]
set bit_step [expr {$band_height / 80.0}]
proc band_top {k} {
  upvar 1 die_height die_height end_margin end_margin band_height band_height control_height control_height
  set top [expr {$die_height - $end_margin - $k * $band_height}]
  if {$k >= 4} { set top [expr {$top - $control_height}] }
  return $top
}
for {set k 0} {$k < 8} {incr k} {
  set top [band_top $k]
  for {set bit 0} {$bit < 80} {incr bit} {
    set y [expr {$top - ($bit + 0.5) * $bit_step}]
    set layer_name [expr {$bit % 2 ? "M6" : "M4"}]
    if {$bit < 64} {
      put_pin "disp_uop\[[expr {64 * $k + $bit}]\]" west $layer_name $y
    }
    put_pin "steer_uop\[[expr {80 * $k + $bit}]\]" east $layer_name $y
  }
}

# WEST AND EAST: CONTROL BAND
# The clock enters in the middle of the west edge. Both clock ports sit on
# the trunk layers, so the router keeps the net to the root buffer there.
set control_top [expr {[band_top 4] + $control_height}]
set west_controls [list disp_valid disp_ready core_rst_n]
for {set bit 0} {$bit < 9} {incr bit} { lappend west_controls "rob_head\[$bit\]" }
lappend west_controls core_clk squash_valid
for {set bit 0} {$bit < 9} {incr bit} { lappend west_controls "squash_tag\[$bit\]" }
set control_step [expr {$control_height / ([llength $west_controls] + 1)}]
set index 0
foreach name $west_controls {
  incr index
  set layer_name [expr {$index % 2 ? "M4" : "M6"}]
  if {$name eq "core_clk"} { set layer_name M6 }
  put_pin $name west $layer_name [expr {$control_top - $index * $control_step}]
}
put_pin steer_valid east M4 [expr {$control_top - $control_height / 2}]

# NORTH: SLICE REPORTS AND CREDITS
# Grouped by slice over the north-east, above the training logic.
set north_pins {}
for {set slice 0} {$slice < 8} {incr slice} {
  lappend north_pins "rpt_valid\[$slice\]"
  for {set bit 0} {$bit < 32} {incr bit} { lappend north_pins "rpt_data\[[expr {32 * $slice + $bit}]\]" }
  for {set bit 0} {$bit < 3} {incr bit} { lappend north_pins "credit_return\[[expr {3 * $slice + $bit}]\]" }
}
set north_start [expr {0.45 * $die_width}]
set north_step [expr {(0.95 * $die_width - $north_start) / [llength $north_pins]}]
set index 0
foreach name $north_pins {
  put_pin $name north [expr {$index % 2 ? "M7" : "M5"}] [expr {$north_start + ($index + 0.5) * $north_step}]
  incr index
}

# SOUTH: SCAN
# Chain k runs up and back down the k-th eighth of the core, so its input
# and output sit a quarter and three quarters across that strip. The ring
# chain's ports sit with the ring pins.
for {set k 0} {$k < 8} {incr k} {
  put_pin "scan_in\[$k\]" south M5 [expr {($k + 0.25) * $die_width / 8}]
  put_pin "scan_out\[$k\]" south M7 [expr {($k + 0.75) * $die_width / 8}]
}
put_pin scan_en south M5 [expr {0.5 * $die_width + 0.6}]

# SOUTH: REGISTER RING
# In the south-east beside the ring node, input frame west of output frame.
set south_pins [list ring_clk ring_rst_n "scan_in\[8\]" ring_in_valid]
for {set bit 0} {$bit < 32} {incr bit} { lappend south_pins "ring_in_data\[$bit\]" }
lappend south_pins ring_out_valid
for {set bit 0} {$bit < 32} {incr bit} { lappend south_pins "ring_out_data\[$bit\]" }
lappend south_pins "scan_out\[8\]"
set south_start [expr {0.68 * $die_width}]
set south_step [expr {(0.95 * $die_width - $south_start) / [llength $south_pins]}]
set index 0
foreach name $south_pins {
  set layer_name [expr {$index % 2 ? "M7" : "M5"}]
  if {$name eq "ring_clk"} { set layer_name M7 }
  put_pin $name south $layer_name [expr {$south_start + ($index + 0.5) * $south_step}]
  incr index
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  utl::error FLW 942 "Pins without a place: $unplaced"
}
