source $::env(MSU_FLOW_DIR)/scan.tcl
source $::env(MSU_FLOW_DIR)/rules.tcl
source $::env(MSU_FLOW_DIR)/pins.tcl
