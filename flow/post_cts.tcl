# PORT BUDGETS FROM THE BUILT TREE
# The SDC counts port delays from the registers' mean clock arrival, which
# exists only once the tree is built, so it is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(MSU_SDC)
estimate_parasitics -placement

# TIMING REPAIR
source $::env(MSU_FLOW_DIR)/rules.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
