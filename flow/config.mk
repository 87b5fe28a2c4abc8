export DESIGN_NAME     = brayer_msu
export DESIGN_NICKNAME = brayer_msu
export PLATFORM        = asap7

MSU_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export MSU_FLOW_DIR = $(MSU_ROOT)/flow

# SOURCES
MSU_RTL_DIR ?= $(MSU_ROOT)/rtl
export VERILOG_FILES      = $(sort $(wildcard $(MSU_RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(MSU_ROOT)/constraints/brayer_msu.sdc

# Implementation times func with scan_en left free, so that the scan paths
# get hold repair; sign-off holds it by case analysis in each mode.
export MSU_SDC_MODE = flow

# The layout is built at the 900 MHz grade and signed off at both grades.
export MSU_GRADE = 900

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# CORNERS
# Synthesis maps at the slow corner. Placement and repair see both corners,
# and the macros' single view serves in both (flow.mk makes the fast copy).
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MSU_FAST_MACRO_LIBS)

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# The platform bars SDF* and ICG* and overwrites DONT_USE_CELLS from here, so
# flow.mk passes the list on make's command line: scan flops and clock gates
# are allowed, and DFFHQx4 and DFFLQx4 are barred because they have no scan twin.

# FLOORPLAN
# The core size is fixed since RTL freeze: 48% starting utilization of the
# scan netlist at an aspect ratio of 1.5 (doc/plan.rst, Outline).
export MSU_UTILIZATION  = 48
export MSU_ASPECT_RATIO = 1.5
export MSU_CORE_WIDTH   = 116.802
export MSU_CORE_HEIGHT  = 175.230
export MSU_CORE_MARGIN  = 1.08
export PRE_FLOORPLAN_TCL  = $(MSU_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(MSU_FLOW_DIR)/post_floorplan.tcl

export MACRO_PLACEMENT_TCL = $(MSU_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 1.0 1.0
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = $(MSU_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(MSU_FLOW_DIR)/post_pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M2

# PLACEMENT
export PLACE_DENSITY                      = 0.60
export GPL_TIMING_DRIVEN                  = 1
export GPL_ROUTABILITY_DRIVEN             = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_GLOBAL_PLACE_TCL = $(MSU_FLOW_DIR)/scan.tcl
export PRE_DETAIL_PLACE_TCL  = $(MSU_FLOW_DIR)/rules.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(MSU_FLOW_DIR)/rules.tcl

# REPAIR
# In route-1 the high-fanout data nets of the cycle-3 loop came out 30 to 37%
# more resistive after detailed routing than at global route (detours and
# vias), and setup slack fell by up to 45.5 ps; at a 50 ps margin every
# endpoint of that run would have met. Hold changed by at most -14 ps, so its
# margin is 15 ps (run route-1).
export SETUP_SLACK_MARGIN = 50
export HOLD_SLACK_MARGIN  = 15
export TNS_END_PERCENT    = 100

# Slew repair aims 20% under the limits, and 35% at global route (flow.mk).
# In route-3 one register output net (five pins) came out at up to 344 ps on
# the extracted layout, against the 320 ps limit.
export SLEW_MARGIN = 20

# CLOCK TREE
# Port budgets follow the built tree, so the SDC is read again after CTS and
# the repair runs from the own post-CTS hook.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(MSU_FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(MSU_FLOW_DIR)/post_cts.tcl
export MSU_SDC                = $(MSU_ROOT)/constraints/brayer_msu.sdc
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL  = $(MSU_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(MSU_FLOW_DIR)/post_global_route.tcl

# DETAILED ROUTE
# The hook of the flow's detailed-route step sets the route guides. With
# MSU_CLOCK_FIRST=1, the default, the route stage runs its own sessions
# instead (flow.mk), and the first, trunk_route.tcl, sources this script.
export PRE_DETAIL_ROUTE_TCL = $(MSU_FLOW_DIR)/detail_route.tcl

# FILL AND FINISH
# Fill and decap cells of the flops' Vt only. The register-file macros have
# no layout in the kit.
export FILL_CELLS            = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L \
                               DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L \
                               DECAPx10_ASAP7_75t_L
export GDS_ALLOW_EMPTY       = fake.*
export PRE_FINAL_REPORT_TCL  = $(MSU_FLOW_DIR)/final.tcl
export POST_FINAL_REPORT_TCL = $(MSU_FLOW_DIR)/post_final.tcl

export SKIP_REPORT_METRICS = 0
