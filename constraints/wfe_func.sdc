create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# functional mode keeps scan shifting off and both reset synchronisers in the reset path
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/wfe_environment.sdc

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# input stream
set stream_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$main -max 375 $stream_in
set_input_delay {*}$main -min 0 $stream_in
set_output_delay {*}$main -max 375 [get_ports s_axis_tready]
set_output_delay {*}$main -min 0 [get_ports s_axis_tready]

# output stream
set stream_out [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$main -max 470 $stream_out
set_output_delay {*}$main -min 0 $stream_out
set_input_delay {*}$main -max 470 [get_ports m_axis_tready]
set_input_delay {*}$main -min 0 [get_ports m_axis_tready]

# register ring
set ring_in [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# scan and test controls
set test_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$main -max 375 $test_in
set_input_delay {*}$main -min 0 $test_in
# chain 7 starts in the ring domain
set_input_delay {*}$ring -max 375 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$main -max 375 [get_ports {scan_out[*]}]
set_output_delay {*}$main -min 0 [get_ports {scan_out[*]}]

# resets
# rst_n and ring_rst_n are asynchronous and reach only the first stage of their synchronisers, so they are
# bounded like a crossing and have no hold check. rst_n drives that flop's data pin, which the timer checks only
# from a clocked start, so it starts at an ideal clk edge with no delay and takes the whole bound. A start at the
# registers' mean clock arrival would add that latency, which the bound does not ignore.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 941 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
