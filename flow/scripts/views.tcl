source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set views $::env(WFE_VIEWS)

read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $views/wfe_model.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# the model carries the tree's own latency, not the source's
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name wfe_$corner $views/wfe_$corner.lib

# layout views once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/wfe.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/wfe.v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $views/wfe.spef
}
