=========================================
r10: post-route repair on r07's layout
=========================================

The post-route ECO (``flow/scripts/eco.tcl``, flow variant ``eco``) was tried on the routed database of r07 to
make its routing step work before it runs on a new layout. Every attempt started from r07's ``6_final.odb``.
Its repair part behaved the same each time::

    [INFO FLW-0970] routed: setup WNS -78.5 ps, TNS -842.2 ps, hold WNS -9.0 ps, 30 slew misses
    [INFO RSZ-0038] Inserted 31 buffers in 34 nets.
    final | 0 | 29 | 0 | 1 | 4 | +0.0% | 3.531 | 0.0 | 0.0 | 0 | u_out_slice.m_axis_tdata\[236\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 93 hold buffers.
    [INFO FLW-0971] 159 cells new, resized or moved, 225 nets to route again

So on r07's extracted parasitics, repair reaches +3.5 ps setup and +3.0 ps hold with 159 cells changed. The
routing of those changes took four attempts.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Parasitics in the session
     - Nets routed again
     - Router
     - Diagnosis and fix
   * - A
     - extracted in the ECO session
     - 225, other cells locked during legalisation
     - 1,742,432 markers at 60% of the first pass, stopped
     - As in the earlier trials (runs r07), every old wire conflicted. The session now reads the final report's
       SPEF instead of extracting, and the final report extracts the result in a session of its own.
   * - B
     - final report's SPEF
     - 225
     - 1,891 markers after the first pass, 399 after the second, then
       ``[ERROR DRT-1231] Pin u_lanes.g_lane\[0\].u_lane.second_bytes\[13\]$_DFF_P_/D does not have access point``
       35 minutes in
     - A pin beside a new cell lost its access point. The nets of the cells beside a changed cell lose their
       wires too, and a DRT-1231 makes the script free that cell's nets and route again (at most three times).
   * - C
     - final report's SPEF
     - 13,802, neighbours within 2 um
     - stopped after legalisation
     - 10,460 cells for 159 changed ones is too wide. The reach became the cells within 0.5 um in the changed
       cell's row and the rows above and below.
   * - D
     - final report's SPEF
     - 2,586 (1,287 cells)
     - 2,906 markers at 40% of the first pass, then killed for memory
     - The ECO's router took 25 GB, as much as the full route of the same block that ran beside it, and the
       machine has 48 GB. Two routers of this block are not run side by side.

Attempt A shows that extracting inside the ECO session and then routing over the old wires fails here, and
attempt B that reading the SPEF instead lets the router keep the old wires. Why the in-session extraction has this
effect was not looked into. Attempt D was not repeated on r07; the ECO went on to the layout of r11.

Not checked: extraction and sign-off of any of these attempts, since none finished routing.
