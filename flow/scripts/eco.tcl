source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_routed.odb 6_routed.sdc
set block [ord::get_db_block]

# parasitics of the routed wires at both corners
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc slacks {stage} {
  utl::info FLW 970 [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

extract 6_routed
slacks "routed"

# repair on the extracted parasitics, with the flow's list of cells not to use; fillers come out so that
# buffers find room
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
repair_design -verbose
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin 2 -verbose
detailed_placement
check_placement -verbose

# every signal net is routed again from a fresh global route, since a detailed route over the old wires in a
# new session reported about a million markers in its first pass
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract 6_eco
slacks "after the ECO"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
