include = "signoff/wfe.limits.toml"
design = "design.json"
# the tools get twice their usual time on 57,000 cells and the hold buffers
patience = 2

[files]
synth = "build/flow/results/asap7/wfe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/wfe/eco/6_final.odb"
gds = "build/flow/results/asap7/wfe/eco/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/wfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfe_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset.stage"]
modes = ["func"]
reason = "rst_n is asynchronous and is sampled only by the first flop of the main domain's two-stage reset synchroniser, which asserts and releases the domain's reset at clk edges"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage"]
modes = ["func"]
reason = "ring_rst_n is asynchronous and clears only the ring domain's two-stage reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request"]
reason = "the ring request enters the main domain through a two-flop synchroniser, four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
reason = "the acknowledge returns to the ring domain through a two-flop synchroniser, four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_main_reset.stage[1]"]
reason = "the main domain's reset state reaches the ring node through a two-flop synchroniser on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_frame"]
reason = "the held frame stays stable while the request is high, and the main side captures it on the rise of its request synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_status", "u_regs.response_data"]
reason = "the answer stays stable while the acknowledge is high, and the ring side captures it once its acknowledge synchroniser rises"

[[crossing]]
scheme = "other"
from = ["scan_lockup"]
modes = ["shift"]
reason = "scan chain 7 passes from the ring domain's flops to the main domain's through the lockup latch, while both clocks shift in one phase"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch in scan chain 7 between the ring domain and the main domain. It is open while ring_clk is low, so the last ring bit holds across the main clock's edge."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched after placement"

# hand-off abstract and timing models, as make views writes them
[[rebuilt]]
committed = "views/wfe/wfe.lef"
built = "build/views/wfe/wfe.lef"

[[rebuilt]]
committed = "views/wfe/wfe_*.lib"
built = "build/views/wfe/wfe_*.lib"
