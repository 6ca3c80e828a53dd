# wfe: wire-format row encoder

`wfe` serializes columnar batches into length-prefixed varint records. Columns arrive on a 512-bit AXI4-Stream,
eight 64-bit values of one column per beat, are stored in eight two-port column banks, encoded by four lanes
(zigzag, varint or fixed64, one-byte tag), packed into a four-macro record buffer and sent as records on a 256-bit
AXI4-Stream with the record length and group headers inserted. Column descriptors and the batch size are set over a
daisy-chained register ring. It is one of eight engines of an RPC and database offload chip, built flat in ASAP7 at
941 ps (1.0625 GHz) with OpenROAD-flow-scripts and the project's own Tcl hooks. Two revisions are delivered: the
base revision `wfe`, and `wfe_zvo`, which adds zero-value omission (CTRL bit 1) as an ECO on the frozen layout.

![placed and routed block, cells coloured by unit](runs/layout.png)

The picture is the routed base revision (run r11), drawn by `make layout-picture`: the die outline, the twelve macros
as labelled white boxes (column banks 0 to 7 on the west side, record buffer 0 to 3 against the north edge), the M6
and M7 supply straps in light grey, and the standard cells filled by unit: ingest with the write rotator blue, row
reader with the read rotator orange, lanes green, packer red, length tracker purple, record-buffer logic olive,
aligner cyan, output slice pink, ring and registers brown, clock tree black, other buffers grey. A cell without its
unit's name takes the unit of the cells it connects to, so the colours are an approximation at unit boundaries.

## Targets and results

Figures come from run r11 (RTL of commit 3dcfd9d, flow of the same commit) and its sign-off runs, unless the row
names another run (records in [runs/](runs/index.rst)). The macros have typical views only, so every timing, power
and IR-drop figure that includes them is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock `clk` at SS, 0.63 V, 100 C, OCV 5% | 941 ps, setup slack >= 0 | -21.8 ps, 34 endpoints (r07: -78.5 ps); global route +14.2 ps | r11 |
| hold at FF, 8 ps uncertainty | >= 0 | -1.8 ps, 2 scan-input endpoints (r07: -6.8 ps, 28) | r11 |
| shift mode at 100 MHz | slack >= 0 | setup met, the same 2 hold misses | r11 |
| slew | 320 ps | 14 pins over, worst 401.5 ps | r11 |
| clock-pin slew at TT | 60 ps | 262.4 ps, 315 pins over (aligner entry flops; r07: 55.7 ps) | r11 |
| port-register clock skew | 47.05 ps | 62.2 ps, 4 of 833 registers over (r07: 40.9 ps) | r11 |
| field rate of the sustained workload | >= 95% | 100% | bench `test=workload`, r11 sign-off |
| first-byte latency | <= 11 cycles | 11 at LANES 3 and 4, 10 at LANES 5 and 6, so no margin at the built LANES 4 | `make latency` |
| outline | rectangle 1.6 : 1, die <= 35,000 um2 | core 230.742 x 144.180 um, die 34,907 um2, fixed since RTL freeze | r11 |
| starting utilisation | 48% at RTL freeze | 48.3% at the floorplan, 52.9% routed | r11 |
| SLVT share | <= 25% | 11.7% of 72,699 cells | r11 |
| static IR drop | <= 3% per rail | 1.60% VDD, 1.27% VSS (estimates) | r11 |
| signal layers | M1 to M7 | M2 to M7, no router or DRC marker | r11 |
| scan and clock gating | 8 chains, gating throughout | 8 chains, shift simulation passes (9,347 flops); 88 clock gates | r11 |
| RTL match | every register proved | 9,715 of 9,719 registers proved, 4 on 64 random runs without a difference; 1,724 of 1,724 macro inputs | r11 |
| cell count | estimate 47,000; planned size 58,000 at LANES 4 (specification) | 58,123 synthesized, 72,699 placed and routed | r11 |

## Status

Run r11 (commit 3dcfd9d) is the best routed base layout, and one whole sign-off run in both modes was made on it
(recorded in `runs/signoff.csv`). Setup, hold, slew, clock-pin slew and port-register skew fail, and every miss stands
in `signoff/pending` with its figure. **The design is not signed off.**

Closed: the specification and reference model, the RTL at full size, the self-checking testbench (coverage 100% of
lines and 98.9% of branches, mutants caught, passing on the synthesised and final netlists), the RTL match (the
synthesis hook keeps the registers that the RTL duplicates on purpose, and the descriptor table's names), the
constraints of both modes, the flow with its own floorplan, grid, scan, clock-tree and repair hooks, routing without
markers, LVS and DRC, IR drop, the post-route repair as a scripted stage with incremental routing, the hand-off views
of the base revision, and the project's own sign-off scripts (scan shift, four-state x-propagation, SLVT share,
utilisation and clock figures, latency), each shown to fail on a bad input. The 11-cycle latency is met with no cycle
to spare at `LANES` 4.

Open: setup on the aligner's data stage into the output slice (-21.8 ps); two scan-input hold misses (-1.8 ps); 14
slew misses; the clock-pin slew and port skew that the split aligner entry gates brought in r11, whose fix (one gate
per entry, or gated nets clustered by diameter) needs a new base run; the post-route ECO, which repairs on the
extracted parasitics but whose incremental route left 580 markers and whose buffers were judged without wire
parasitics (r11), so `make signoff` does not run it yet.

RTL freeze is declared at commit 590bd28. Later RTL changes, each with its reason in runs r07 and r11, keep every
port cycle-exact (the port trace replays unchanged): the aligner's entry gates and shift-select copies, and
`(* keep *)` on registers duplicated on purpose.

## Revision wfe_zvo

Zero-value omission (CTRL bit 1) is specified in the specification and the interface document, reviewed (findings Z1
to Z7 in the design review), and built as patches in `eco/` that `make zvo-sources` applies to a copy of the frozen
sources. Its bench passes with the bit clear (every base run reproduces the base results) and set (omission runs,
random zero densities with stalls, the sustained workload with zeros at a field rate of 100%), with coverage 100% of
lines and 98.9% of branches and every mutant caught. Its layout is not built yet: the ECO script on the routed base database (one flop on the leaf of
CTRL.enable and in a 1,150-flop chain, the zero tests as new cells, other cells locked) was tried on the layout of
r07, where it added 102 cells and moved none and `equiv` proved every register, but its routing has not finished,
so the `wfe_zvo` sign-off, its views and `signoff run --release` are open.

## Release 1.0

Release 1.0 is not cut. It needs both revisions signed off from a clean `make signoff`, and the base
revision's clock-pin slew, port skew, setup, hold and slew misses and the layout of `wfe_zvo` are open (see Status).
The figures of this README come from commit 3dcfd9d (run r11).

## Use

Tools this project needs, all installed on the build machine: the `signoff` command (the project's sign-off),
Verilator 5, Icarus Verilog, Yosys with its built-in `read_slang`, OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, model self-test, unit tests, port trace, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make test` | the sign-off command on the sources alone |
| `make latency` | first-byte latency at every lane count |
| `make place`, `make cts`, `make route`, `make final`, `make eco` | the flow stage by stage into `build/flow`, then the post-route repair (flow variant `eco`) |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both revisions into `build/views`; `make views-update` copies the LEF and Liberty into `views/` |
| `make zvo-sources`, `make zvo-test`, `make zvo` | the revision `wfe_zvo`: patched sources, its bench under the sign-off command, its layout by ECO |
| `make layout-picture` | the picture above, from the final database |
| `make signoff` | the layout from a clean checkout to GDS through the ECO and views, the full sign-off, then the own scripts and their bad cases |

`build/` may be a link to a cache folder; everything in it is rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `wfe` |
| `sim/` | simulation models of the two macros and of the clock-gate cells |
| `tb/` | reference model and top-level testbench |
| `tests/` | unit tests, latency harness, port trace, test inputs in `tests/cases/` |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | ORFS configuration, hook scripts, the post-route ECO and the view scripts |
| `eco/` | the revision `wfe_zvo` as patches on the frozen sources, and its make targets |
| `views/` | committed LEF abstracts and Liberty models, generated by `make views` |
| `scripts/` | latency, floorplan check and the own sign-off scripts (`signoff.mk` holds their targets) |
| `signoff/` | sign-off configurations of both revisions, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each |
