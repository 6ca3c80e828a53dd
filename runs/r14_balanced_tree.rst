=========================================================================
r14: clock tree balanced by the timer, and ECO parasitics for changed nets
=========================================================================

Release 1.0 (run r13) missed setup by 24.8 ps and hold by 15.0 ps, and its ``clk`` tree spread over 152 ps at SS
on the final layout. r14 is one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone with ``build/`` linked
to an empty cache folder, at the pinned thread counts (8 for the flow, 12 for the ECO's router, 7 for each sign-off
run). Before it, the tree stage was reworked in trials on r13's placement, which r14 rebuilt byte for byte (the same
MD5 of ``3_place.odb``).

Tries and restarts
==================

Each try ran the same command in the same clone after ``git pull``. ``flow/scripts/stage.py`` kept every stage
whose inputs had not changed.

.. list-table::
   :header-rows: 1

   * - Try (commit)
     - Stages run
     - Outcome, and what changed
   * - 1 (3a22f5a)
     - synthesis, floorplan, placement, tree, global route (stopped)
     - placement equal to r13's. A trial of the same tree stage on r13's placement showed a packer write-data leaf
       180 ps late at global route (below), so the run was stopped in its global route
   * - 2 (570344e)
     - tree (stopped)
     - stopped a minute in, since ``clock_balance.tcl`` and ``eco_port_leaves.tcl`` were not inputs of the tree
       stage (acfe027)
   * - 3 (acfe027 to 28e4a60)
     - tree, global route, detailed route, final report, ECO round, ``wfe_zvo`` synthesis and ECO, views (stopped
       before sign-off)
     - the commits pulled during the try changed the ECO scripts (ad6b53e, e6007f6), each before the ECO began, the
       views script (4ab05c2), the floorplan figures and documents
   * - 4 (28e4a60)
     - sign-off runs and own scripts
     - every flow stage kept

The clock tree
==============

The tree builder builds each gated subtree apart and then balances them with delay buffers that it places by its
own characterization. On r13's placement it put 41 of them on ``clk``. Read by the timer with the tree stage's clock
wire estimate, the leaves of small gated groups (the length slots, the lane control registers) came 50 to 85 ps
after those of the large ones, and the register leaves spread over 114 ps at SS. The tree stage now

1. removes the builder's delay buffers,
2. moves a tree cell that is fed across a record buffer macro to the latest net on its own side of the same gated
   subtree that switches no later than its present input (19 cells on this placement),
3. gives the registers on a net that also drives tree cells leaf buffers of their own (15 pins, 6 buffers), so that
   every leaf can be delayed alone, and
4. delays each subtree whose leaves are all early at its highest node with a string of ``BUFx4_ASAP7_75t_L``, one
   stage for each 29 ps that its latest leaf lies before the latest register leaf of the clock, in three passes
   timed by the timer (541 buffers on this placement).

Trials of the tree stage on r13's placement, read by the same measure (SS, no derate, placement parasitics with the
tree stage's clock wire estimate):

.. list-table::
   :header-rows: 1

   * - Trial
     - ``clk`` register leaves (ps)
     - Skew (ps)
     - Note
   * - r13's tree
     - 315.6 to 429.3, mean 374.8
     - 113.7
     - the builder's delay buffers
   * - builder's delay buffers removed
     - 263.7 to 418.4, mean 341.9
     - 154.7
     - the ungated tree and small groups early, the packer write group latest
   * - balanced at every node, 20 ps a stage
     - 504.7 to 542.9
     - 38.3
     - a ``BUFx4`` stage takes 24.6 to 58.0 ps, 28.8 on average, so each pass overshot, and about 3,700 buffers
   * - balanced at tree cells, 29 ps a stage
     - 352.1 to 411.8, mean 396.9
     - 59.7
     - registers beside tree cells could not be delayed alone
   * - with the levelling of mixed nets
     - 382.0 to 411.8, mean 397.5
     - 29.8
     - the first levelling counted the builder's dummy loads as tree cells and moved 3,065 pins, so dummy loads are now left out

At global route the trial of this stage showed a leaf of the packer write group 180 ps late, 631.6 ps against a
mean of 418.4 ps (skew 242.8 ps). The write gate stands east of the record buffer and its subtree's upper buffers
west of it, at the centre of its sinks, so the net from ``clkbuf_1_1__f_u_packer.write_clk`` to a leaf east of the
macros crossed them a second time. Global route took it round them: 352 um of guides for a half perimeter of 85 um,
where r13 had 167 um. The tree stage now moves such cells to a net on their own side (step 2).

.. list-table::
   :header-rows: 1

   * - Floorplan figures, ``clk`` registers
     - r13 (ps)
     - r14 (ps)
   * - tree, SS: insertion, skew
     - 374.8, 113.7
     - 424.1, 33.9
   * - tree, FF
     - 213.0, 64.9
     - 241.9, 31.8
   * - global route, SS
     - 396.8, 151.2
     - 440.2, 76.1
   * - global route, FF
     - 228.1, 99.1
     - 251.8, 57.8
   * - final base layout before the ECO, SS
     - not measured
     - 381.8, 81.5
   * - final layout after the ECO, SS
     - 343, 152
     - 384.3, 87.8
   * - final layout after the ECO, FF
     - 202, 102
     - 224.8, 60.3

The gated subtrees' mean insertion delays lie from 420.6 to 457.5 ps at SS at global route
(``build/checks/floorplan_figures/subtrees_slow.txt``). The tree stage inserted 5,756 hold buffers (r13 6,980), and
most of them are in strings in front of scan inputs, which the flow's SDC times at the main clock with 15 ps of
margin in this stage. The ``ring_clk`` tree lost the builder's three delay buffers and was not balanced in r14, so
its registers spread over 51.2 ps at SS at the tree (r13: 5.0 ps). Its period is 10 ns, and its hold and port
budgets are met by wide margins, but it is a regression, and the tree stage balances ``ring_clk`` too from the next
run on.

Global route and extraction
===========================

On r13's final base layout the long nets of the 10 worst setup paths were routed on the layers that global route
had assigned them (``report_wire_length -global_route -detailed_route``), but extraction gave them more capacitance
than global route's layer values: the M6 and M7 net from ``wire25254`` that crosses the record buffer has 26.7 fF
extracted against 17.6 fF estimated over 111 um. A fit of the extracted capacitance of all 5,587 routed nets longer
than 20 um against their routed length on each layer gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - Extraction (fF/um)
     - Global route (fF/um)
   * - M2
     - 0.179
     - 0.185
   * - M3
     - 0.179
     - 0.154
   * - M4
     - 0.193
     - 0.189
   * - M5
     - 0.179
     - 0.172
   * - M6
     - 0.178
     - 0.176
   * - M7
     - 0.187
     - 0.147

The worst path of r13 read -49.5 ps extracted and -3.9 ps on global route's estimate of the same routed database.
The difference lies in the long-wire stages (68.2 against 57.0 ps behind ``wire25254``, 66.5 against 47.3 ps behind
``place10470``). The resistance of each layer was not compared. r14 still uses the platform's layer values; the
next run sets M3 and M7 to the fitted capacitance before global route.

ECO
===

The base layout came out of detailed route with no marker and read -125.4 ps of setup (TNS -4,778.6 ps) and +0.7 ps
of hold in the final report, against -49.5 and -7.7 ps for r13's. Its worst path has the aligner's shift-select
register launched 74 ps after the output slice's register that captures it (422.8 against 348.5 ps), and a
``BUFx2`` repair buffer left by global route's last incremental reroute driving 38.5 fF at 255 ps of slew. Global
route had read that path at -93.9 ps after its own repair had ended at +15.0 ps, since the reroute of the cells that
legalisation moved after the repair detoured that net.

The ECO round (``eco1``) split 1 clock leaf over 45 ps of slew, put 2 buffers on long connections and 39 repeaters on
27 slow nets, and then, with fresh estimates of the 59 nets that those steps changed and extracted parasitics on
every other net, read:

.. list-table::
   :header-rows: 1

   * - Point in the round
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - routed, extracted
     - -125.4
     - -4,778.6
     - +0.7
   * - after the ECO's own steps
     - -30.2
     - -527.4
     - +0.7
   * - after repair (session)
     - +10.2
     - 0
     - +4.2
   * - after routing, extracted
     - -16.0
     - -114.0
     - -9.8

The repair resized 52 cells (41 to another threshold voltage), added 7 buffers and 4 hold buffers, and the round
routed 3,021 nets (those of 109 changed cells and of their 1,761 neighbours) with no marker left, in 1,889 s.
``6_eco_correlation.rpt`` sets the session's slack on its 50 worst setup and 50 worst hold paths beside the
extracted slack of the same paths: 45 of the 50 hold paths agree within 3 ps (median 0.2 ps), and 14 of the 50
setup paths (median 6.2 ps, largest 33.5 ps on ``u_out_slice.m_axis_tdata[126]``). The setup paths that disagree
run through nets that the round changed and that cross the record buffer, whose estimate takes the platform's
layer values (above). The hold paths that disagree end on ``u_packer.wr_data[142]`` to ``[159]`` and read 15 ps less
after extraction.

.. list-table::
   :header-rows: 1

   * - Base revision
     - r13 (ps)
     - r14 (ps)
   * - setup WNS at SS, final report after the ECO
     - -24.8
     - -16.0
   * - hold WNS at FF
     - -15.0
     - -9.8
   * - ``clk`` register skew at SS, floorplan figures
     - 152
     - 87.8
   * - ``clk`` register skew at FF
     - 102
     - 60.3
   * - ``clk`` mean insertion at SS
     - 343
     - 384.3

The second ECO round of r13 stopped with GRT-0116 in its incremental global route, and no congestion report was
written. The round was run again on r13's first ECO layout up to the end of that global route, with congestion
allowed: the router's congestion markers, kept in the database, show 27 overflowing gcells at its fifth iteration
and 3 at its tenth, each one horizontal track over (capacity 6, usage 7), over record buffer macros 1 and 2 at
(148.8, 107.7), (180.1, 107.7) and (186.4, 103.2) um. The macros block M1 to M4, so M6 is the only horizontal layer
over them, and the round rerouted 5,729 nets, those of 323 changed cells and of their 4,301 neighbours, many of which
cross the macros. The incremental global route now allows congestion, writes its markers, and leaves the rest to
the detailed route.

wfe_zvo
=======

The ``wfe_zvo`` ECO on r14's final base layout added 105 cells and moved none. Its new cells were legalised with two
free sites on each side, and the signal nets of their neighbours lost their wires with the cells' own: 1,625 nets
were routed again (r13: the cells' own nets only). The detailed route ended with no marker after its first run
(2,207, 78, 70, 11, 11 and 0 violations by iteration), where r13's left 27 after three reroutes, and the stage took
1,547 s against 4,114 s. Its final report reads the base layout's figures, -16.0 ps of setup and -9.8 ps of hold.

Sign-off
========

The run was stopped once more after the views of ``wfe_zvo`` were built, so that ``views/`` and ``signoff/pending``
could take that layout's views and the base layout's figures from its final report (738708e, 28e4a60), and the same
command was made again: it kept every flow stage and ran only the two recorded sign-off runs and the own scripts.

::

    SIGNOFF OPEN wfe (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN wfe_zvo (not signed off): 29 passed; open: slack; not applicable: antenna, levels, faults, record

On the base revision setup misses by 16.0 ps at SS on 20 of 19,976 endpoints (TNS -114 ps), hold by 9.8 ps at FF on
26 endpoints and by 0.5 ps at TT on 1. Every other group passes: port-register skew 26.5 ps at SS (limit 47.05),
clock-pin slew 37.9 ps at TT (limit 60), slew 275.7 ps worst (limit 320), IR drop 1.61% and 1.32% (estimates),
routing, LVS, and DRC on 72 of 360 windows. ``wfe_zvo`` reads the same misses (20 and 26 endpoints) and passes its
``frozen`` check with no change to the clock tree, pins, outline or placement.

Stage times: synthesis 119 s, floorplan 110 s, placement 548 s, tree 554 s, global route 949 s, detailed route
5,279 s, final report 432 s, ECO round 1,889 s, ``wfe_zvo`` synthesis 165 s, ``wfe_zvo`` ECO 1,547 s, views 298 and
386 s, and about 20 minutes for the two sign-off runs side by side.

Open after r14
==============

- Setup -16.0 ps and hold -9.8 ps on both revisions, with their causes above: the crossing paths whose long M7 nets
  the estimates read light, and the packer write-data hold paths that the ECO session reads 15 ps optimistic.
- The ``clk`` register skew of the final layout is 87.8 ps at SS, over the 80 ps target. The ECO round raised it from
  81.5 ps. The latest subtrees are the aligner's entry gates (411.8 ps mean) and the earliest the packer head group
  (364.3 ps).
- ``ring_clk`` is not balanced (51.7 ps of skew at SS).
- The layer capacitance fit and the ``ring_clk`` balance are committed for the next run and were not run in r14.
