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
