source constraints/wfe_func.sdc

# the flow frees both test controls, so that the shift paths through scan_en get hold repair
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# test_mode is static in every mode, so its own paths into the reset trees are not timed here,
# while the paths from rst_n and ring_rst_n through the muxes it selects stay timed
set_false_path -from [get_ports test_mode]

# scan_en is held by case analysis in both sign-off modes and changes only between shift and capture, with the
# clocks at the shift rate, so the flow gives its paths the shift-mode budget and not 941 ps
set_max_delay 8000 -from [get_ports scan_en]

# repair splits nets of more than 24 loads, so that no long net keeps its far loads behind most of its resistance
set_max_fanout 24 [current_design]

# hold into the macros is repaired with 20 ps more than sign-off asks, since their input pins lose about 12 ps from
# global route to extraction and the column banks' clock buffers put their capture late
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set macro_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "is_register_clock == 1"]
  set_clock_uncertainty -hold 28 $macro_clocks
}
