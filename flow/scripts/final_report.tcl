# the same extraction at each corner, since the stock report reads it once
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

sta::redirect_file_begin $::env(REPORTS_DIR)/6_final_timing.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

source $::env(WFE_SCRIPTS)/clock_report.tcl
clock_report $::env(REPORTS_DIR)/6_final_clock.rpt
