# wfe: wire-format row encoder

`wfe` serializes columnar batches into length-prefixed varint records. Columns arrive on a 512-bit AXI4-Stream,
eight 64-bit values of one column per beat, are stored in eight two-port column banks, encoded by four lanes
(zigzag, varint or fixed64, one-byte tag), packed into a four-macro record buffer and sent as records on a 256-bit
AXI4-Stream with the record length and group headers inserted. Column descriptors and the batch size are set over a
daisy-chained register ring. It is one of eight engines of an RPC and database offload chip, built flat in ASAP7 at
941 ps (1.0625 GHz) with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed layout](runs/layout.png)

The picture is the routed GDS of the full pass (r07), metal 2 to 7, drawn by `flow/scripts/layout_png.py`: the eight
column banks on the west side and the four record-buffer macros against the north edge show as gaps in the lower
metals, under the M5, M6 and M7 grid.

## Targets and results

Figures come from run r07 (RTL of commit 590bd28, flow of 8213782) and its full sign-off run, unless the row names
another run (records in [runs/](runs/index.rst)). The macros have typical views only, so every timing, power and
IR-drop figure that includes them is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock `clk` at SS, 0.63 V, 100 C, OCV 5% | 941 ps, setup slack >= 0 | -78.5 ps, 86 endpoints (global route -3.1 ps) | r07 |
| hold at FF, 8 ps uncertainty | >= 0 | -6.8 ps, 28 endpoints (bank read addresses) | r07 |
| shift mode at 100 MHz | slack >= 0 | the same 28 hold misses, setup met | r07 |
| slew | 320 ps | 30 pins over, worst 339.6 ps | r07 |
| field rate of the sustained workload | >= 95% | 100% | bench `test=workload` |
| first-byte latency | <= 11 cycles | 11 (LANES 3, 4), 10 (LANES 5, 6) | r07, `make latency` |
| starting utilisation | 48% | 47.9% placed; 52.0% routed | r05, r07 |
| outline | rectangle 1.6 : 1 | 230.7 x 144.2 um core | r07 |
| SLVT share | <= 25% | 12.3% of 70,346 cells | r07 |
| port-register clock skew | 47 ps | 40.9 ps at SS | r07 |
| clock-pin slew at TT | 60 ps | 55.7 ps | r07 |
| static IR drop | <= 3% per rail | 1.60% VDD, 1.27% VSS | r07 |
| signal layers | M1 to M7 | M2 to M7, no router or DRC marker | r07 |
| scan and clock gating | 8 chains, gating throughout | 8 chains of 1,150 or 1,151 flops, shift simulation passes; 76 clock gates | r07 |
| cell count | planned 47,000 | 57,817 synthesized, 70,346 placed | r07 |

## Status

The full flow runs from a clean checkout to GDS, and one whole sign-off run has been made in both modes (r07):
25 checks pass, and setup, hold, slew and the RTL match fail. Every miss stands in `signoff/pending` with its figure.
The design is not signed off.

RTL freeze is declared at commit 590bd28. The sign-off run found no functional fault in the RTL, and later changes
go to the bench, constraints and flow.

Closed: the specification and reference model, the RTL at full size, the self-checking testbench (eleven runs,
coverage 100% of lines and 98.9% of branches, mutants caught, passing on the synthesised and final netlists), the
constraints of both modes, the flow with its own floorplan, grid, scan, clock-tree and repair hooks, routing without
markers, LVS and DRC, IR drop, clock skew and slew, and the project's own sign-off scripts (scan shift, four-state
x-propagation, SLVT share, utilisation and clock figures, latency), each shown to fail on a bad input.

Open: the setup misses at the clock-gating checks of the aligner and in the aligner's barrel shift, the hold misses
at the bank read addresses, 30 slew misses, all left for a post-route ECO (`make eco`, on trial: its first two runs
did not give a usable database, see runs r07); the RTL match, which fails because synthesis merges equal registers and names some of them differently from
the RTL; no margin on the 11-cycle latency. The zero-value omission revision is not built.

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
