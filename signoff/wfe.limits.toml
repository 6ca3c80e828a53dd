kind = "block"
kit = "asap7"

# planned size 47,000 cells; twice that as the ceiling
cells = 94000

[timing]
# crossings and asynchronous inputs settle within one main clock period
max_delay_ns = 0.941

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# input stream: column scan engine abuts on the west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# output stream: network fabric, farther off on the east edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# register ring, against ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_node_id*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# every other port in func: clocks, resets and scan
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power estimates for the drop analysis
[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram_256x128 = 3.0

# sustained workload: fields per lane per cycle, in percent
[[goal]]
figure = "bench_field_rate_pct"
min = 95

# outline at RTL freeze: 1.6:1 core sized for 48% starting utilisation, with its margin
[[goal]]
figure = "die_area_um2"
max = 35000
