# ROUTED NETS HELD AS OBSTRUCTIONS
# A net that keeps its wiring while the detailed router routes other nets is
# held here: its wire is detached, its guides are put aside, and each metal
# and cut shape of its wire above M1 stands as a routing obstruction, which
# the router keeps clear of by the spacing rules, lengthened at its ends on
# M3 to M7 for the end-of-line rules (below). Afterwards the obstructions
# go and the net gets its wire and guides back unchanged.
#
# Held as special nets instead (as the ECO's routing of its far-load buffers
# once did), with the pin access run before the hold, the router had loaded
# the design without them and routed signals through them: the first release-1.1 build showed 53
# shorts at sign-off's LVS between held clock nets and signals, although the
# router reported none. The router reads obstructions at its first command of
# a session, so these are made before it, and the router does its own pin
# access.

# END-OF-LINE ROOM
# The router keeps only the plain spacing to an obstruction, not the
# end-of-line rules, whose forward reach on M3 to M7 exceeds it (LEF58
# EOLKEEPOUT forward extension 0.031 um on M3, 0.048 um on M4 to M7, against
# spacings of 0.018, 0.024 and 0.032 um; ENDTOEND 0.031 and 0.04 um). Each
# obstruction on those layers therefore reaches beyond its shape at both ends
# of its long side (the layer's direction for a square) by the difference,
# rounded up: a signal that ends on the same track then stops far enough from
# a held line end. Cause (run route-11): the repair step, with every wire
# real, found 202 end-of-line findings, nearly all between a signal line end
# and a held via stack's pad on the same track of M4 or M5, 0.035 um apart
# where 0.048 um is due. M2 keeps the bare shape: its pads sit at the cells'
# pins, where a longer obstruction would take other pins' access points.
proc msu_fence_reach {layer dbu} {
  set reach [dict create M3 0.014 M4 0.028 M5 0.028 M6 0.020 M7 0.020]
  set name [$layer getName]
  if {![dict exists $reach $name]} { return 0 }
  return [expr {round([dict get $reach $name] * $dbu)}]
}

proc msu_fence_create {block layer x1 y1 x2 y2 dbu} {
  set reach [msu_fence_reach $layer $dbu]
  if {$reach > 0} {
    set w [expr {$x2 - $x1}]
    set h [expr {$y2 - $y1}]
    if {$w > $h || ($w == $h && [$layer getDirection] eq "HORIZONTAL")} {
      set x1 [expr {$x1 - $reach}]
      set x2 [expr {$x2 + $reach}]
    } else {
      set y1 [expr {$y1 - $reach}]
      set y2 [expr {$y2 + $reach}]
    }
  }
  return [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
}

proc msu_fence_nets {block nets} {
  set held {}
  set dbu [$block getDbUnitsPerMicron]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set fences {}
    foreach shape [msu_wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getName] eq "M1"} continue
          lappend fences [msu_fence_create $block $layer \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $dbu]
        }
      } else {
        lassign $shape layer x1 y1 x2 y2
        if {[$layer getName] eq "M1"} continue
        lappend fences [msu_fence_create $block $layer $x1 $y1 $x2 $y2 $dbu]
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    lappend held $net $wire $guides $fences
  }
  return $held
}

proc msu_unfence_nets {held} {
  foreach {net wire guides fences} $held {
    foreach fence $fences { odb::dbObstruction_destroy $fence }
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper connected
      set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $connected
    }
  }
}

# Rectangles that cover the box {x0 y0 x1 y1} less the windows ({x0 y0 x1 y1}
# each), band by band between the windows' y edges. The windows are swept in
# order of their lower edge, so that each band looks only at the windows that
# span it: the leaf step has tens of thousands of windows.
proc msu_box_less_windows_sweep {x0 y0 x1 y1 windows} {
  set ys [list $y0 $y1]
  foreach window $windows {
    foreach y [list [lindex $window 1] [lindex $window 3]] {
      if {$y > $y0 && $y < $y1} { lappend ys $y }
    }
  }
  set ys [lsort -integer -unique $ys]
  set order [lsort -integer -index 1 $windows]
  set next 0
  set count [llength $order]
  set active {}
  set rects {}
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    set low [lindex $ys $i]
    set high [lindex $ys [expr {$i + 1}]]
    while {$next < $count && [lindex $order $next 1] <= $low} {
      lappend active [lindex $order $next]
      incr next
    }
    set kept {}
    set spans {}
    foreach window $active {
      lassign $window wx0 wy0 wx1 wy1
      if {$wy1 <= $low} continue
      lappend kept $window
      if {$wy1 >= $high} { lappend spans [list $wx0 $wx1] }
    }
    set active $kept
    set x $x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span wx0 wx1
      if {$wx0 > $x} { lappend rects [list $x $low [expr {min($wx0, $x1)}] $high] }
      if {$wx1 > $x} { set x $wx1 }
    }
    if {$x < $x1} { lappend rects [list $x $low $x1 $high] }
  }
  return $rects
}

# Time and peak memory of a route step, for the run records: wall time since
# $start (clock seconds) and the session's peak resident memory (VmHWM).
proc msu_step_figures {name start} {
  set peak unknown
  if {![catch {open /proc/self/status} stream]} {
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^VmHWM:\s+(\d+) kB} $line -> kb]} { set peak [format "%.1f GB" [expr {$kb / 1048576.0}]] }
    }
    close $stream
  }
  set minutes [expr {([clock seconds] - $start) / 60.0}]
  utl::info FLW 930 [format "%s: %.1f min, peak memory %s" $name $minutes $peak]
}

# A leaf clock net is driven by the last buffer level (a leaf buffer or a
# clock gate) and reaches register or macro clock pins. Every clock net above
# it is trunk, a net that feeds a clock gate's clock pin included.
proc msu_is_leaf {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} { return 0 }
    if {[$master isSequential] || [$master isBlock]} { incr sinks }
  }
  return [expr {$sinks > 0}]
}
