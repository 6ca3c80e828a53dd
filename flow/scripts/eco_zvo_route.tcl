source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_zvo.odb 6_eco_zvo.sdc
set block [ord::get_db_block]
set start_time [clock seconds]

# routing as in the post-route ECO (eco_route.tcl): no net keeps the tree's double-spacing rule, a pin without an
# access point has its cell's nets routed again, and so have the nets in the markers that the router leaves
source $::env(WFE_SCRIPTS)/eco_route.tcl
eco_route_open $::env(REPORTS_DIR)/6_eco_zvo_rerouted.txt
eco_clear_ndr
eco_route $::env(REPORTS_DIR)/6_eco_zvo_drc.rpt
eco_route_close

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_zvo_antennas.log

# parasitics of the routed wires at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_zvo.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_zvo.spef
}
utl::info FLW 983 [format "after the ECO: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

# slack of the touched paths
set endpoint_file [open $::env(RESULTS_DIR)/6_eco_zvo_endpoints.txt]
set endpoint_pins [lmap name [split [string trim [read $endpoint_file]] \n] { get_pins [string map {[ ? ] ?} $name] }]
close $endpoint_file
sta::redirect_file_begin $::env(REPORTS_DIR)/6_eco_zvo_timing.rpt
report_checks -path_delay max -scenes slow -to $endpoint_pins -group_path_count 100 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -to $endpoint_pins -group_path_count 100 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -to $endpoint_pins -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -to $endpoint_pins -format full_clock_expanded -digits 1
sta::redirect_file_end

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 992 [format "routed and extracted in %.1f minutes" [expr {([clock seconds] - $start_time) / 60.0}]]
