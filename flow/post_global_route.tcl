estimate_parasitics -global_routing
source $::env(MSU_FLOW_DIR)/report.tcl
msu_report 5_1_grt
