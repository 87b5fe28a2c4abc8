set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_urx - $core_llx}]

# place_macro puts a macro on a multiple of the M4 pitch. A macro against the
# north edge is placed on the multiple just below it, so that rounding never
# lifts it past the core.
set macro_pitch [expr {double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / $dbu}]
proc below_top {height} {
  upvar 1 core_ury core_ury macro_pitch macro_pitch
  return [expr {floor(($core_ury - $height) / $macro_pitch + 1e-6) * $macro_pitch}]
}

proc find_macro {master_name path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {[string map {\\ {}} [$inst getName]] eq $path} {
      return $inst
    }
  }
  utl::error FLW 911 "No $master_name at $path"
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# SRAM ROWS
# Slots 0 and 1 stand flush with the north core edge and slots 2 and 3 with
# the south edge, in the western two thirds. The store-set copy is mirrored
# (pins east) and faces the slice predictor copy (pins west) across one pin
# channel. The south row is the north row mirrored about the horizontal axis.
set sram_width 8.36
set sram_height 42.0
set pin_channel 8.0
set pair_width [expr {2 * $sram_width + $pin_channel}]
set row_span [expr {$core_width * 2.0 / 3.0}]
set pair_gap [expr {($row_span - 2 * $pair_width) / 3.0}]
if {$pair_gap < 2.0} {
  utl::error FLW 912 "Core too narrow for two SRAM pairs in two thirds of its width"
}

set sram_channels {}
for {set slot 0} {$slot < 4} {incr slot} {
  set column [expr {$slot % 2}]
  set pair_x [expr {$core_llx + $pair_gap + $column * ($pair_width + $pair_gap)}]
  if {$slot < 2} {
    set y [below_top $sram_height]
    set store_set_orientation MY
    set slice_orientation R0
  } else {
    set y $core_lly
    set store_set_orientation R180
    set slice_orientation MX
  }
  set store_set [find_macro fakeram7_256x32 "u_store_set_table.g_copy\[$slot\].u_sram.u_macro"]
  set slice [find_macro fakeram7_256x32 "u_slice_predictor.g_copy\[$slot\].u_sram.u_macro"]
  place_at $store_set $pair_x $y $store_set_orientation
  place_at $slice [expr {$pair_x + $sram_width + $pin_channel}] $y $slice_orientation
  lappend sram_channels [list [expr {$pair_x + $sram_width}] $y \
    [expr {$pair_x + $sram_width + $pin_channel}] [expr {$y + $sram_height}]]
}

# REGISTER FILES
# Two columns of two banks in the north-east, all pins west toward the
# training logic, with an escape gap to the east edge for the east pins.
set regfile_width 6.08
set regfile_height 16.8
set east_gap 6.0
set column_b [expr {$core_urx - $east_gap - $regfile_width}]
set column_a [expr {$column_b - $pin_channel - $regfile_width}]
for {set bank 0} {$bank < 4} {incr bank} {
  set x [expr {$bank % 2 ? $column_b : $column_a}]
  set y [below_top [expr {(1 + $bank / 2) * $regfile_height}]]
  set regfile [find_macro fakeregfile_32x46 "u_in_flight_table.g_bank\[$bank\].u_regfile.u_macro"]
  place_at $regfile $x $y R0
}
set regfile_channel [list [expr {$column_a + $regfile_width}] [expr {$core_ury - 2 * $regfile_height}] \
  $column_b $core_ury]

# HALOS AND BLOCKAGES
# A hard blockage one halo wide around each macro keeps the placer out of the
# strips that lose their rows. The pin channels get a soft blockage: global
# placement leaves them to the wires, while repair and legalization can still
# put the hold buffers of the macro inputs there.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x1 [expr {max([$core xMin], [$box xMin] - round($halo_x * $dbu))}]
  set y1 [expr {max([$core yMin], [$box yMin] - round($halo_y * $dbu))}]
  set x2 [expr {min([$core xMax], [$box xMax] + round($halo_x * $dbu))}]
  set y2 [expr {min([$core yMax], [$box yMax] + round($halo_y * $dbu))}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

foreach channel [concat $sram_channels [list $regfile_channel]] {
  lassign $channel x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
