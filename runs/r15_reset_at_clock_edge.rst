=====================================================================
r15: main reset asserted at a clk edge, and both revisions laid again
=====================================================================

The main reset synchroniser of r14 cleared its flops from the pin, and ``s_axis_tready`` and ``m_axis_tvalid``
were gated with its output, so a falling ``rst_n`` moved both handshakes between two ``clk`` edges, inside the
setup and hold windows of neighbours that keep running through a reset of this engine alone. The main
synchroniser now samples ``rst_n`` with plain flops (``wfe_reset_sync`` with ``CLOCKED_ASSERT``), so the main
domain's reset and both handshakes change only at ``clk`` edges. The ring synchroniser keeps its asynchronous
clear, since ``ring_out_valid`` is a register that must be low from the first ``ring_clk`` edge after
``ring_rst_n`` falls. The RTL change needs a new layout, so r15 is one ``make signoff SIGNOFF_FLAGS=--record`` of
both revisions from a fresh clone with ``build/`` linked to an empty cache folder, at the pinned thread counts (8
for the flow, 12 for the ECO's router, 7 for each sign-off run). It is also the first run with the fitted M3 and M7
capacitance before global route and with ``ring_clk`` balanced in the tree stage (d45f3fa).

``make reset-ports`` drops ``rst_n`` 60, 250, 470, 700 and 880 ps after a ``clk`` edge with both handshakes high.
On the RTL of r14 it failed at every phase::

    RESET FAIL: delay 60 ps: s_axis_tready went to 0 at 671.464 ns, 60 ps after a clk edge, rst_n 0

and on the new RTL it passes, with both handshakes falling just after the second edge::

    RESET PASS: rst_n fell 60, 250, 470, 700 and 880 ps after a clk edge; s_axis_tready and m_axis_tvalid moved only at clk edges and were low from the third edge

The committed port trace differs from r14's in cycle 13493 alone (both handshakes 1 at the first edge after
``rst_n`` falls, where they were 0), apart from ``m_axis_tdata`` and ``m_axis_tkeep`` while ``m_axis_tvalid`` is
low, which two more cycles of the data registers change.

Tries and restarts
==================

Each try ran the same command in the same clone after ``git pull``. ``flow/scripts/stage.py`` kept every stage
whose inputs had not changed.

.. list-table::
   :header-rows: 1

   * - Try (commit)
     - Stages run
     - Outcome, and what changed
   * - 1 (eee2947)
     - synthesis (stopped)
     - both synchronisers asserted at a clock edge. The bench failed ``test=resets`` (``ring_out_valid high during
       the ring reset``), so the ring synchroniser keeps its asynchronous clear (79359fb)
   * - 2 (79359fb)
     - synthesis, floorplan, placement (failed)
     - ``[ERROR FLW-0940] the constraints leave endpoints or registers untimed`` on
       ``u_main_reset.stage[0]$_DFF_P_/D``. ``rst_n`` had no input delay, so the timer did not time the first flop's
       data pin from it, and the bound on ``rst_n`` covered nothing. CI failed at the same check. ``rst_n`` got an
       input delay at the registers' mean clock arrival (ba5b79d)
   * - 3 (ba5b79d)
     - synthesis to global route (stopped in detailed route)
     - global route read -222.8 ps on 1,126 endpoints, all behind ``rst_n``: in the flow's SDC, which leaves
       ``test_mode`` free, ``rst_n`` passes the test-mode reset mux to every clock-gate enable, and its input delay,
       referred to a register clock pin, added 439.6 ps of clock latency that ``-ignore_clock_latency`` does not
       remove. ``rst_n`` now starts at an ideal ``clk`` edge with no delay (e78a884). The path then read +546.4 ps
       on the same database
   * - 4 (e78a884 to d164831)
     - synthesis to the views of both revisions (stopped before sign-off)
     - the flow ran through in one go. The run was stopped after the views of ``wfe_zvo``, so that ``views/`` and
       ``signoff/pending`` could take the new layout's figures (d164831)
   * - 5 (d164831)
     - sign-off runs and own scripts
     - ``SIGNOFF FAIL wfe``: a hold miss at ``scan_in[6]`` that the final report had read met was not in
       ``signoff/pending``. ``wfe_zvo`` ended ``SIGNOFF OPEN``. The own scripts passed on both revisions
   * - 6 (6f366ac)
     - the two sign-off runs, by the commands of ``make signoff``
     - ``signoff/pending`` with the hold row of ``wfe`` and both endpoints of ``wfe_zvo``

Clock tree and global route
===========================

The tree stage balanced both clocks in its passes, ``clk`` to 9,240 leaves from 404.4 to 435.5 ps and ``ring_clk``
to 112 leaves from 147.7 to 165.2 ps at SS (r14: 51.2 ps of spread on ``ring_clk``). Global route, with the fitted
M3 and M7 capacitance, ended at -40.6 ps of setup (TNS -97.9 ps) on an aligner entry-gate enable, where r14 read
-93.9 ps after its last reroute. Its clock report read a setup skew of 256 ps on ``clk``, which counts the clock
gates' own pins. On the final layout the register leaves of ``clk`` spread over 97.3 ps at SS (r14 87.8 ps) and
85.1 ps at FF (r14 60.3 ps), with the aligner's entry-gate subtrees latest (mean 407.9 to 413.6 ps against 370.9 ps
for all registers, ``build/checks/floorplan_figures/subtrees_slow.txt``). The spread grows between the tree stage
and the final layout in the aligner, where the clock nets run beside the record buffer, and was not traced further
in this run.

ECO
===

The base layout came out of detailed route with no marker, at -83.4 ps of setup (TNS -1,406.9 ps) and -0.6 ps of
hold in the final report (r14: -125.4 and +0.7 ps). The ECO round put 10 buffers on long connections and 80 on slow
nets, estimated the 119 nets that it changed, repaired, and routed 3,247 nets with no marker:

.. list-table::
   :header-rows: 1

   * - Point in the round
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - routed, extracted
     - -83.4
     - -1,406.9
     - -0.6
   * - after the ECO's own steps
     - -34.5
     - -187.7
     - -1.3
   * - after repair (session)
     - +13.0
     - 0
     - +3.2
   * - after routing, extracted
     - -4.4
     - -7.0
     - +0.8

``6_eco_correlation.rpt``: 48 of the 50 worst hold paths agree with extraction within 3 ps (median 0.6 ps, largest
4.7 ps), where r14 had 45, and 12 of the 50 worst setup paths (median 3.9 ps, largest 26.2 ps on
``u_out_slice.m_axis_tdata[120]``, which the session read at +21.8 ps and extraction at -4.4 ps). That path runs from
``u_aligner.shift_select[14]`` through a ``BUFx5`` with 21 loads and a ``BUFx16f`` across the record buffer.

wfe_zvo
=======

The ``wfe_zvo`` ECO added 105 cells, moved none, and routed 1,686 nets with no marker in 1,033 s. Its final report
reads the base layout's -4.4 ps of setup and -0.5 ps of hold at FF on the scan path from ``u_regs.group_field[0]`` to
``u_lanes.g_lane[0].u_lane.first_flags[2]``, which the ECO routed again beside its new cells.

Sign-off
========

::

    SIGNOFF OPEN wfe (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN wfe_zvo (not signed off): 29 passed; open: slack; not applicable: antenna, levels, faults, record

On the base revision setup misses by 4.4 ps at SS on 2 of 19,977 endpoints (TNS -7.0 ps). Hold misses on one
endpoint, ``scan_in[6]`` into the scan input of ``u_length.g_slot[9].slot[66]``, by 7.1 ps at SS, 4.6 ps at TT and
1.6 ps at FF, in both modes. The final report of the flow and a session with the func SDC and the delivered SPEF read
that path met (+6.0 ps at FF), so the ECO did not repair it; the difference between those sessions and sign-off on
this port was not traced in this run. Every other group passes: port-register skew 39.6 ps at SS (limit 47.05),
clock-pin slew 34.5 ps at TT (limit 60), slew 289.5 ps worst (limit 320), IR drop 1.61% and 1.27% (estimates),
routing, LVS, and DRC on 72 of 360 windows. ``wfe_zvo`` reads the same setup miss, the same port hold miss (-7.6 ps at
SS) and, at FF, its own scan-path miss. The own scripts pass on both revisions: scan shift through 8 chains of 9,347
flops, four-state simulation, SLVT share 11.9%, floorplan figures, latency 11 cycles at ``LANES`` 4.

.. list-table::
   :header-rows: 1

   * - Base revision
     - r14
     - r15
   * - setup WNS at SS, sign-off
     - -16.0 ps, 20 endpoints
     - -4.4 ps, 2 endpoints
   * - hold WNS, sign-off
     - -9.8 ps at FF, 26 endpoints
     - -7.1 ps at SS, 1 endpoint
   * - ``clk`` register skew at SS, FF
     - 87.8, 60.3 ps
     - 97.3, 85.1 ps
   * - ``ring_clk`` register skew at SS
     - 51.7 ps
     - 19.7 ps
   * - cells placed and routed
     - 71,172
     - 70,932

Stage times: synthesis 132 s, floorplan 125 s, placement 542 s, tree 395 s, global route 569 s, detailed route
3,508 s, final report 312 s, ECO round 1,218 s, ``wfe_zvo`` synthesis 109 s, ``wfe_zvo`` ECO 1,033 s, views 184 and
181 s, and about 20 minutes for the two sign-off runs side by side.

Open after r15
==============

- Setup -4.4 ps on the crossing paths that the ECO session reads up to 26 ps optimistic.
- Hold at ``scan_in[6]``, which sign-off reads 7.6 ps worse than the flow's sessions at FF.
- The ``clk`` register skew of the final layout, 97.3 ps at SS, over the 80 ps target.
