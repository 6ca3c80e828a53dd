=========================
r04: first full pass
=========================

The placed design of r02 (RTL of commit 255b584) was taken through scan stitching, the clock tree, post-tree repair,
global route and detailed route with the hooks of commit d06bb5b, at 8 threads and OR_SEED 7. Detailed routing had
not finished when this record was written, so there is no GDS and no sign-off run yet.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - WNS / TNS at SS, func (ps)
     - Hold WNS at FF (ps)
     - Overflow
     - Utilisation
     - Cells
   * - placement with scan chains
     - 9 min 14 s
     - +51.9 / 0
     - -12.6, before the tree
     - 0 (trial)
     - 48%
     - 57.5 k
   * - clock tree and repair
     - 6 min 53 s
     - -7.7 / -18.1
     - -28.0
     - n/a
     - 53%
     - 73,642
   * - global route and repair
     - 20 min 51 s
     - -17.3 / -59.8
     - +11.1
     - 0
     - 53.2%
     - 82,810

Scan: 9,203 flops in 8 chains of 1,150 or 1,151, the 109 ring-domain flops at the head of chain 7 followed by the
lockup latch. ``scripts/scan_shift.sh`` shifted both patterns through every chain of the netlists written from the
placed and the clock-tree databases.

Clock tree, at SS: insertion delay on ``clk`` 174 to 475 ps (flops 174 to 432 ps, macros 445 to 475 ps). The 827
port registers on ``clk`` lie within 39.7 ps of their mean of 391.9 ps (limit 47 ps), the 60 on ``ring_clk`` within
1.8 ps. The largest register clock-pin slew is 50.0 ps. The first two attempts were discarded: with the macros on
shared leaves they arrived 40 to 260 ps late and hold repair stopped with RSZ-0060 after 12,903 buffers, and a
buffer at each macro pin gave one pin a slew of 108 ps.

Cause of the misses. The gated subtrees arrive about 250 ps ahead of the free tree, so the clock-gating checks on
the ICG enables fail (worst ``u_length.g_slot[8].slot_gate/ENA``, -17.3 ps) and about 18,200 hold buffers were
inserted, mostly on scan inputs and macro write data. The worst register path is the aligner's barrel-shift
select into the output slice (``u_aligner.plan_offset[4]`` to ``u_out_slice.m_axis_tdata[160]``, -1.1 ps). At global
route some nets of the scan-enable tree and of hold buffers reach 427 ps of slew against the limit of 320 ps.

Detailed route markers by iteration: 18,926, 4,159, 3,451, then 2,992 at half of iteration 3.

Next: balance the gated subtrees against the free tree (which should also remove most hold buffers), a scripted
post-route ECO for slew and the gating checks, and a full re-run from synthesis on the current RTL, since commit
4b05c75 changed the ring node after this layout was synthesized.
