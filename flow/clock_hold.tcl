# ROUTED NETS HELD AS OBSTRUCTIONS
# A net that keeps its wiring while the detailed router routes other nets is
# held here: its wire is detached, its guides are put aside, and each metal
# and cut shape of its wire above M1 stands as a routing obstruction, which
# the router keeps clear of by the spacing rules. Afterwards the obstructions
# go and the net gets its wire and guides back unchanged.
#
# Held as special nets instead (msu_hold_nets in eco_route.tcl), with the pin
# access run before the hold, the router had loaded the design without them
# and routed signals through them: the first release-1.1 build showed 53
# shorts at sign-off's LVS between held clock nets and signals, although the
# router reported none. The router reads obstructions at its first command of
# a session, so these are made before it, and the router does its own pin
# access.

proc msu_fence_nets {block nets} {
  set held {}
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
          lappend fences [odb::dbObstruction_create $block $layer \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lassign $shape layer x1 y1 x2 y2
        if {[$layer getName] eq "M1"} continue
        lappend fences [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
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
