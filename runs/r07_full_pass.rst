=======================
r07: full pass to GDS
=======================

The RTL of commit 590bd28 was synthesised and taken to GDS with the flow of commit 8213782, at 8 threads and
OR_SEED 7, and the whole sign-off was run on the result in both modes. The tree database came from the flow variant
that moves far port registers (r06, last section), copied into the base variant before global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - WNS / TNS at SS, func (ps)
     - Hold WNS at FF (ps)
     - Notes
   * - synthesis
     - 1 min 50 s
     - n/a
     - n/a
     - 57,884 cells
   * - placement with scan chains
     - 10 min 40 s
     - 0 / 0
     - n/a
     - 48% utilisation
   * - clock tree and repair
     - 5 min 27 s
     - +0.3 / 0
     - +15 (margin)
     - 5,785 hold buffers, port registers within 33.6 ps
   * - global route and repair
     - 11 min 42 s
     - -3.1 / -7.0
     - 0 misses
     - no overflow, 23.5% of the derated resources
   * - detailed route
     - 68 min 37 s
     - n/a
     - n/a
     - markers 26,958, 4,318, 3,517, 145, 16, 1, 1, 0
   * - final report, extracted
     - 4 min 27 s
     - -78.5 / -842.2
     - -9.0 (TNS -66.7)
     - 52% utilisation, 70,358 cells without fillers and taps

Detailed routing converged in eight passes. The extracted timing came out 75 ps worse than at global route. The worst
path is again a clock-gating check, the enable of ``u_aligner.g_entry[3].u_entry_gate``, and its last gate drives a
14 fF wire to the gate::

    902.2 v place8408/Y (BUFx6f_ASAP7_75t_L)        fanout 45, 67.7 fF
   1126.0 v _100354_/Y (OR3x2_ASAP7_75t_SL)        14.1 fF, 223.8 ps
   1138.6 v u_aligner.g_entry[3].u_entry_gate.u_cell/ENA
    -78.5     slack (VIOLATED)

The next group is the aligner's barrel-shift select into the output slice (``u_aligner.plan_offset[3]`` to
``u_out_slice.m_axis_tdata[26]``, -41.6 ps). Seven pins exceed the 320 ps slew limit by up to 19.6 ps.

Sign-off
========

``signoff run signoff/wfe.toml`` ran every check in both modes at SS, TT and FF, in 15 min at six jobs, with
``--record`` so that ``runs/signoff.csv`` holds its figures. Its last line::

    SIGNOFF FAIL wfe (not signed off): 25 passed; failed: rtl, slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, design, bench, coverage (100% of lines, 98.9% of branches), mutants, gatesim (synthesised and final
netlists, every run from three random starts and from all ones), size, equiv, structure, crossings, placement,
macros, grid, routing (no marker), power (109.4 mW on the workload, 83.1 mW of it the macros' estimates), ir (1.60%
on VDD, 1.27% on VSS, against 3%; estimates), drc (no marker outside the 15 rules that stock blocks break), lvs,
corners, parasitics, clocks (port registers on ``clk`` within 40.9 ps of their mean at SS against 47.05 ps, clock-pin
slew 55.7 ps at TT against 60 ps), sdc, constrained and exceptions.

The failures, each now a row of ``signoff/pending``::

    fail setup/func/SS: -0.078469 ns, u_aligner.position[6]$_SDFF_PN0_/QN to
         u_aligner.g_entry[3].u_entry_gate.u_cell/ENA; 86 of 19676 endpoints miss, by 0.8422 ns in all
    fail hold/func/FF: -0.006823 ns, u_reader.bank_raddr[3]$_DFF_P_/QN to g_bank[3].u_bank.u_macro/raddr_in[3];
         28 of 19631 endpoints miss, by 0.06186 ns in all
    fail slew/func/SS: 30 pins over; worst _076220_/B 0.3396 ns (at most 0.32)
    fail registers: 1625 of 9548 registers' next states differ from the RTL
    fail macros: 38 of 1724 macro inputs differ from the RTL

The hold misses are read addresses of the column banks, whose clock comes through the macro's own buffer string
78 ps after the launching flop's leaf at FF. The ``rtl`` check pairs registers by name: synthesis merged equal
registers (38 bank write-address bits, the length tracker's slot copies and a few aligner bits), and the unpacked
descriptor table, ``slot_filled`` and ``taken`` carry other names in the netlist, so 1,625 registers read inputs that
the check leaves free. ``equiv`` proves the final netlist equal to the synthesised one, and ``gatesim`` passes on
both, but the RTL match itself is not shown.

The shift mode also failed on the reset pins (setup -1.73 ns from ``rst_n`` into the ring node's copy of the main
reset state, removal -57 ps at the reset synchronisers), because the shift SDC left both pins free while the
one-period crossing bound applied. The tester holds both resets inactive while the chains shift, so the shift SDC
now sets them to 1 by case analysis and the crossing entry for the resets in shift mode is gone. Run again with
``--only slack,crossings``, shift mode has only the 28 hold misses that it shares with ``func``.

The project's own scripts (``make signoff-scripts selftest latency`` on this netlist and database) all passed:
scan shift through the 8 chains of 9,203 flops, x-propagation on the RTL and the final netlist, SLVT share 12.3% of
70,346 cells, utilisation 51.4% against the start target of 48%, latency 11, 11, 10 and 10 cycles at LANES 3 to 6,
and each bad case failed as it should.

Post-route ECO
==============

A first ECO on the routed database (``flow/scripts/eco.tcl``, ``make eco``) repaired on the extracted parasitics:
setup from -78.5 to +1.1 ps by 28 resized cells and one clone, hold to +2.0 ps with 70 buffers, 9 slew nets with 7
buffers. It then routed only the 839 nets on changed or moved cells over the old wires, and that detailed route
reported 1,088,319 markers at 30% of its first pass, both with and without the flow's routing-layer settings, so
it was stopped.

The second attempt destroyed every signal wire after the repair and routed the whole block again from a fresh
global route, at 6 threads (detailed route 27,596, 4,561, 3,668 and at last 0 markers). It came out far worse::

    [INFO FLW-0970] after the ECO: setup WNS -250.1 ps, TNS -45221.5 ps, hold WNS -13.4 ps
     1   23.9  561.7  249.7  954.9 ^ wire23818/Y (HB1xp67_ASAP7_75t_R)

The session had not applied the flow's list of cells not to use, so the slew repair put weak ``HB1xp67`` cells on
long wires, one of them 250 ps on the aligner's barrel-shift select. The script now applies that list first. It has
not been run again, so the ECO has no usable result yet, ``make signoff`` and the sign-off above stay on the database
before it, and the incremental reroute's markers are not explained.