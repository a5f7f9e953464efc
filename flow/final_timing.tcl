# TIMING AT EACH CORNER
# The stock report reads the extracted parasitics once; each corner reads them for itself here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
  report_checks -path_delay min_max -corner $corner -group_path_count 1 -format end
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format end \
  > $::env(REPORTS_DIR)/6_final_setup_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end \
  > $::env(REPORTS_DIR)/6_final_hold_ends.rpt
