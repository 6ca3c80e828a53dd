======================================
r06: clock tree and global route rework
======================================

The RTL of commit d53ea15 was placed again with three flow changes and taken through the clock tree and global route,
at 8 threads and OR_SEED 7, to judge the changes before the full pass of r07. No detailed route was run.

* The flow SDC gives the paths from ``scan_en`` the shift-mode budget (``set_max_delay 8000``). In r04 repair after
  the tree started from -304 ps on ``SE`` pins, since the flow timed a pin that is held constant in both sign-off
  modes at 941 ps with 375 ps of input delay.
* The scan stitcher keeps the flops of one clock net together along each chain, so that neighbours share a clock
  gate and often a leaf buffer.
* The clock report reads each corner on its own. Its figures in r04 put the fast corner's earliest arrival beside
  the slow corner's latest, which read as 250 ps of skew between the gated and the free trees.

Cause of the r04 misses, read again
===================================

The gated subtrees are not early. With each corner read on its own, the mean arrival of every clock gate's flops at
SS lies between 397 and 450 ps and that of the 1,404 free flops at 420 ps (``flow/scripts/clock_report.tcl``
and a per-gate tally on the tree database). What fails is the clock-gating check itself. A gate sits at the root of
its subtree and is clocked 100 to 190 ps before the flops that launch its enable, the two trees meet only at the
``clk`` port, so there is no pessimism credit, and ``ICGx1_ASAP7_75t_R`` needs 57 to 70 ps of enable setup at SS.
The worst enable, of ``u_length.g_slot[8].slot_gate``, starts at ``u_aligner.avail_stale`` and runs through 16 cells::

    445.2 ^ u_aligner.avail_stale$_SDFF_PN1_/CLK (SDFHx1_ASAP7_75t_L)
   1110.1 ^ u_length.g_slot[8].slot_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
   1193.3 ^ u_length.g_slot[8].slot_gate.u_cell/CLK
    -70.6     library setup time
    -17.4     slack (VIOLATED)

The SLVT gate needs about 22 ps less setup at the same slew (Liberty tables of ``ICGx1_ASAP7_75t_SL``), so the
clock-tree hook now swaps every gate to it before the tree is built.

Hold margin after global route
==============================

With 15 ps of hold margin at every stage, global route found 893 hold endpoints under the margin, and the buffers it
added and legalised stood on setup paths. One path from ``u_packer.g_slice[2].g_stage.shifted`` to
``u_aligner.g_entry[1].entry_data[163]`` gained three hold buffers and a 142 ps wire. The same tree database routed
again with 5 ps of margin after global route (15 ps stay after the tree) came out as follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold endpoints repaired
     - Hold misses left
   * - tree and repair
     - +0.5
     - 0
     - 4,161 (6,008 buffers)
     - 0
   * - global route, 15 ps hold margin
     - -107.3
     - -1,063.4
     - 893
     - 5
   * - global route, 5 ps hold margin
     - -44.8
     - -74.6
     - 247
     - 3

The tree took 6,008 hold buffers, against about 12,900 in r04, with the chains kept by clock net. Global route had
no overflow (24.2% of the derated resources used, M2 and M3 at 35%). Port registers on ``clk`` lay within 42.3 ps of
their mean at SS and 17.8 ps at FF, and the largest register clock-pin slew was 43.5 ps.

The configuration now sets ``HOLD_SLACK_MARGIN`` to 5 ps and the tree hook sets 15 ps for its own repair.
