create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# shift mode holds every scan flop on its scan input and takes both resets straight from the pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# the tester holds both resets inactive while the chains shift, so no reset path is timed at the shift rate
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

source constraints/wfe_environment.sdc

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# main domain ports
set main_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$main -max 2000 $main_in
set_input_delay {*}$main -min 0 $main_in
set main_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid scan_out[*]}]
set_output_delay {*}$main -max 2000 $main_out
set_output_delay {*}$main -min 0 $main_out

# ring domain ports
set ring_in [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*] ring_rst_n scan_in[7]}]
set_input_delay {*}$ring -max 2000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 2000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out
