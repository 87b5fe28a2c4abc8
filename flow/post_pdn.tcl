source $::env(MSU_FLOW_DIR)/rules.tcl

# SUPPLY STACKS IN THE MACRO GRIDS
# In the core grid pdngen puts a single-cut M5 to M8 stack in every gap
# between reserved M6 tracks along an M8 strap, but in a macro grid only one
# per crossing. The missing ones are copied from that stack at the period of
# the reserved tracks, so each copy stands where the core grid puts its own.
set block [ord::get_db_block]
set m6_lines {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} { lappend m6_lines [expr {([$box yMin] + [$box yMax]) / 2}] }
}
set m6_lines [lsort -integer $m6_lines]
set period [expr {[lindex $m6_lines 1] - [lindex $m6_lines 0]}]

proc via_of {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} { set via [$box getTechVia] }
  return $via
}

# The copies take the core grid's V7 via, whose M8 landing is 0.208 um tall,
# in place of the macro grid's, which spans the whole strap.
set small_v7 ""
foreach via [$block getVias] {
  if {[string match via7_8_120_208_* [$via getName]]} { set small_v7 $via }
}
if {$small_v7 eq ""} { utl::error FLW 934 "No V7 via of the core grid found" }
set half [expr {([[$small_v7 getBBox] yMax] - [[$small_v7 getBBox] yMin]) / 2}]

set copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set straps {}
  set m5_straps {}
  set taken [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend m5_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      if {[$box isVia]} { dict set taken [join [$box getViaXY]] 1 }
    }
  }
  foreach swire [$net getSWires] {
    set stacks [dict create]
    foreach box [$swire getWires] {
      if {![$box isVia] || [[[via_of $box] getBottomLayer] getName] ni {M5 M6 M7}} continue
      dict lappend stacks [join [$box getViaXY]] $box
    }
    dict for {point boxes} $stacks {
      lassign $point x y
      set vias {}
      foreach box $boxes {
        set via [via_of $box]
        lappend vias [expr {[[$via getTopLayer] getName] eq "M8" ? $small_v7 : $via}]
      }
      foreach strap $straps {
        lassign $strap strap_xl strap_yl strap_xh strap_yh
        if {$x < $strap_xl || $x > $strap_xh || $y < $strap_yl || $y > $strap_yh} continue
        set first [expr {$y - (($y - $strap_yl - $half) / $period) * $period}]
        for {set copy_y $first} {$copy_y + $half <= $strap_yh} {incr copy_y $period} {
          if {[dict exists $taken "$x $copy_y"]} continue
          set on_m5 0
          foreach m5 $m5_straps {
            lassign $m5 m5_xl m5_yl m5_xh m5_yh
            if {$x >= $m5_xl && $x <= $m5_xh && $copy_y - $half >= $m5_yl && $copy_y + $half <= $m5_yh} { set on_m5 1 }
          }
          if {!$on_m5} continue
          foreach via $vias {
            odb::dbSBox_create $swire $via $x $copy_y STRIPE
          }
          dict set taken "$x $copy_y" 1
          incr copies
        }
      }
    }
  }
}
utl::info FLW 933 "Supply stacks: $copies copied along the M8 straps"
