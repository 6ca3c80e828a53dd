# propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# clock crossings
# the acknowledge and the main reset state reach the ring node through two-flop synchronisers, and the answer
# registers hold still while the acknowledge is high, so these paths need only settle within one main period
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# the request enters the main domain through a two-flop synchroniser, and the held frame stays stable while
# the request is high, so these paths take the same bound
set_max_delay -ignore_clock_latency 941 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macros come with a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
