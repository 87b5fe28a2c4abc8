set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set die [$block getDieArea]

# RESERVED TRACKS
# Every fifth track of M6 and M7 (indices 4, 9, 14 and so on) is left to the
# core's routes over the block. A routing obstruction of one wire width runs
# along each, so that neither router nor pin placement can use it. Applied
# once, on the floorplan.
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set present 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer} { incr present }
  }
  if {$present} continue

  set grid [$block findTrackGrid $layer]
  set half_width [expr {[$layer getWidth] / 2}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set reserved 0
  for {set index 4} {$index < [llength $tracks]} {incr index 5} {
    set center [lindex $tracks $index]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$center - $half_width}] \
        [$die xMax] [expr {$center + $half_width}]
    } else {
      odb::dbObstruction_create $block $layer [expr {$center - $half_width}] [$die yMin] \
        [expr {$center + $half_width}] [$die yMax]
    }
    incr reserved
  }
  utl::info FLW 931 "Reserved $reserved of [llength $tracks] $layer_name tracks"
}

# SUPPLY VIAS ON RESERVED TRACKS
# The power grid keeps its M5 to M8 stacks between reserved tracks. A stack
# that still touches one, where a macro grid clips a strap, is removed whole.
set reserved_lines(M6) {}
set reserved_lines(M7) {}
foreach obstruction [$block getObstructions] {
  set blocked [$obstruction getBBox]
  switch [[$blocked getTechLayer] getName] {
    M6 { lappend reserved_lines(M6) [list [$blocked yMin] [$blocked yMax]] }
    M7 { lappend reserved_lines(M7) [list [$blocked xMin] [$blocked xMax]] }
  }
}
set stacks_removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    set vias {}
    set crossing {}
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} continue
      set bottom [[$via getBottomLayer] getName]
      if {$bottom ni {M5 M6 M7}} continue
      lassign [$box getViaXY] x y
      lappend vias [list $box $x $y]
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} continue
        switch [$layer getName] {
          M6 { set low [expr {[$shape yMin] + $y}]; set high [expr {[$shape yMax] + $y}]; set lines $reserved_lines(M6) }
          M7 { set low [expr {[$shape xMin] + $x}]; set high [expr {[$shape xMax] + $x}]; set lines $reserved_lines(M7) }
          default continue
        }
        foreach line $lines {
          if {$high > [lindex $line 0] && $low < [lindex $line 1]} { lappend crossing "$x,$y" }
        }
      }
    }
    foreach entry $vias {
      lassign $entry box x y
      if {"$x,$y" in $crossing} {
        odb::dbSBox_destroy $box
        incr stacks_removed
      }
    }
  }
}
if {$stacks_removed} {
  utl::info FLW 932 "Removed $stacks_removed supply vias on reserved tracks"
}

# PLACEMENT PADDING
# One site each side of every cell with six or more signal pins. Padding is
# not stored in the database, so this runs again before each legalization.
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
if {[llength $padded]} {
  set_placement_padding -masters $padded -left 1 -right 1
}
