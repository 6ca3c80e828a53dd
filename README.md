# wfe: wire-format row encoder

`wfe` serializes columnar batches into length-prefixed varint records. Columns arrive on a 512-bit AXI4-Stream,
eight 64-bit values of one column per beat, are stored in eight two-port column banks, encoded by four lanes
(zigzag, varint or fixed64, one-byte tag), packed into a four-macro record buffer and sent as records on a 256-bit
AXI4-Stream with the record length and group headers inserted. Column descriptors and the batch size are set over a
daisy-chained register ring. It is one of eight engines of an RPC and database offload chip, built flat in ASAP7 at
941 ps (1.0625 GHz) with OpenROAD-flow-scripts and the project's own Tcl hooks. Two revisions are delivered: the
base revision `wfe`, and `wfe_zvo`, which adds zero-value omission (CTRL bit 1) as an ECO on the frozen layout.

![placed and routed block, cells coloured by unit](runs/layout.png)

The picture is the routed base revision of run r13, try 4: the clean build's base layout before any post-route ECO,
drawn by the picture scripts of `make layout-picture` from that database: the die outline, the twelve macros as
labelled white boxes (column banks 0 to 7 on the west side, record buffer 0 to 3 against the north edge), the M6 and
M7 supply straps in light grey, and the standard cells filled by unit: ingest with the write rotator blue, row reader
with the read rotator orange, lanes green, packer red, length tracker purple, record-buffer logic olive, aligner cyan,
output slice pink, ring and registers brown, clock tree black, other buffers grey. A cell without its unit's name
takes the unit of the cells it connects to, so the colours are an approximation at unit boundaries. The gap between
record buffer macros 1 and 2 holds no cell since r13.

## Targets and results

Figures come from run r13 (records in [runs/](runs/index.rst)), try 4: the base layout that `make signoff` built
from a fresh clone at commit 9c77181 (RTL of commit 3dcfd9d), before its post-route ECO, read by a sign-off run
limited to slack, clocks, electrical and routing, unless the row names another run. Rows marked r12 come from the
recorded sign-off of r12, whose layout (r11's, after four ECO rounds) the repository cannot rebuild. The macros have
typical views only, so every timing, power and IR-drop figure that includes them is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock `clk` at SS, 0.63 V, 100 C, OCV 5% | 941 ps, setup slack >= 0 | **-49.5 ps, 124 of 19,976 endpoints** (aligner to output slice across the record buffer); r12: +4.7 ps | r13 |
| hold at FF, 8 ps uncertainty | >= 0 | **-3.0 ps, 20 endpoints**; r12: +1.8 ps | r13 |
| shift mode at 100 MHz | slack >= 0 | setup +767.1 ps, **hold -3.0 ps** | r13 |
| slew | 320 ps | **15 pins over at SS**, worst 462 ps; r12: none | r13 |
| clock-pin slew at TT | 60 ps | 58.27 ps, with no repair after routing (r11: 262.4 ps; r12: 40.8 ps after the ECO's leaf split) | r13 |
| port-register clock skew | 47.05 ps | 31.2 ps, every corner and mode (r12: 54.2 ps at SS) | r13 |
| field rate of the sustained workload | >= 95% | 100% | bench `test=workload`, r12 sign-off |
| first-byte latency | <= 11 cycles | 11 at LANES 3 and 4, 10 at LANES 5 and 6, so no margin at the built LANES 4 | `make latency` |
| outline | rectangle 1.6 : 1, die <= 35,000 um2 | core 230.742 x 144.180 um, die 34,907 um2, fixed since RTL freeze | r13 |
| starting utilisation | 48% at RTL freeze | 48.3% at the floorplan, 53% routed (17,533 um2) | r13 |
| SLVT share | <= 25% | 11.8% of 72,853 cells | r12 |
| static IR drop | <= 3% per rail | 1.60% (estimate) | r12 |
| signal layers | M1 to M7 | M2 to M7, no router marker, routing check passed | r13 |
| scan and clock gating | 8 chains, gating throughout | 8 chains, shift simulation passes; 88 clock gates | r12 |
| RTL match | every register proved | every register and macro input proved but 4 of 31,169 compare points, which rest on 20,000 random cycles | r12 |
| cell count | estimate 47,000; planned size 58,000 at LANES 4 (specification) | 58,123 synthesized; 72,746 placed and routed | r12, r13 |

## Status

**The design is not signed off, and release 1.0 is not cut.** Run r13 is the first build of both revisions from a
fresh clone by `make signoff`, with every fix that r11 and r12 found put in at its cause. It is not finished: its
base layout (try 4) meets every clock item of the sign-off command with no post-route repair, and misses setup by
49.5 ps, hold by 3.0 ps and the slew limit on 15 pins; its first ECO round made setup worse (-166.1 ps) and left
router markers. A fifth try, with global route repaired at 60 ps of setup margin, came out worse after extraction
(-91.0 ps), and its paths show two causes that a margin does not reach: about 43 ps of clock skew against the paths
from the aligner's plan-gate tree to the output slice's tree, and repair nets that grow when routed. The ECO round on
that layout, with a stricter long-net rule and a new reroute of leftover markers, was running when this README was
written. The `wfe_zvo` ECO, the views of both revisions and the
recorded sign-off runs of r13 have not run. The last recorded sign-off runs are r12's (below).

Closed: the specification and reference model, the RTL at full size, the self-checking testbench (coverage 100% of
lines and 98.9% of branches, mutants caught, passing on the synthesised and final netlists), the RTL match, the
constraints of both modes, the flow with its own floorplan, grid, scan, clock-tree and repair hooks, the clock tree
built whole in its stage (port-register skew and clock-pin slew pass at every corner on r13's base layout), the
flow's stages kept by content so that a stopped `make signoff` goes on from its last stage, routing, the hand-off
views of r12, and the project's own sign-off scripts (scan shift, four-state x-propagation, SLVT share, utilisation
and clock figures, latency), each shown to fail on a bad input. The 11-cycle latency is met with no cycle to spare at
`LANES` 4.

Open: setup, hold and slew of the r13 layout (above); LVS, DRC, power, IR drop and the full sign-off of r13, not yet
run on it; the r13 build of `wfe_zvo` and the views of both revisions. `signoff/pending` still holds r12's
port-skew rows, which r13's base layout passes (31.2 ps); they stay until a recorded run of r13 reads the final
layout.

RTL freeze is declared at commit 590bd28. Later RTL changes, each with its reason in runs r07 and r11, keep every
port cycle-exact (the port trace replays unchanged): the aligner's entry gates and shift-select copies, and
`(* keep *)` on registers duplicated on purpose.

## Revision wfe_zvo

Zero-value omission (CTRL bit 1) is specified in the specification and the interface document, reviewed (findings Z1
to Z7 in the design review), and built as patches in `eco/` that `make zvo-sources` applies to a copy of the frozen
sources. Its bench passes with the bit clear (every base run reproduces the base results) and set (omission runs,
random zero densities with stalls, the sustained workload with zeros at a field rate of 100%), with coverage 100% of
lines and 98.9% of branches and every mutant caught.

Its layout is the ECO of `make zvo` on the base revision's final database. On r12's database it added 105 cells and
moved none (goal at most 250): the new CTRL bit joins the ungated leaf of CTRL.enable and scan chain 4, the write
logic of CTRL.enable is copied for the new bit, and the zero tests of the lane lengths are new cells in free sites.
It was routed to no router marker in the ECO's own session, and its recorded sign-off (r12) is below. It has not yet
been built on r13's layout.

## Release 1.0

Release 1.0 is not cut. The recorded sign-off runs of r12 ended:

    SIGNOFF OPEN wfe (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN wfe_zvo (not signed off): 29 passed; open: clocks; not applicable: antenna, levels, faults, record

Their one open item, the port-register skew, is fixed at its cause in r13, but r12's layout cannot be rebuilt from
the repository and r13's has not closed timing, so neither can be released. `make signoff SIGNOFF_FLAGS=--record`
goes on with r13 from its last completed stage. The figures of this README come from commit 9c77181 (run r13,
try 4); the record of the run is [runs/r13_clean_build.rst](runs/r13_clean_build.rst).

## Use

Tools this project needs, all installed on the build machine: the `signoff` command (the project's sign-off),
Verilator 5, Icarus Verilog, Yosys with its built-in `read_slang`, OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, model self-test, unit tests, port trace, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make test` | the sign-off command on the sources alone |
| `make latency` | first-byte latency at every lane count |
| `make place`, `make cts`, `make grt`, `make route`, `make final`, `make eco` | the flow stage by stage into `build/flow`, then the post-route ECO in `ECO_ROUNDS` rounds (flow variants `eco1`, `eco2` and so on; `eco`, the final base layout, is a copy of the last); each stage is kept when its inputs' content is unchanged (`flow/scripts/stage.py`, stage times in `build/flow/stamps/times.txt`) |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both revisions into `build/views`; `make views-update` copies the LEF and Liberty into `views/` |
| `make zvo-sources`, `make zvo-test`, `make zvo` | the revision `wfe_zvo`: patched sources, its bench under the sign-off command, its layout by ECO |
| `make layout-picture` | the layout picture, from the final database |
| `make signoff` | both revisions from a clean checkout to GDS (the base flow, its ECO, the `wfe_zvo` ECO beside the base views) with their views, the sign-off command on each (side by side; `SIGNOFF_FLAGS=--record` records them), then the own scripts on each and their bad cases; a stopped run goes on from its last completed stage |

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
