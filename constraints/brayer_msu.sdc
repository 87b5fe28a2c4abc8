# Times in ps and loads in fF, the units of the ASAP7 Liberty files.
# Mode: func or shift from sign-off, or "flow" for implementation, which times
# func with scan_en left free so that the shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(MSU_SDC_MODE)]} {
  set mode $::env(MSU_SDC_MODE)
} else {
  set mode func
}
if {$mode ni {func shift flow}} {
  error "brayer_msu.sdc: unknown mode $mode"
}

# SPEED GRADE
# One layout serves both grades of core_clk: 800 MHz (1250 ps) and 900 MHz
# (1111 ps, 10/9 ns rounded down). The port budgets stay in picoseconds at
# both, since the logic outside the block does not get faster.
if {[info exists ::MSU_GRADE]} {
  set grade $::MSU_GRADE
} elseif {[info exists ::env(MSU_GRADE)]} {
  set grade $::env(MSU_GRADE)
} else {
  set grade 800
}
if {![dict exists {800 1250 900 1111} $grade]} {
  error "brayer_msu.sdc: unknown speed grade $grade"
}
set grade_period [dict get {800 1250 900 1111} $grade]

# CLOCKS
set core_period [expr {$mode eq "shift" ? 10000 : $grade_period}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# The clock gates and every scan flop take scan_en on their test enable, so
# holding it selects the mode's paths: functional capture in func, the scan
# chains in shift.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# BOUNDARY LOADS
# The hand-off Liberty views are written with MSU_SDC_VIEW=abstract and no
# driving cell, because write_timing_model adds the driver's delay to every
# arc, the clock port's included.
if {![info exists ::env(MSU_SDC_VIEW)] || $::env(MSU_SDC_VIEW) ne "abstract"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a single typical view, so their own delays get 10% in place
# of the 5% that the corner libraries carry.
foreach macro {fakeram7_256x32 fakeregfile_32x46} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

set west_in  [get_ports {disp_valid disp_uop[*] rob_head[*] core_rst_n}]
set west_out [get_ports {disp_ready squash_valid squash_tag[*]}]
set east_out [get_ports {steer_valid steer_uop[*]}]
set north_in [get_ports {rpt_valid[*] rpt_data[*] credit_return[*]}]
set south_in [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set south_out [get_ports {ring_out_valid ring_out_data[*]}]
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_ring_in [get_ports {scan_in[8]}]
set scan_ring_out [get_ports {scan_out[8]}]

if {$mode eq "shift"} {
  set core_in_budget 4000
  set west_out_budget 4000
  set east_out_budget 4000
  set north_in_budget 4000
  set scan_in_budget 4000
  set scan_out_budget 4000
} else {
  set core_in_budget 500
  set west_out_budget 560
  set east_out_budget 680
  set north_in_budget 625
  set scan_in_budget 625
  set scan_out_budget 680
}

# West: dispatch, ROB head, squash
set_input_delay {*}$core_outside -max $core_in_budget $west_in
set_input_delay {*}$core_outside -min 0 $west_in
set_output_delay {*}$core_outside -max $west_out_budget $west_out
set_output_delay {*}$core_outside -min 0 $west_out

# East: steered groups
set_output_delay {*}$core_outside -max $east_out_budget $east_out
set_output_delay {*}$core_outside -min 0 $east_out

# North: slice reports, cluster credits
set_input_delay {*}$core_outside -max $north_in_budget $north_in
set_input_delay {*}$core_outside -min 0 $north_in

# South: register ring
set_input_delay {*}$ring_outside -max 4000 $south_in
set_input_delay {*}$ring_outside -min 0 $south_in
set_output_delay {*}$ring_outside -max 4000 $south_out
set_output_delay {*}$ring_outside -min 0 $south_out

# South: scan, eight core_clk chains and one ring_clk chain
set_input_delay {*}$core_outside -max $scan_in_budget $scan_core_in
set_input_delay {*}$core_outside -min 0 $scan_core_in
set_output_delay {*}$core_outside -max $scan_out_budget $scan_core_out
set_output_delay {*}$core_outside -min 0 $scan_core_out
set_input_delay {*}$ring_outside -max $scan_in_budget $scan_ring_in
set_input_delay {*}$ring_outside -min 0 $scan_ring_in
set_output_delay {*}$ring_outside -max $scan_out_budget $scan_ring_out
set_output_delay {*}$ring_outside -min 0 $scan_ring_out

# scan_en reaches the flops and clock gates of both clocks.
set_input_delay {*}$core_outside -max $scan_in_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max $scan_in_budget -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]

# In the flow mode scan_en is left free only so that the scan paths get hold
# repair. Its setup paths exist in no real mode (func holds it at 0, shift
# times it at 10 ns), and at one core period they would pull the repair toward the
# clock gates' enables and the ring flops, so they are not timed there.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}

# CLOCK CROSSINGS
# The configuration bundle and the counter snapshot cross between the clocks
# under a request and acknowledge handshake with two-flop synchronizers, and
# are held stable while the other side captures them. Bound every crossing
# path to one core period, from launch to capture without clock latency, so
# the captured data settles within one cycle of the synchronized request.
# The bound is the grade's core period in every mode.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Hold has no meaning between asynchronous clocks, and the handshake keeps the
# data stable around the capture edge.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
