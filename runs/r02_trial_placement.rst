========================
r02: trial placement
========================

The first full-size run of the flow to detailed placement, on commit 4a5855b, with scan flops swapped in, clock gates
in, ideal clocks, the 5% derates, 10% on the macros and 30 ps of setup uncertainty.

The core was sized from the synthesized netlist with every flop at its scan flop's area: 8,128 um2 of cells and
7,865 um2 of macros over 0.48 give 230.9 x 144.5 um at 1.6 : 1. The plan's estimate of 210 x 131 um assumed 5,400 um2
of cells; the netlist has 10% more cells and 60% more flops than planned.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack, SS, func constraints
     - +55.9 ps (TNS 0)
   * - worst setup slack, SS, flow constraints (scan_en free)
     - +39.9 ps, on the scan-enable tree
   * - worst hold slack, FF, before the clock tree
     - -12.7 ps, ingest bank write data into the banks
   * - utilisation
     - 47.7%
   * - SLVT share
     - 18.6% (LVT 14,418, RVT 31,255, SLVT 10,464)
   * - trial global route overflow
     - 0 (M2 30.1%, M3 28.4%, M6 21.1%, 19.3% overall)

The worst path runs from the aligner's barrel-shift select to the output slice::

    u_aligner.plan_offset[4]/QN (SDFHx1)       112.9
    place8311/Y (BUFx6f, fanout 21)             197.8
    place8306/Y (BUFx3, fanout 26)              287.6
    ... 11 gates of byte-shift multiplexer
    u_out_slice.m_axis_tdata[115]/D             831.5  required 887.4  slack +55.9

The next paths are the same shifter into the slice's skid register (+80.9 ps), the packer's fit-and-advance loop from
a fill copy to the staging register (+93.6 ps) and the aligner position into the descriptor queue's read select
(+100.7 ps). The scan flops start the worst paths at 113 ps of clock-to-output because the kit's don't-use list keeps
every SDF cell from being upsized. The hold miss is left for hold repair after the clock tree.

Not done in this run: scan stitching, the clock tree, routing and sign-off.
