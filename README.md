# wfe: wire-format row encoder

`wfe` serializes columnar batches into length-prefixed varint records. Columns arrive on a 512-bit AXI4-Stream,
eight 64-bit values of one column per beat, are stored in eight two-port column banks, encoded by four lanes
(zigzag, varint or fixed64, one-byte tag), packed into a four-macro record buffer and sent as records on a 256-bit
AXI4-Stream with the record length and group headers inserted. Column descriptors and the batch size are set over a
daisy-chained register ring. It is one of eight engines of an RPC and database offload chip, built flat in ASAP7 at
941 ps (1.0625 GHz) with OpenROAD-flow-scripts and the project's own Tcl hooks.

![placed layout](runs/layout.png)

## Targets and results

Figures are from commit 255b584 unless a row says otherwise; each names the run that made it (records in
[runs/](runs/index.rst)). The macros have typical views only, so every timing and power figure that includes them
is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock `clk` at SS, 0.63 V, 100 C, OCV 5% | 941 ps | placed WNS +55.9 ps, TNS 0 (ideal clocks) | r02 |
| hold at FF, 8 ps uncertainty | >= 0 | -12.7 ps before the clock tree | r02 |
| field rate of the sustained workload | >= 95% | 100% | bench `test=workload` |
| first-byte latency | <= 11 cycles | 11 (LANES 3, 4), 10 (LANES 5, 6) | r03 |
| starting utilisation | 48% | 47.7% placed | r02 |
| outline | rectangle 1.6 : 1 | 230.9 x 144.5 um core | r02 |
| SLVT share | <= 25% | 18.6% placed | r02 |
| cell count | planned 47,000 | 57,652 synthesized (51,882 without buffers) | r01 |
| static IR drop | <= 3% per rail | not measured yet | |
| signal layers | M1 to M7 | M2 to M7 set; not routed yet | |
| scan | 8 chains, clock gating | scan flops swapped in, 76 clock gates; chains not stitched yet | r02 |

## Status

Closed: the specification, reference model, RTL of every unit at full size, the self-checking testbench (eleven runs,
all passing, with coverage and mutants in CI), the latency check, the constraints of both modes, and the flow to a
placed database that meets the placed-timing target.

Open, and listed in `signoff/pending`: scan stitching, the clock tree, routing, GDS and the full sign-off run; the
zero-value omission revision. The design is not signed off.

## Use

Tools this project needs, all installed on the build machine: the `signoff` command (the project's sign-off),
Verilator 5, Icarus Verilog, Yosys with its built-in `read_slang`, OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, model self-test, unit tests, port trace, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make test` | the sign-off command on the sources alone |
| `make latency` | first-byte latency at every lane count |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make signoff` | every level from a clean checkout to GDS, then the full sign-off |

`build/` may be a link to a cache folder; everything in it is rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `wfe` |
| `sim/` | simulation models of the two macros and of the clock-gate cell |
| `tb/` | reference model and top-level testbench |
| `tests/` | unit tests, latency harness, port trace, test inputs in `tests/cases/` |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | ORFS configuration and hook scripts |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each |
