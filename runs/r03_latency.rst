==========================
r03: first-byte latency
==========================

``make latency`` (``scripts/latency.sh``) builds the RTL of commit ce85027 at every lane count from 3 to 6, runs
``tests/latency/latency_tb.sv`` and takes, for each record, the cycle of the bank read that fetched its last field
(probed at the bank read port) and the cycle in which its first byte is valid on ``m_axis_tdata``. A record counts
only when the record before it had fully left by that read, so that no earlier record is waiting, and
``m_axis_tready`` is held high. The stimulus holds the cases of the design review: single-row batches of 15 columns of
11-byte fields, the fields 11, 7, 10 and 11 bytes long after a 28-byte record, three-row batches of mixed lengths so
that first windows fall on both macro pairs, and rows of 9, 10 and 11 columns.

.. list-table::
   :header-rows: 1

   * - LANES
     - Worst latency (cycles)
     - Records counted
   * - 3
     - 11
     - 17 of 32
   * - 4
     - 11
     - 17 of 32
   * - 5
     - 10
     - 17 of 32
   * - 6
     - 10
     - 17 of 32

The limit of 11 cycles is met with no margin at 3 and 4 lanes. The worst record is a single-row batch of fifteen
11-byte fields (record 5, batch 5, 11 cycles at LANES = 4). The row reader contributes up to 5 cycles from the read of
a row's last half-row to the group leaving it, and the descriptor appears two cycles after its group is taken.

The check was seen to fail: with ``LATENCY_LIMIT=10`` the same run reports
``LANES=3: FAIL: LATENCY FAIL: worst 11 cycles, limit 10`` and exits with status 1.

Not measured: a pair conflict on a record's first window is not forced; the mixed three-row batches only make one
likely.
