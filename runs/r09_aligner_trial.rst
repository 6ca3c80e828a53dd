===============================================
r09: aligner clock gates and shift selects
===============================================

A trial to global route (flow folder ``build/trial``) of the RTL of commit bd41d66 with the flow settings then in
the working tree: one clock gate per quarter of each aligner window entry in place of one per entry, eight
copies of the barrel-shift select (one per region of the shifter), the frozen outline, 15% slew and 10% capacitance
margin in repair, and 20 ps more hold at the macro clock pins in the flow. The synthesis hook that keeps registers
apart was not yet in, and neither were the fanout limit and the 15 ps setup margin at global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - r07
     - r09
   * - synthesized cells
     - 57,817
     - 58,544
   * - utilisation at the floorplan
     - 48.0%
     - 48.2%
   * - worst setup after placement
     - n/a
     - +59.9 ps
   * - hold buffers at the tree
     - 5,785
     - 6,068
   * - global route before repair
     - -129.4 ps
     - -161.1 ps
   * - global route after repair
     - +0.3 ps
     - -2.0 ps
   * - global route after the repaired nets were routed again
     - -3.1 ps
     - -32.8 ps, TNS -149 ps
   * - overflow
     - 0
     - 0

The entry gates' enables, which were the worst class of r07 (-78.5 ps extracted), led the repair's list in its first
iterations (-105 ps) and were repaired at global route. The worst path afterwards runs from a window entry through
the barrel shifter and the byte pick into the output slice::

    u_aligner.g_entry[0].g_part[1].part_data[57] -> u_out_slice.m_axis_tdata[65]   -32.79 ps
      place10088/Y (BUFx2) 43.4 fF, slew 286 ps, 139 ps of wire to _067527_/B
      launch clock 436 ps at the entry flop, capture clock 336 ps at the slice flop

Two causes show. A repair buffer drives a long wire across the aligner, which lies spread around the record-buffer
macros, and the entry flops sit two buffer levels below their gate and behind two delay buffers of the tree, so their
clock arrives 100 ps after the slice's. Routing the repaired nets again cost 30 ps here against 3 ps in r07. The
next run therefore adds the fanout limit of 24 and the 15 ps setup margin at global route (r08), and relies on the
post-route repair for the rest. The RTL change was kept, since its gates and selects no longer lead the list.

Not checked: detailed route, extraction and sign-off were not run on this trial.
