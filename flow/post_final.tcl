# PARASITICS AT EACH CORNER
# The final report reads the SPEF once, which leaves the fast corner's hold
# a few ps off. It is read again for each corner before the summary.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(MSU_FLOW_DIR)/report.tcl
msu_report 6_final
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/paths_6_final.txt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/paths_6_final.txt
report_checks -path_delay max -fields {slew cap fanout} >> $::env(REPORTS_DIR)/paths_6_final.txt
