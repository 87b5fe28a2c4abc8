set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# Single-input cells (buffers and inverters) are looked through.
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc net_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Root port of a clock pin, through clock gates, buffers and inverters.
proc clock_root {iterm} {
  while {1} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} { return "" }
    if {[string match *dbBTerm* $driver]} { return [$driver getName] }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [single_input $inst]
      if {$iterm eq ""} { return "" }
    }
  }
}

# SWAP TO SCAN FLOPS
# ASAP7 has scan twins only of the QN flops (DFFHQN to SDFH, DFFLQN to SDFL),
# and the swap keeps each flop's name, D, CLK and QN connections.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFF([HL])QN(x[0-9])} $master_name {SDF\1\2} twin_name]} continue
  set twin [$db findMaster $twin_name]
  set name [$inst getName]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $scan_enable
  $inst setOrient $orientation
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  incr swapped
}
if {$swapped} {
  utl::info FLW 921 "Swapped $swapped flops to scan flops"
}

# STITCH BY LOCATION
# Runs once the flops have a global placement and no SI pin is connected yet.
set flops {}
set stitched 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  lappend flops $inst
  if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
set placed [expr {[llength $flops] && [[lindex $flops 0] isPlaced]}]

if {!$swapped && $placed && !$stitched} {
  set dbu [$block getDbUnitsPerMicron]

  # Clock domains, with each synchronizer's second stage tied to its first
  # stage, so that the first stage drives only its second stage and never
  # ends a chain. The synchronizer wrapper names its stages meta and q, and
  # its reset gate hides the pair from a structural search.
  set domain_units [dict create]
  set follower [dict create]
  set flop_root [dict create]
  set by_name [dict create]
  foreach flop $flops {
    dict set flop_root $flop [clock_root [$flop findITerm CLK]]
    dict set by_name [$flop getName] $flop
  }
  foreach flop $flops {
    set name [$flop getName]
    if {![regsub {_sync\.meta((\\?\[[0-9]+\\?\])?\$)} $name {_sync.q\1} second_name]} continue
    if {[dict exists $by_name $second_name]} {
      dict set follower $flop [dict get $by_name $second_name]
    }
  }
  set followers [dict values $follower]
  foreach flop $flops {
    if {$flop in $followers} continue
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend domain_units [dict get $flop_root $flop] [list $x $y $flop]
  }

  # Order of one chain: up the west half of its strip and down the east half,
  # in rows of 4 um, so that both ends come out at the south edge.
  proc chain_order {units} {
    set xs [lsort -real [lmap unit $units {lindex $unit 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set up {}
    set down {}
    foreach unit $units {
      lassign $unit x y flop
      set row [expr {int($y / 4.0)}]
      if {$x < $middle} {
        lappend up [list $row [expr {$row % 2 ? -$x : $x}] $flop]
      } else {
        lappend down [list [expr {-$row}] [expr {$row % 2 ? $x : -$x}] $flop]
      }
    }
    set order {}
    foreach half [list $up $down] {
      foreach unit [lsort -real -index 0 [lsort -real -index 1 $half]] {
        lappend order [lindex $unit 2]
      }
    }
    return $order
  }

  set chains {}
  set core_units [lsort -real -index 0 [dict get $domain_units core_clk]]
  set per_chain [expr {int(ceil([llength $core_units] / 8.0))}]
  for {set k 0} {$k < 8} {incr k} {
    lappend chains [chain_order [lrange $core_units [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]]
  }
  lappend chains [chain_order [dict get $domain_units ring_clk]]
  if {[dict size $domain_units] != 2} {
    utl::error FLW 922 "Flops on clocks other than core_clk and ring_clk: [dict keys $domain_units]"
  }

  # Each link runs QN to SI, so the data inverts at every flop. A chain of
  # odd length gets an inverter ahead of scan_out, so that every chain
  # passes its input unchanged after its length in shift cycles.
  set inverter [$db findMaster INVx2_ASAP7_75t_L]
  set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
  set report [open $::env(OBJECTS_DIR)/scan_chains.txt w]
  for {set k 0} {$k < 9} {incr k} {
    set flop_list {}
    foreach flop [lindex $chains $k] {
      lappend flop_list $flop
      if {[dict exists $follower $flop]} { lappend flop_list [dict get $follower $flop] }
    }

    set in_port [$block findBTerm "scan_in\[$k\]"]
    set source [$in_port getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_in\[$k\]"]
      $in_port connect $source
    }
    set in_buffer ""
    foreach iterm [$source getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [single_input $inst] ne "" && [llength [$source getITerms]] == 1} {
        set in_buffer $inst
      }
    }

    # scan_in is unread in the RTL, so the flow gave it no port buffer. It
    # gets one of its own at its pin.
    if {$in_buffer eq ""} {
      set in_buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$k"]
      [$in_buffer findITerm A] connect $source
      [$in_buffer findITerm Y] connect [odb::dbNet_create $block "scan_in_buffered_$k"]
      set pin_box [[lindex [$in_port getBPins] 0] getBBox]
      $in_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      $in_buffer setPlacementStatus PLACED
    }
    set source [[$in_buffer findITerm Y] getNet]

    foreach flop $flop_list {
      [$flop findITerm SI] connect $source
      set qn [$flop findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "[$flop getName]_scan_link"]
      }
      set source [$qn getNet]
    }

    if {[llength $flop_list] % 2} {
      set last [lindex $flop_list end]
      set cell [odb::dbInst_create $block $inverter "scan_out_inverter_$k"]
      [$cell findITerm A] connect $source
      set source [odb::dbNet_create $block "scan_out_inverted_$k"]
      [$cell findITerm Y] connect $source
      $cell setLocation {*}[$last getLocation]
      $cell setPlacementStatus PLACED
    }

    # PORT BUFFER
    # scan_out is tied low in the RTL, so the flow gave it no port buffer, and
    # on a chain without an inverter the port shared the last flop's net with
    # its logic. It gets a buffer of its own at its pin.
    set out_port [$block findBTerm "scan_out\[$k\]"]
    set driver [net_driver [$out_port getNet]]
    if {$driver ne "" && ![string match *dbBTerm* $driver] && [single_input [$driver getInst]] ne ""} {
      set port_buffer [$driver getInst]
    } else {
      set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$k"]
      set port_net [$out_port getNet]
      if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_out_port_$k"]
        $out_port connect $port_net
      } else {
        foreach iterm [$port_net getITerms] {
          set inst [$iterm getInst]
          if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
          } else {
            $iterm disconnect
          }
        }
      }
      [$port_buffer findITerm Y] connect $port_net
    }
    set sink [single_input $port_buffer]
    set pin_box [[lindex [$out_port getBPins] 0] getBBox]
    $port_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $port_buffer setPlacementStatus PLACED
    set tie_net [$sink getNet]
    $sink disconnect
    $sink connect $source
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }

    puts $report "chain $k length [llength $flop_list] inverter [expr {[llength $flop_list] % 2}]"
    foreach flop $flop_list { puts $report "  [$flop getName]" }
    utl::info FLW 923 "Scan chain $k: [llength $flop_list] flops"
  }
  close $report
}
