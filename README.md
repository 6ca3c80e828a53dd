# wfe: wire-format row encoder

`wfe` serializes columnar batches into length-prefixed varint records. Columns arrive on a 512-bit AXI4-Stream,
eight 64-bit values of one column per beat, are stored in eight two-port column banks, encoded by four lanes
(zigzag, varint or fixed64, one-byte tag), packed into a four-macro record buffer and sent as records on a 256-bit
AXI4-Stream with the record length and group headers inserted. Column descriptors and the batch size are set over a
daisy-chained register ring. It is one of eight engines of an RPC and database offload chip, built flat in ASAP7 at
941 ps (1.0625 GHz) with OpenROAD-flow-scripts and the project's own Tcl hooks.

![layout after the clock tree](runs/layout.png)

The picture is the clock-tree database of the first full pass (r04), drawn by `flow/scripts/layout_png.py`: the eight
column banks on the west side, the four record-buffer macros against the north edge, under the M5, M6 and M7 grid.

## Targets and results

Each figure names the run that made it (records in [runs/](runs/index.rst)); r05 is commit d06bb5b, r04 is the RTL
of 255b584 with the flow of d06bb5b. The macros have typical views only, so every timing figure that includes them
is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock `clk` at SS, 0.63 V, 100 C, OCV 5% | 941 ps | placed +26.6 ps (r05); after the tree and global route -17.3 ps, TNS -59.8 ps (r04) | r05, r04 |
| hold at FF, 8 ps uncertainty | >= 0 | +11.1 ps after global route | r04 |
| field rate of the sustained workload | >= 95% | 100% | bench `test=workload` |
| first-byte latency | <= 11 cycles | 11 (LANES 3, 4), 10 (LANES 5, 6) | r03 |
| starting utilisation | 48% | 47.9% placed, 53.2% after repair | r05, r04 |
| outline | rectangle 1.6 : 1 | 230.7 x 144.2 um core | r05 |
| SLVT share | <= 25% | 16.6% placed | r05 |
| port-register clock skew | 47 ps | 39.7 ps after the tree | r04 |
| cell count | planned 47,000 | 57,652 synthesized (51,882 without buffers) | r01 |
| static IR drop | <= 3% per rail | not measured yet | |
| signal layers | M1 to M7 | M2 to M7, global route without overflow; detailed route unfinished | r04 |
| scan and clock gating | 8 chains, gating throughout | 8 chains of 1,150 or 1,151 flops, shift simulation passes; 76 clock gates | r04 |

## Status

Closed: the specification, reference model, RTL of every unit at full size, the self-checking testbench (eleven runs,
all passing, coverage 100% of lines and 98.9% of branches, mutants caught), the latency check, the constraints of both
modes, the flow to a placed and scan-stitched database that meets the placed-timing target, and the project's own
sign-off scripts (scan shift, x-propagation, SLVT share, clock figures), each shown to fail on a bad input.

Open, and listed in `signoff/pending`: the first full pass has reached global route with -17.3 ps of setup slack and
the clock-gating checks failing, detailed routing, GDS and the full sign-off run are not done, and the layout predates
the ring-node fix of 4b05c75. A beat transferred at the first clock edge of a main reset is discarded (design review
R19). The zero-value omission revision is not built. The design is not signed off.

## Use

Tools this project needs, all installed on the build machine: the `signoff` command (the project's sign-off),
Verilator 5, Icarus Verilog, Yosys with its built-in `read_slang`, OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, model self-test, unit tests, port trace, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make test` | the sign-off command on the sources alone |
| `make latency` | first-byte latency at every lane count |
| `make place`, `make cts`, `make route`, `make final`, `make views` | the flow stage by stage into `build/flow`, views into `build/views` |
| `make signoff` | the layout from a clean checkout to GDS and views, the full sign-off, then the own scripts and their bad cases |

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
| `scripts/` | latency, floorplan check and the own sign-off scripts (`signoff.mk` holds their targets) |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each |
