# wfe: wire-format row encoder

`wfe` serializes columnar batches into length-prefixed varint records. Columns arrive on a 512-bit AXI4-Stream,
eight 64-bit values of one column per beat, are stored in eight two-port column banks, encoded by four lanes
(zigzag, varint or fixed64, one-byte tag), packed into a four-macro record buffer and sent as records on a 256-bit
AXI4-Stream with the record length and group headers inserted. Column descriptors and the batch size are set over a
daisy-chained register ring. It is one of eight engines of an RPC and database offload chip, built flat in ASAP7 at
941 ps (1.0625 GHz) with OpenROAD-flow-scripts and the project's own Tcl hooks. Two revisions are delivered: the
base revision `wfe`, and `wfe_zvo`, which adds zero-value omission (CTRL bit 1) as an ECO on the frozen layout.

![placed and routed block, cells coloured by unit](runs/layout.png)

The picture is the routed base revision after its post-route ECO (run r12), drawn by `make layout-picture`: the die
outline, the twelve macros as labelled white boxes (column banks 0 to 7 on the west side, record buffer 0 to 3
against the north edge), the M6 and M7 supply straps in light grey, and the standard cells filled by unit: ingest
with the write rotator blue, row reader with the read rotator orange, lanes green, packer red, length tracker purple,
record-buffer logic olive, aligner cyan, output slice pink, ring and registers brown, clock tree black, other buffers
grey. A cell without its unit's name takes the unit of the cells it connects to, so the colours are an approximation
at unit boundaries.

## Targets and results

Figures of the base revision come from run r12 (the layout of r11, RTL of commit 3dcfd9d, after the four rounds of
the post-route ECO; flow and ECO scripts of commit 9364159) and its recorded sign-off run, unless the
row names another run (records in [runs/](runs/index.rst)). The macros have typical views only, so every timing,
power and IR-drop figure that includes them is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock `clk` at SS, 0.63 V, 100 C, OCV 5% | 941 ps, setup slack >= 0 | +4.7 ps (r11: -21.8 ps) | r12 |
| hold at FF, 8 ps uncertainty | >= 0 | +1.8 ps (r11: -1.8 ps) | r12 |
| shift mode at 100 MHz | slack >= 0 | setup +771.6 ps, hold +1.8 ps | r12 |
| slew | 320 ps | no pin over (r11: 14) | r12 |
| clock-pin slew at TT | 60 ps | 40.8 ps (r11: 262.4 ps) | r12 |
| port-register clock skew | 47.05 ps | **54.2 ps at SS, 1 of 833 registers over** (met at TT and FF; r11: 62.2 ps) | r12 |
| field rate of the sustained workload | >= 95% | 100% | bench `test=workload`, r12 sign-off |
| first-byte latency | <= 11 cycles | 11 at LANES 3 and 4, 10 at LANES 5 and 6, so no margin at the built LANES 4 | `make latency` |
| outline | rectangle 1.6 : 1, die <= 35,000 um2 | core 230.742 x 144.180 um, die 34,907 um2, fixed since RTL freeze | r12 |
| starting utilisation | 48% at RTL freeze | 48.3% at the floorplan, 52.9% routed | r11, r12 |
| SLVT share | <= 25% | 11.8% of 72,853 cells | r12 |
| static IR drop | <= 3% per rail | 1.60% (estimate) | r12 |
| signal layers | M1 to M7 | M2 to M7, no router or DRC marker | r12 |
| scan and clock gating | 8 chains, gating throughout | 8 chains, shift simulation passes; 88 clock gates | r12 |
| RTL match | every register proved | every register and macro input proved but 4 of 31,169 compare points, which rest on 20,000 random cycles | r12 |
| cell count | estimate 47,000; planned size 58,000 at LANES 4 (specification) | 58,123 synthesized, 72,853 placed and routed | r12 |

## Status

The base revision's layout of run r12 passes every check of the sign-off command but one: the clock skew of one
port register, `u_length.held[52]` behind `scan_in[6]`, 54.2 ps against 47.05 ps at SS. **The design is not signed
off.** The recorded run is named in the sign-off section below.

Closed: the specification and reference model, the RTL at full size, the self-checking testbench (coverage 100% of
lines and 98.9% of branches, mutants caught, passing on the synthesised and final netlists), the RTL match, the
constraints of both modes, the flow with its own floorplan, grid, scan, clock-tree and repair hooks, the post-route
ECO as a scripted stage in four rounds (clock leaves split by side of the record buffer macros, long connections
buffered, port registers moved to leaves nearer the mean, incremental routing to no marker), setup, hold, slew and clock-pin slew in both modes at every corner,
routing, LVS and DRC, IR drop, the hand-off views of the base revision, and the project's own sign-off scripts (scan
shift, four-state x-propagation, SLVT share, utilisation and clock figures, latency), each shown to fail on a bad
input. The 11-cycle latency is met with no cycle to spare at `LANES` 4.

Open: the port-register clock skew above (four attempts in runs r11 and r12, in `signoff/pending` with its figure
and the next step: the round's list of port registers left out those behind `scan_in`, which sign-off counts).

RTL freeze is declared at commit 590bd28. Later RTL changes, each with its reason in runs r07 and r11, keep every
port cycle-exact (the port trace replays unchanged): the aligner's entry gates and shift-select copies, and
`(* keep *)` on registers duplicated on purpose.

## Revision wfe_zvo

Zero-value omission (CTRL bit 1) is specified in the specification and the interface document, reviewed (findings Z1
to Z7 in the design review), and built as patches in `eco/` that `make zvo-sources` applies to a copy of the frozen
sources. Its bench passes with the bit clear (every base run reproduces the base results) and set (omission runs,
random zero densities with stalls, the sustained workload with zeros at a field rate of 100%), with coverage 100% of
lines and 98.9% of branches and every mutant caught.

Its layout is the ECO of `make zvo` on the base revision's final database of run r12: the new CTRL bit joins the
ungated leaf of CTRL.enable and scan chain 4, the write logic of CTRL.enable is copied for the new bit, the zero
tests of the lane lengths are new cells in free sites, and no cell of the base layout moves (105 cells added, 0
moved; goal at most 250). It is routed to no router marker in the ECO's own session, and the final report reads
the base revision's slack on it: setup +4.7 ps and hold +1.8 ps. Its sign-off is described under Release 1.0.

## Release 1.0

Release 1.0 is not cut: `signoff run --release` cannot pass on either revision while the base revision's port-register
skew (54.2 ps against 47.05 ps at SS, one register) stands in `signoff/pending`, and the `wfe_zvo` ECO leaves the base
clock tree as it is. The recorded sign-off runs of run r12 ended:

    SIGNOFF OPEN wfe (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN wfe_zvo (not signed off): 29 passed; open: clocks; not applicable: antenna, levels, faults, record

`make signoff` from a clean checkout builds both revisions to GDS with their views and runs the sign-off command and
the own scripts on each; in this round its parts were run stage by stage on r11's routed database (runs r12). The
figures of this README come from commit 9364159 (run r12).

## Use

Tools this project needs, all installed on the build machine: the `signoff` command (the project's sign-off),
Verilator 5, Icarus Verilog, Yosys with its built-in `read_slang`, OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, model self-test, unit tests, port trace, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make test` | the sign-off command on the sources alone |
| `make latency` | first-byte latency at every lane count |
| `make place`, `make cts`, `make route`, `make final`, `make eco` | the flow stage by stage into `build/flow`, then the post-route ECO in four rounds (flow variants `eco1`, `eco2`, `eco3`, and `eco`, the final base layout) |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both revisions into `build/views`; `make views-update` copies the LEF and Liberty into `views/` |
| `make zvo-sources`, `make zvo-test`, `make zvo` | the revision `wfe_zvo`: patched sources, its bench under the sign-off command, its layout by ECO |
| `make layout-picture` | the picture above, from the final database |
| `make signoff` | both revisions from a clean checkout to GDS (the base flow, its ECO, the `wfe_zvo` ECO) with their views, the sign-off command on each, then the own scripts on each and their bad cases |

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
