==================================================================
r12: post-route ECO in four rounds on the layout of r11
==================================================================

The base layout of r11 failed setup (-21.8 ps), hold (-1.8 ps), slew (14 pins), clock-pin slew (315 pins at up to
262.4 ps at TT) and port-register skew (62.2 ps against 47.05 ps). r12 closes them on the routed database of r11,
without a new placement, by the scripted ECO stage (``make eco``) in rounds: each round reads the extracted
parasitics of the round before, repairs, routes the changed nets and is extracted again by the stock final report.
Flow and ECO scripts of commit 9364159, except where a round below says that it ran an earlier version; the ECO's
router runs on twelve threads, pinned in ``flow/flow.mk``. The synthesized netlist and placement are r11's (RTL of commit 3dcfd9d).

Cause of the clock-pin slew
===========================

Read on r11's database with sign-off's TT parasitics: every pin over the limit hangs on a leaf of one of the aligner's
sixteen quarter-entry gates. The tree builder clusters sinks by diameter only on nets of 200 sinks or more (the
quarter gates have 64), so each quarter got a plain H-tree, and its leaf buffers were legalised into the 5 um channel
between record buffer macros 1 and 2 (x = 166 um), with their flops on both sides of the macros. One example::

    clknet_3_5_0_u_aligner.g_entry[3].g_part[1].part_clk   driver BUFx12f at (168.1, 107.5) um in the channel
      4 flops at x = 189 to 191 um, east of macro 2          wire 31.2 fF, pin slew 260.6 to 262.4 ps at TT

The placement estimate saw a 25 um straight wire; the router went round the macro on M2 and M3. A rule that moved
every register behind a macro would have moved 891 pins on r11, most of them well inside the limit, so the ECO reads
the slew instead (``flow/scripts/clock_leaf_split.tcl``): a register clock pin over 45 ps at the slow corner (about
60 ps at TT) moves, with its neighbours within 12 um on the same side of every macro, to a new BUFx4 leaf buffer at
their centre, driven from the net above the old leaf, which runs on the upper clock layers over the macros.

Rounds
======

.. list-table::
   :header-rows: 1

   * - Round (variant)
     - Start (flow report, slow corner)
     - Changes
     - Router markers by pass
     - Extracted after the round
   * - 1 (eco1)
     - setup -21.8 ps, TNS -203.2, hold -6.3, 14 slew misses
     - 57 leaves split: 436 pins to 79 new leaf buffers; repair_design 30 buffers; setup 4 resized, 4 pin swaps;
       21 hold buffers; 137 cells changed, 3,024 nets routed again
     - 8,256, 837; DRT-1231, restart; 9,123, 1,675, 1,411, 844, then 837 to the 64th pass
     - setup -24.6 ps, TNS -423.2; hold -3.8; every clock pin at or under 50 ps at SS
   * - 2 (eco2)
     - setup -24.6, hold -3.8, 0 slew misses
     - 1 leaf split (11 pins, 2 buffers); setup 7 resized, 2 pin swaps; 4 hold buffers; 13 cells changed,
       494 nets; 184 nets lose the tree's non-default rule
     - 2,064, 82, 53, 10, 9, 9, 0
     - setup -26.0 ps, TNS -158.8; hold +3.5
   * - 3 (eco3)
     - setup -26.0, hold +3.5
     - 6 buffers half way on long connections of failing paths; 6 cells changed, 123 nets
     - 1,069, 99, 76, 2, 2, 0
     - setup +4.2 ps, TNS 0; hold +3.2
   * - 4 (eco)
     - setup +4.2, hold +3.2
     - port registers far from their group's mean: 1 moved to another leaf, 3 to BUFx12f leaf buffers beside
       their gates; 9 hold buffers; 12 cells changed, 221 nets
     - 945, then 14, 1, 1, 0
     - setup +4.7 ps, TNS 0; hold +1.8

Round 1: the router's last 837 markers
--------------------------------------

In round 1 the router reached 837 markers in its second pass and then did no more work on them for 62 passes (each
pass 0 s). 353 of them were metal spacing on clock nets on M1 and M2, 253 of those against the supply rails, as in
r11's ECO (372 of 580); the rest were shorts, end-of-line keep-outs and rechecks on M2 and M3 among signal nets. The
clock nets carry the tree builder's double-spacing rule, which the router applies to their existing wires beside the
rails. From round 2 on, every net drops that rule before the route (``eco_clear_ndr`` in
``flow/scripts/eco_route.tcl``; sign-off's deck checks the kit's spacing), and the nets named in any marker that is
left lose their wires and are routed again, twice at most. Round 2 went from round 1's 837 markers to none, so the
rule was the cause of the clock markers; the signal markers cleared in the same passes.

The router also stopped once in round 1, ten minutes into its third pass, on a pin of a cell the round had not
touched::

    [ERROR DRT-1231] Pin u_packer.g_head\[3\].slice\[27\]$_DFF_P_/SE does not have access point

It was the same pin as in r11's ECO. The retry freed that cell's nets and started again, which cost 18 minutes.

Round 1 ran the script before the rule removal and the marker rerouting were added; the later rounds ran them. A
rebuild from commit 9364159 runs them in round 1 as well, so its round 1 may end with fewer markers and its later
rounds may change other cells than the ones counted here.

Round 1 was stopped by hand after it had written its routed database: its script had been edited while it ran,
and OpenROAD reads its main script as it goes, so after the old script's last command it went on with a fragment of
the new one (a second detailed route of the finished database). The database it wrote before that is the one the
next round read.

Round 2: the repair was optimistic again
----------------------------------------

Round 2 repaired setup to +6.2 ps in its session, on the extracted parasitics of round 1, and came out at -26.0 ps.
Every failing path of round 2 runs through one net::

    u_aligner.shift_select[8] -> place11628 (BUFx3) -> _076244_ (OA211x2, 174.2 ps, 29.9 fF)
        -> _076245_ (AO21x1) ... -> u_out_slice.m_axis_tdata[59]         -26.0 ps, 17 endpoints

``_076244_`` stands at x = 145 um, west of record buffer macro 1, and its one load at x = 188.6 um, east of macro 2,
so the wire crosses both macros. The resizer did not buffer it (``RSZ-0075 makeBufferedNet failed``), and rerouting
the neighbours of the resized cells lengthened it. Round 3 therefore inserts a buffer half way on every connection of
a failing path whose load lies more than 30 um from its driver and arrives with more than 60 ps of slew
(``flow/scripts/eco_long_nets.tcl``); legalisation moves the buffer out of the macro to the nearest free site. Six
nets qualified, and setup came to +4.2 ps with no failing endpoint.

Sign-off of round 2 (trial)
---------------------------

A sign-off run on round 2's layout, from a scratch copy of the configuration that pointed at it (not committed),
passed every check but slack (the -26.0 ps above, 17 of 19,976 endpoints), record (figures not yet recorded) and
clocks, where only the port-register skew failed::

    fail port_skew/func/SS/clk: 0.089276 ns (at most 0.04705), u_aligner.g_entry[2].g_part[0].part_data[7]$_DFF_P_/CLK
      at 0.4406, mean 0.3514; 4 of 833 port registers over

The clock-pin slew, hold, slew, LVS, DRC, routing, equiv and rtl passed on the ECO's layout. part_data[7] is the last
register of a scan chain; its new leaf buffer hangs at the far end of its gate's first net, two buffer stages below
the gate.

Round 4: port registers
-----------------------

Each port register of ``clk`` more than 45 ps from the group's mean at the slow corner (sign-off's limit is
47.05 ps) moves to a leaf of its own gate within 30 um whose registers lie within 45 ps of the mean, or, if it is late
and its gate has no such leaf, to a leaf buffer of its own on the gate's output net (``flow/scripts/eco_port_leaves.tcl``).
A register never changes gate. On round 3's database this read four registers (offsets from a scratch session with
sign-off's constraints and the flow's extraction): ``u_aligner.g_entry[2].g_part[0].part_data[7]`` (+111 ps),
``u_aligner.g_entry[1].g_part[3].part_data[0]`` (+68.7 ps) and ``u_length.desc[64]`` (+69.7 ps) get leaf buffers on
their gates' nets, and ``u_main_reset.stage[1]`` (+47.0 ps) moves to a leaf nearer the mean.

.. list-table::
   :header-rows: 1

   * - Try
     - Leaf buffer
     - Result
   * - 35 ps threshold
     - BUFx4 half way to the register
     - moved dozens of output-slice registers that sign-off does not flag (116 clock nets changed in the scratch
       session); stopped before its route
   * - 45 ps threshold, first
     - BUFx4 half way to the register
     - setup +2.8 ps, hold -7.9 ps (TNS -68.1) in the flow's report: the gate drove half the wire, so every register
       behind it came later; part_data[7] still +84 ps in the scratch session. Not kept (variant ``eco4_first``);
       a fifth round to repair its hold was stopped in favour of the next try
   * - 45 ps threshold, kept
     - BUFx12f beside the gate
     - setup +4.7 ps, hold +1.8 ps in the flow's report; part_data[7] +52.2 ps in the scratch session

Sign-off of the kept try, slack, clocks and electrical only, from a scratch copy of the configuration that pointed
at it::

    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    FAIL  clocks       15 of 16 items passed
        fail port_skew/func/SS/clk: 0.054192 ns (at most 0.04705), u_length.held[52]$_SDFF_PP0_/CLK at 0.4064,
          mean 0.3522; 1 of 833 port registers over

part_data[7] now meets the limit at every corner, and TT and FF pass. The one register left, ``u_length.held[52]``,
is a port register through its scan input from ``scan_in[6]``; the round's list of port registers (the stream ports
and ``scan_out``, as in the tree hook) left out the registers behind ``scan_in``, which sign-off counts. Round 4 is
the last round of ``make eco``.

Sign-off of round 3 (first recorded run)
========================================

Before round 4 was tried, ``make eco`` ended with round 3, and a recorded run read its database. That run
(``signoff run signoff/wfe.toml --record``, views rebuilt from the same database first) ended::

    OPEN  clocks       13 of 16 items passed
        fail port_skew/func/SS/clk: 0.089386 ns (at most 0.04705), u_aligner.g_entry[2].g_part[0].part_data[7]$_DFF_P_/CLK
          at 0.4409, mean 0.3515; 4 of 833 port registers over
        fail port_skew/func/TT/clk: 0.063996 ns (at most 0.04705), ...; 1 of 833 port registers over
        fail port_skew/func/FF/clk: 0.050069 ns (at most 0.04705), ...; 1 of 833 port registers over
    SIGNOFF OPEN wfe (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (base layout)
     - r12 (after round 3)
   * - setup at SS, ``func``
     - -21.8 ps, 34 endpoints
     - +4.2 ps
   * - hold at FF, both modes
     - -1.8 ps, 2 endpoints
     - +3.2 ps
   * - slew over 320 ps
     - 14 pins
     - none
   * - clock-pin slew at TT (limit 60 ps)
     - 262.4 ps, 315 pins over
     - 40.8 ps
   * - port-register skew at SS (limit 47.05 ps)
     - 62.2 ps, 4 over
     - 89.4 ps, 4 over
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - placed cells, utilisation
     - 72,699, 52.9%
     - 72,841, 52.9%
   * - power at TT (estimate)
     - 110.7 mW
     - 110.6 mW
   * - IR drop (estimate)
     - 1.60% VDD
     - 1.60%

The own scripts on the same database (``make -k signoff-scripts selftest latency``) passed: scan shift (8 chains,
9,347 flops), x-propagation, SLVT share 11.8% of 72,841 cells, floorplan figures (utilisation 52.3%, ``clk``
insertion 361 ps and skew 170 ps at the slow corner), each self-test on its bad case, and the latency (11 cycles at
LANES 3 and 4, 10 at 5 and 6).

The port-register skew got worse than r11's 62.2 ps: part_data[7] moved in round 1 to a split leaf buffer that hangs
on its gate's first net. Round 4 above was made for it.

Sign-off of round 4 (the recorded run)
======================================

With round 4 as the last round of ``make eco``, the views were built again from its database (``make views-wfe
views-update-wfe``) and the recorded run read it::

    OPEN  clocks       15 of 16 items passed
        fail port_skew/func/SS/clk: 0.054192 ns (at most 0.04705), u_length.held[52]$_SDFF_PP0_/CLK at 0.4064,
          mean 0.3522; 1 of 833 port registers over
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN wfe (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12, round 3
     - r12, round 4 (recorded)
   * - setup at SS, ``func``
     - -21.8 ps
     - +4.2 ps
     - +4.7 ps
   * - setup at SS, ``shift``
     - met
     - +771.6 ps
     - +771.6 ps
   * - hold at FF, both modes
     - -1.8 ps
     - +3.2 ps
     - +1.8 ps
   * - clock-pin slew at TT
     - 262.4 ps
     - 40.8 ps
     - 40.8 ps
   * - port-register skew at SS
     - 62.2 ps, 4 over
     - 89.4 ps, 4 over
     - 54.2 ps, 1 over
   * - placed cells
     - 72,699
     - 72,841
     - 72,853
   * - power at TT, IR drop (estimates)
     - 110.7 mW, 1.60%
     - 110.6 mW, 1.60%
     - 110.6 mW, 1.60%

Not run on round 4: a second full sign-off, so the figures above are from this one run.

The own scripts on round 4's database (``make -k signoff-scripts selftest latency``): scan shift (8 chains, 9,347
flops), x-propagation, SLVT share 11.8% of 72,853 cells, floorplan figures (utilisation 52.3%, ``clk`` insertion
362 ps and skew 178 ps at the slow corner) passed, and each self-test failed on its bad case as it should.

wfe_zvo on the final base layout
================================

``make zvo`` ran the zero-value omission ECO on round 4's database. On r12's base netlist its first check stopped
it::

    [ERROR FLW-0987] _079457_ in the write logic of u_regs.enable also drives _079459_

The script had rewired the data input of CTRL.enable's write logic in place and refused a cell that also fed other
logic. It now copies that logic twice, once for CTRL.enable with the refusal on its data input and once for the new
bit, and leaves the original cells as they are (the frozen placement counts a removed cell as a change); the net
that drove CTRL.enable's D keeps only its driver, and its wire is destroyed. The ECO then added 105 cells and moved
none, with the new register in scan chain 4 after ``u_regs.desc_table[4][4]``::

    [INFO FLW-0990] 105 cells added, 0 moved, 396 nets to route again

First layout: routed in a session of its own
--------------------------------------------

The first layout routed the ECO in a second OpenROAD session that read the ECO's database. Its router went to no
marker, and its session read setup +4.7 ps, hold +1.8 ps after an extraction of its own, with the changed paths at
47 ps or more of setup slack. Its sign-off, stopped when the cause below was found, had passed lock, rebuilt,
placement, size, structure, grid, bench, design, frozen, coverage, crossings, parasitics, electrical, slack, corners
and macros, and failed lvs::

    fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS: on M2 at 128.814 28.737 um, ...

The GDS writer had warned 13 times on the same DEF::

    Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer M2 (20/0), ...)

The router of that session had left M2 segments a few nanometres long with no extension, such as
``( 70680 * ) ( 70677 * 0 )``, which the DEF reader of the GDS writer joined away. The post-route ECO, which routes
in the session of its incremental global route, left none, and its lvs passed. The wfe_zvo ECO now routes in its own
session the same way, and the route script of its own was removed. A first attempt of this layout, before the base
ECO's round 4, was stopped by the machine's memory limit while a base ECO round routed at the same time.

Second layout: routed in the ECO session
----------------------------------------

The second layout ran the same edits and routed them in the ECO's session (``make zvo``, twelve router threads): no
router marker, no warning from the GDS writer, and the final report read setup +4.7 ps and hold +1.8 ps, the base
revision's figures. Views were built from it (``make views-wfe_zvo views-update-wfe_zvo``), the configuration got
its ``[[rebuilt]]`` entries, and the recorded run (``signoff run signoff/wfe_zvo.toml --record``) ended::

    PASS  frozen       5 of 5 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  clocks       15 of 16 items passed
        fail port_skew/func/SS/clk: 0.05404 ns (at most 0.04705), u_length.held[52]$_SDFF_PP0_/CLK at 0.4066,
          mean 0.3525; 1 of 833 port registers over
    PASS  goals        3 of 3 items passed
    SIGNOFF OPEN wfe_zvo (not signed off): 29 passed; open: clocks; not applicable: antenna, levels, faults, record

Its figures: 58,180 synthesized cells, 105 ECO cells (goal at most 250), setup +4.7 ps, hold +1.8 ps, 112.7 mW at TT
(estimate), the bench's field rate 100% with the bit clear and set. The own scripts on its database passed: scan shift
through 8 chains of 9,348 flops (the changed chain included), x-propagation (the RTL half on the base RTL, the
netlist half on the revision's netlist), SLVT 11.7% of 72,958 cells, floorplan figures.

Not run: ``make signoff`` from an empty build folder end to end; its parts were run as described above, stage by
stage, with the ECO rounds reusing r11's routed database. ``signoff run --release`` was not run on either revision,
since the port-skew row stands in both.
