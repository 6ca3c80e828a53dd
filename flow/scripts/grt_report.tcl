# the tree on global-route parasitics, before any detailed route
source $::env(WFE_SCRIPTS)/clock_report.tcl
clock_report $::env(REPORTS_DIR)/5_1_grt_clock.rpt
