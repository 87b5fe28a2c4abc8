# Worst input and output path slacks of the hand-off views at one corner
# and speed grade, in mode func. Run by openroad -exit -no_init with
#   MSU_VIEWS   the hand-off folder (brayer_msu.v and brayer_msu_CORNER.spef)
#   MSU_CORNER  slow or fast
#   MSU_GRADE   800 or 900
foreach name {MSU_VIEWS MSU_CORNER MSU_GRADE} {
  if {![info exists ::env($name)]} {
    error "port_slacks.tcl: $name is not set"
  }
}
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(MSU_VIEWS)
set corner $::env(MSU_CORNER)

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach name {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
              fakeram7_256x32 fakeregfile_32x46} {
  read_lef $platform/lef/$name.lef
}
set kit_corner [dict get {slow SS fast FF} $corner]
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set date [dict get {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} $group]
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date.lib*]
    if {[llength $found] != 1} {
      error "port_slacks.tcl: no single $group $vt $kit_corner library"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_verilog $views/brayer_msu.v
link_design brayer_msu
read_spef $views/brayer_msu_$corner.spef

# CONSTRAINTS
set ::SIGNOFF_MODE func
set ::MSU_GRADE $::env(MSU_GRADE)
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source $root/constraints/brayer_msu.sdc
set_propagated_clock [all_clocks]

# PORT PATHS
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {core_clk ring_clk}} {
    lappend inputs $port
  }
}
set check [expr {$corner eq "slow" ? "max" : "min"}]
foreach {side pins} [list input [list -from $inputs] output [list -to [all_outputs]]] {
  set ends [sta::find_timing_paths -path_delay $check {*}$pins -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "port_slacks.tcl: no $side path"
  }
  set end [lindex $ends 0]
  puts [format "port_slack %s %s %s %.1f %s %s" $::env(MSU_GRADE) $corner $side [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
