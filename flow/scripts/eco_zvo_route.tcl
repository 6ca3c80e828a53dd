source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_zvo.odb 6_eco_zvo.sdc
set block [ord::get_db_block]
set start_time [clock seconds]

# DRT-1231 can stop the router on a pin of an untouched net next to a new cell: that net is routed again too
set attempt 0
while {1} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_zvo_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {![llength $pins] || [incr attempt] > 3} { error $message }
  foreach {- name} $pins {
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
    set net [[$inst findITerm $pin_name] getNet]
    utl::info FLW 991 "DRT-1231 on $name: net [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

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
