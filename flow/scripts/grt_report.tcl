# After global route (POST_GLOBAL_ROUTE_TCL): the tree on global-route parasitics, before any detailed route.
# clock_report.tcl writes skew, latency, the port registers' spread from their clock's mean at both corners, the
# largest register clock-pin slew and the count over 45 ps at the slow corner.
source $::env(WFE_SCRIPTS)/clock_report.tcl
clock_report $::env(REPORTS_DIR)/5_1_grt_clock.rpt
