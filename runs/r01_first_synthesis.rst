=====================================
r01: first synthesis and lane count
=====================================

The lane count is set once, after the first synthesis, to the value whose cell count lies nearest the planned
47,000. Both candidates were synthesized from the same RTL (commit 4a5855b) with the flow's own synthesis settings
(``make synth``, slow corner, LVT, RVT and SLVT allowed, flops at DFFHQN), the lane count changed only in a run-time
copy of ``wfe_pkg``.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Cells without buffers
     - Flops
     - Clock gates
   * - 3
     - 58,204
     - 52,586
     - 9,290
     - not counted
   * - 4
     - 57,652
     - 51,882
     - 9,203
     - 76

Three lanes come out slightly larger, because the row reader then keeps eight assembly entries instead of four to
hold full rate at every column count. ``LANES`` therefore stays at 4. The count is 10% over the planned 47,000
without buffers and 23% over with them; the locked ceiling of 94,000 cells is far away. The flops (9,203 against
the plan's 5,800) are the main cause: the packer's staging keeps 112 bytes, the aligner four 32-byte windows, and the
row reader four assembly entries of 512 bits.

Synthesis report lines (LANES = 4)::

    57652 1.52E+04 cells
     9203 2.68E+03   DFFHQNx1_ASAP7_75t_L
       76   19.945   ICGx1_ASAP7_75t_R

Not checked here: timing, which the placed run r02 judges.
