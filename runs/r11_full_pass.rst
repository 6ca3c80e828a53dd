=========================================
r11: full pass with the closure changes
=========================================

The whole flow from synthesis to GDS with every change of this round: the aligner's split entry gates and select
copies and the synthesis hook that keeps registers apart (RTL of commit 3dcfd9d, the same logic as bd41d66), the
frozen outline, the margins from r08 (fanout limit 24, 15 ps setup margin at global route, 15% slew and 10%
capacitance margin, 20 ps more hold at the macro clock pins), then the post-route repair (``make eco``) and the full
sign-off in both modes. Flow settings of commit 3dcfd9d, eight threads.

Base layout
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - r07
     - r11
   * - synthesized cells
     - 57,817
     - 58,135
   * - utilisation at the floorplan
     - 48.0%
     - 48.3%
   * - worst setup after placement
     - n/a
     - +43.3 ps
   * - hold buffers at the tree
     - 5,785
     - 7,399
   * - global route, after repair
     - -3.1 ps
     - +14.2 ps, TNS 0, hold +5.1 ps, 144 hold buffers
   * - utilisation at global route
     - 52%
     - 53%
   * - detailed route
     - 68 min, 0 markers
     - 68 min, 28,415 to 0 markers in eight passes
   * - extracted setup at SS (sign-off)
     - -78.5 ps, 86 endpoints, TNS -842 ps
     - -21.8 ps, 34 endpoints, TNS -203 ps
   * - extracted hold at FF (sign-off)
     - -6.8 ps, 28 endpoints
     - -1.8 ps, 2 scan-input endpoints
   * - slew over 320 ps at SS
     - 30 pins, worst 339.6 ps
     - 14 pins, worst 401.5 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 55.7 ps
     - 262.4 ps, 315 of 9,352 pins over
   * - port-register clock skew (limit 47.05 ps)
     - 40.9 ps
     - 62.2 ps, 4 of 833 registers over

The margins from r08 did what they were set for: global route now ends with positive slack, and the loss from
global route to extraction fell from 75 ps to 36 ps. The bank read addresses no longer miss hold. The worst setup
paths are still the aligner's data stage into the output slice::

    u_aligner.shift_select[8] -> u_out_slice.m_axis_tdata[59]                -21.8 ps
    u_aligner.g_entry[1].g_part[0].part_data[38] -> u_out_slice.m_axis_tdata[246]  -18.1 ps

The sign-off of the base layout passed lock, design, bench, coverage, mutants, size, structure, equiv, rtl (9,715
of 9,719 registers proved and the other 4 without a difference in 64 random runs, every macro input proved, against
1,624 registers unproved in r07), crossings, placement, macros, grid, lvs, drc, parasitics, corners, power, IR drop
(1.60% VDD, 1.27% VSS, estimates), routing, gatesim, sdc, constrained, exceptions and goals, and failed slack,
electrical and clocks as in the table.

The recorded sign-off run of the base layout, with the rows of ``signoff/pending``, ended::

    SIGNOFF OPEN wfe (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

Clock-pin slew, a regression of this run
========================================

::

    fail slew/func/TT: 262.37 ps (at most 60), u_aligner.g_entry[3].g_part[1].part_data[0]$_DFF_P_/CLK; 315 of 9352 pins over

Each aligner window entry now has four gates of 64 flops. The tree builder gave each gated net a small H-tree
(``clkbuf_0_...part_clk`` driving eight buffers of five or six flops each) without the sink clustering by diameter
that the larger nets get, and the flops of one quarter lie spread over the aligner, which wraps round the record
buffer macros. A BUFx12f driving five flops tens of micrometres apart on M2 and M3 gives 262 ps at TT. The split was
meant for the enables' clock-gating checks (class of r07), and it did remove them from the worst list, but the cost
in clock slew is not acceptable. The fix for the next base run is to return to one gate per entry, whose 257 flops
the tree builder clusters, or to cluster each gated net's sinks by diameter in the hook before the tree is built.
The port-register skew miss is the same cause: four of the 833 port registers are aligner entry flops at the tail of
a scan chain.

Post-route repair
=================

The ECO read the final report's SPEF and repaired the 14 slew misses (30 buffers), setup to +3.7 ps (12 cells
resized) and hold to +3.1 ps (5 buffers)::

    [INFO FLW-0970] routed: setup WNS -21.8 ps, TNS -203.2 ps, hold WNS -6.3 ps, 14 slew misses
    [INFO FLW-0971] 50 cells new, resized or moved, 780 cells with their neighbours, 1372 nets to route again

The first routing of these changes (cells within 0.5 um and one row as neighbours) stopped in its third pass on a pin
without an access point, and a fault in the script's retry (it looked the cell up without the escapes that the
database keeps in its names) ended the run. The second run (1 um and two rows, 1,372 nets) stopped on the same pin,
freed that cell's nets and routed again::

    [ERROR DRT-1231] Pin u_packer.g_head\[3\].slice\[27\]$_DFF_P_/SE does not have access point
    [INFO FLW-0972] no access point at u_packer.g_head\[3\].slice\[27\]$_DFF_P_/SE, 5 nets of its cell to route again

The second route went from 5,839 markers to 580 in six passes and then stayed at 580 until its 64th pass. 379 of
the 580 lie on clock nets that were routed again because they touch a neighbour of a changed cell, most of them
spacing to the supply rails on M1 and M2, where the clock's double-spacing rule meets the rails. The final report of
the repaired layout then read::

    worst slack max -21.7
    tns max -93.9
    worst slack min 3.1

.. list-table::
   :header-rows: 1

   * - Figure
     - Base r11
     - After the ECO
   * - setup at SS
     - -21.8 ps, TNS -203.2 ps
     - -21.7 ps, TNS -93.9 ps
   * - hold at FF
     - -6.3 ps (flow report)
     - +3.1 ps
   * - slew misses
     - 14
     - repaired in the session, not measured after the route
   * - router markers
     - 0
     - 580

The worst path (``u_aligner.shift_select[8]`` to ``u_out_slice.m_axis_tdata[59]``) is unchanged. In the session the
repair judged it met at +3.7 ps, but the buffers it inserted had no parasitics of their own (the SPEF covers only
the old nets, and the session warned ``EST-0027 no estimated parasitics``), so the fix was optimistic. The ECO layout
is therefore not used: sign-off and the views take the base layout of r11, and ``make signoff`` leaves the ECO out.
Two changes follow for the next ECO. The neighbours of a changed cell keep their clock wires (in the script now), and
the repair must time new nets on estimated parasitics, for example by repairing on global-route parasitics of the
changed nets within the incremental route, or by a second extraction and repair round.

Not checked: sign-off of the ECO layout, since its routing is not clean.
