set reports $::env(REPORTS_DIR)

# nothing may be left unconstrained
with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  utl::error FLW 940 "the constraints leave endpoints or registers untimed"
}

# supplies of the cells that placement added
global_connect
source $::env(WFE_SCRIPTS)/supply.tcl
check_supplies

# timing at the slow corner with ideal clocks: the flow's constraints, then the functional mode
proc report_timing_to {file} {
  sta::redirect_file_begin $file
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout input_pin} -format full_clock_expanded -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -digits 1
  sta::redirect_file_end
}
report_timing_to $reports/3_place_timing_flow.rpt
set flow_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]

set_case_analysis 0 [get_ports {scan_en test_mode}]
report_timing_to $reports/3_place_timing_func.rpt
set func_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
unset_case_analysis [get_ports {scan_en test_mode}]

# threshold voltage share of the logic cells, taps left out
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} { dict incr counts $vt }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
utl::info FLW 941 [format "cells by threshold: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
utl::info FLW 942 [format "worst setup slack at the slow corner: %.1f ps in func, %.1f ps with the flow's constraints" \
  $func_slack $flow_slack]
