# wfe: wire-format row encoder

`wfe` serializes columnar batches into length-prefixed varint records. Columns arrive on a 512-bit AXI4-Stream,
eight 64-bit values of one column per beat, are stored in eight two-port column banks, encoded by four lanes
(zigzag, varint or fixed64, one-byte tag), packed into a four-macro record buffer and sent as records on a 256-bit
AXI4-Stream with the record length and group headers inserted. Column descriptors and the batch size are set over a
daisy-chained register ring. It is one of eight engines of an RPC and database offload chip, built flat in ASAP7 at
941 ps (1.0625 GHz) with OpenROAD-flow-scripts and the project's own Tcl hooks. Two revisions are delivered: the
base revision `wfe`, and `wfe_zvo`, which adds zero-value omission (CTRL bit 1) as an ECO on the frozen layout.

![placed and routed block, cells coloured by unit](runs/layout.png)

The picture is the final base layout of run r15 (after its post-route ECO), drawn by `make layout-picture` from that
database: the die outline, the twelve macros as labelled white boxes (column banks 0 to 7 on the west side, record
buffer 0 to 3 against the north edge), the M6 and M7 supply straps in light grey, and the standard cells filled by
unit: ingest with the write rotator blue, row reader with the read rotator orange, lanes green, packer red, length
tracker purple, record-buffer logic olive, aligner cyan, output slice pink, ring and registers brown, clock tree
black, other buffers grey. A cell without its unit's name takes the unit of the cells it connects to, so the colours
are an approximation at unit boundaries. The gap between record buffer macros 1 and 2 holds no cell.

## Targets and results

Figures come from run r15 on the base revision (records in [runs/](runs/index.rst)): its final layout, built in a
fresh clone by `make signoff SIGNOFF_FLAGS=--record` (RTL of commit 79359fb, flow and constraints of commit e78a884),
and its recorded sign-off run at commit 6f366ac, unless the row names another source. The macros have typical views
only, so every timing, power and IR-drop figure that includes them is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clock `clk` at SS, 0.63 V, 100 C, OCV 5% | 941 ps, setup slack >= 0 | **-4.4 ps, 2 of 19,977 endpoints**, TNS -7.0 ps (aligner shift-select into output-slice data, across the record buffer) | r15 sign-off |
| hold, 8 ps uncertainty | >= 0 | **-7.1 ps at SS, -4.6 ps at TT, -1.6 ps at FF, on 1 endpoint** (`scan_in[6]` into the first flop of scan chain 6) | r15 sign-off |
| shift mode at 100 MHz | slack >= 0 | setup +768.9 ps, **hold -7.1 ps** (the same `scan_in[6]` path) | r15 sign-off |
| slew | 320 ps | 289.5 ps worst at SS, none over | r15 sign-off |
| clock-pin slew at TT | 60 ps | 34.5 ps | r15 sign-off |
| port-register clock skew | 47.05 ps | 39.6 ps at SS, every corner and mode | r15 sign-off |
| `clk` register skew | 80 ps at SS (design target) | **97.3 ps** (341.2 to 438.5 ps), 85.1 ps at FF (r14 87.8 and 60.3 ps) | floorplan figures, r15 |
| field rate of the sustained workload | >= 95% | 100% | bench `test=workload`, r15 sign-off |
| first-byte latency | <= 11 cycles | 11 at LANES 3 and 4, 10 at LANES 5 and 6, so no margin at the built LANES 4 | `make latency`, r15 |
| outline | rectangle 1.6 : 1, die <= 35,000 um2 | core 230.742 x 144.180 um, die 34,907 um2, fixed since RTL freeze | r15 sign-off |
| starting utilisation | 48% at RTL freeze | 48.6% at the floorplan, 52.1% final | floorplan figures, r15 |
| SLVT share | <= 25% | 11.9% of 70,932 cells | own script, r15 |
| static IR drop | <= 3% per rail | VDD 1.61%, VSS 1.27% (estimate) | r15 sign-off |
| signal layers | M1 to M7 | M2 to M7, no router marker, routing and LVS checks passed, DRC passed on 72 of 360 windows | r15 sign-off |
| scan and clock gating | 8 chains, gating throughout | 8 chains of 9,347 flops in all, shift simulation passes | own script, r15 |
| RTL match | every register proved | 9,715 of 9,719 registers proved, the rest with no difference in 64 random runs of 20,000 cycles | r15 sign-off |
| cell count | estimate 47,000; planned size 58,000 at LANES 4 (specification) | 58,732 synthesized, 70,932 placed and routed | r15 |
| power (workload, TT) | none | 110.2 mW (estimate) | r15 sign-off |

## Status

**The design is not signed off.** Run r15, a clean build of both revisions from a fresh clone after the main reset
was changed to assert at a `clk` edge, gave `SIGNOFF OPEN wfe` (28 groups passed, slack open) and `SIGNOFF OPEN
wfe_zvo` (29 passed, slack open). Setup misses by 4.4 ps at SS on 2 endpoints, and hold by 7.1 ps at SS on the
`scan_in[6]` port path, on both revisions. `wfe_zvo` misses hold at FF on one more scan path, by 0.5 ps. Each stands
in `signoff/pending` with its cause and the attempts at it. Release 1.1 is not cut yet, and release 1.0 (below)
remains the delivered release.

r15 against r14 (the record is [runs/r15_reset_at_clock_edge.rst](runs/r15_reset_at_clock_edge.rst)):

| Base revision, final layout | r14 | r15 |
|---|---|---|
| setup WNS at SS | -16.0 ps, 20 endpoints | -4.4 ps, 2 endpoints |
| hold WNS | -9.8 ps at FF, 26 endpoints | -7.1 ps at SS, 1 endpoint |
| worst setup at global route | -93.9 ps | -40.6 ps |
| base layout before its ECO, setup | -125.4 ps | -83.4 ps |
| `clk` register skew at SS, FF | 87.8, 60.3 ps | 97.3, 85.1 ps |
| `ring_clk` register skew at SS | 51.7 ps | 19.7 ps |

Closed: the specification and reference model, the RTL at full size, the self-checking testbench (passing on the
synthesised and final netlists, with coverage 100% of lines and 98.9% of branches and every mutant caught), the
main reset that asserts at a `clk` edge so that both stream handshakes change only at `clk` edges
(`make reset-ports`), the RTL match, the constraints of both modes, the flow with its own floorplan, grid, scan,
clock-tree and repair hooks, the clock tree balanced by the timer in its own stage (`flow/scripts/clock_balance.tcl`)
for both clocks, the fitted M3 and M7 capacitance at global route (`flow/scripts/layer_rc.tcl`), the ECO with fresh
estimates for the nets that it changes and its session's slack set beside extraction (`6_eco_correlation.rpt`), the
`wfe_zvo` ECO routed with no marker, the hand-off views of both revisions, and the project's own sign-off scripts
(scan shift, four-state x-propagation, SLVT share, utilisation and clock figures, latency), each shown to fail on a
bad input. The 11-cycle latency is met with no cycle to spare at `LANES` 4.

Open:

- setup and hold of both revisions (above). The setup paths cross the record buffer on long nets, which the ECO
  session reads up to 26 ps optimistic. The hold miss is the shortest path from `scan_in[6]`, which the flow's
  final report reads met, so the ECO round did not repair it.
- the target of 80 ps of global skew on `clk` registers: the tree stage ends with the leaves within 31 ps, but the
  final layout spreads them over 97.3 ps at SS, with the aligner's entry-gate subtrees latest (407.9 to 413.6 ps
  mean against 370.9 ps for all registers).
- `signoff run --release` was not run, since items are open.

RTL freeze is declared at commit 590bd28. Later RTL changes, each with its reason in runs r07, r11 and r15, keep every
port cycle-exact (the port trace replays unchanged): the aligner's entry gates and shift-select copies, and
`(* keep *)` on registers duplicated on purpose. The one exception is the main reset of r15, which closes both
stream handshakes at a `clk` edge, so the committed port trace changed in the cycle in which `rst_n` falls.

## Revision wfe_zvo

Zero-value omission (CTRL bit 1) is specified in the specification and the interface document, reviewed (findings Z1
to Z7 in the design review), and built as patches in `eco/` that `make zvo-sources` applies to a copy of the frozen
sources. Its bench passes with the bit clear (every base run reproduces the base results) and set (omission runs,
random zero densities with stalls, the sustained workload with zeros at a field rate of 100%), with coverage 100% of
lines and 98.9% of branches and every mutant caught.

Its layout is the ECO of `make zvo` on the base revision's final database. On r15's database it added 105 cells and
moved none (goal at most 250): the new CTRL bit joins the ungated leaf of CTRL.enable and scan chain 4, the write
logic of CTRL.enable is copied for the new bit, and the zero tests of the lane lengths are new cells in free sites,
legalised with two free sites on each side. The nets of the new cells and of their neighbours were routed again in
the ECO's own session (1,686 nets) with no router marker left. The layout carries the base layout's setup and hold
misses, and one more hold miss of 0.5 ps at FF on a scan path beside the new cells, whose wires the ECO routed again.

## Release 1.0

Release 1.0 is cut at the commit that adds this section, from run r13: the base layout of commit fab56d5 and the
`wfe_zvo` ECO on it, as `make signoff` built them from a fresh clone. **It is not signed off.** The recorded sign-off
runs ended:

    SIGNOFF OPEN wfe (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN wfe_zvo (not signed off): 29 passed; open: slack; not applicable: antenna, levels, faults, record

The open items, with their best figures and causes, are the rows of `signoff/pending`. The own scripts passed on
both revisions. `signoff run --release` was not run, since nothing may be open under it. The record of the run is
[runs/r13_clean_build.rst](runs/r13_clean_build.rst).

## Use

Tools this project needs, all installed on the build machine: the `signoff` command (the project's sign-off),
Verilator 5, Icarus Verilog, Yosys with its built-in `read_slang`, OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, model self-test, unit tests, port trace, handshakes through a main reset, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make test` | the sign-off command on the sources alone |
| `make latency` | first-byte latency at every lane count |
| `make reset-ports`, `make zvo-reset-ports` | `s_axis_tready` and `m_axis_tvalid` through a main reset that falls 60 to 880 ps after a clk edge: they may move only at clk edges and must be low from the third edge |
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
| `tests/` | unit tests, latency harness, port trace, reset handshake test, test inputs in `tests/cases/` |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | ORFS configuration, hook scripts, the post-route ECO and the view scripts |
| `eco/` | the revision `wfe_zvo` as patches on the frozen sources, and its make targets |
| `views/` | committed LEF abstracts and Liberty models, generated by `make views` |
| `scripts/` | latency, floorplan check and the own sign-off scripts (`signoff.mk` holds their targets) |
| `signoff/` | sign-off configurations of both revisions, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each |
