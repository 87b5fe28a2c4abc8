# Setup endpoints of one corner at a speed grade, on a routed, globally
# routed or placed database, for checks/grade_paths.py. Run by
# openroad -exit -no_init with these environment variables:
#   MSU_ODB     the database
#   MSU_SPEF    extracted parasitics, or "global", "tree" (placed with its clock
#               tree) or "placement" (ideal clocks) to estimate them
#   MSU_GRADE   800 or 900
#   MSU_CORNER  SS, TT or FF
#   MSU_OUT     folder for endpoints.tsv and worst.rpt
#   MSU_SLACK_MAX  endpoints listed up to this slack in ps (default 60)
foreach name {MSU_ODB MSU_SPEF MSU_GRADE MSU_CORNER MSU_OUT} {
  if {![info exists ::env($name)]} {
    error "grade_paths.tcl: $name is not set"
  }
}
set root [file dirname [file dirname [file normalize [info script]]]]
set out $::env(MSU_OUT)
file mkdir $out

# LIBRARIES
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(MSU_CORNER)
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set date [dict get {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} $group]
    set found [glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib*]
    if {[llength $found] != 1} {
      error "grade_paths.tcl: no single $group $vt $corner library in $nldm"
    }
    lappend libs [lindex $found 0]
  }
}
lappend libs $nldm/fakeram7_256x32.lib $nldm/fakeregfile_32x46.lib
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(MSU_ODB)

# PARASITICS
if {$::env(MSU_SPEF) eq "global"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -global_routing
} elseif {$::env(MSU_SPEF) in {placement tree}} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(MSU_SPEF)
}

# CONSTRAINTS
# The func mode of sign-off. Before the tree (placement) the clocks stay
# ideal, after it they are propagated.
set ::SIGNOFF_MODE func
set ::MSU_GRADE $::env(MSU_GRADE)
set ::clock_tree_built [expr {$::env(MSU_SPEF) ne "placement"}]
source /opt/signoff/sdc.tcl
source $root/constraints/brayer_msu.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ENDPOINTS
# Every setup endpoint within MSU_SLACK_MAX ps (default 60) of failing, with
# its worst path: slack, arrival, clock skew, and its cells by threshold
# voltage and buffers.
set slack_max [expr {[info exists ::env(MSU_SLACK_MAX)] ? $::env(MSU_SLACK_MAX) : 60}]
set stream [open $out/endpoints.tsv w]
puts $stream "start\tend\tslack_ps\tarrival_ps\tskew_ps\trvt\tlvt\tslvt\tbuffers\tcells"
set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack -slack_max $slack_max]
set order {}
foreach end $ends {
  lappend order [get_property $end startpoint] [get_property $end endpoint]
  set counts {R 0 L 0 SL 0 BUF 0 ALL 0}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[sta::pin_direction $pin] ne "output" || [$pin is_top_level_port]} continue
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
      dict incr counts $vt
    }
    if {[regexp {^(BUF|HB)} $cell]} {
      dict incr counts BUF
    }
    dict incr counts ALL
  }
  puts $stream [join [list \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    [format %.1f [get_property $end slack]] [format %.1f [expr {[$end data_arrival_time] * 1e12}]] \
    [format %.1f [expr {[$end clk_skew] * 1e12}]] \
    {*}[lmap key {R L SL BUF ALL} { dict get $counts $key }]] \t]
}
close $stream

# WORST PATHS
# The worst path overall, then the worst of each pair of start and end unit
# (a unit is the first level of the instance name, or a top-level register or
# port), in order of slack. The path ends are gone once report_checks runs,
# so the pairs are kept as pins.
set stream [open $out/worst.rpt w]
close $stream
set seen {}
foreach {start endpoint} $order {
  set pair {}
  foreach pin [list $start $endpoint] {
    set name [get_full_name $pin]
    if {![regexp {^([a-z_0-9]+)\.} $name -> unit]} {
      regexp {^([A-Za-z_0-9]+)} $name -> unit
    }
    lappend pair $unit
  }
  if {[dict exists $seen $pair]} continue
  dict set seen $pair 1
  report_checks -path_delay max -from $start -to $endpoint \
    -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 1 >> $out/worst.rpt
}
report_tns > $out/summary.rpt
report_wns >> $out/summary.rpt
