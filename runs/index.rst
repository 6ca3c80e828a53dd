====
Runs
====

Each row is one run of the flow or of a check that decided something. The record of each run is in the file named in the
first column. Slack is at the slow corner in ``func`` unless the row says otherwise, and hold is at the fast corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - r01_first_synthesis
     - 4a5855b
     - synthesis at LANES 3 and 4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 57,652 cells at LANES = 4
   * - r02_trial_placement
     - 4a5855b
     - detailed placement, trial global route
     - +55.9
     - 0
     - -12.7 (before the clock tree)
     - 0
     - not run
     - 16,118 um2 placed, 47.7% of the core
   * - r03_latency
     - ce85027
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - worst first-byte latency 11 cycles
   * - r04_first_full_pass
     - 255b584 (RTL), d06bb5b (flow)
     - global route; detailed route unfinished
     - -17.3
     - -59.8
     - +11.1
     - 0
     - 2,992 router markers in iteration 3, not finished
     - 17,759 um2, 53.2% of the core, 82,810 cells
   * - r05_ci_placement
     - d06bb5b
     - detailed placement with scan chains (CI)
     - +26.6
     - 0
     - -12.7 (before the clock tree)
     - not run
     - not run
     - 47.9% of the core, 16.6% SLVT
   * - r06_tree_and_route_margins
     - d53ea15 (RTL), 6e5ec3a (flow)
     - global route, for the tree and margin changes
     - -44.8 with 5 ps hold margin, -107.3 with 15 ps
     - -74.6, -1,063.4
     - 3 and 5 misses
     - 0
     - not run
     - 6,008 hold buffers at the tree
   * - r07_full_pass
     - 590bd28 (RTL), 8213782 (flow)
     - GDS and the full sign-off in both modes
     - -78.5 (global route -3.1)
     - -842.2
     - -6.8, 28 endpoints
     - 0
     - 0 router markers, no DRC marker outside the stock rules
     - 17,314 um2, 52.0% of the core, 70,346 cells
   * - r08_correlation
     - 8213782 (layout of r07)
     - timing of r07's global route against its extraction, 50 worst setup and 56 read-address hold endpoints
     - -3.1 estimated, -78.5 extracted
     - -6.9, -842.2
     - +5.1 estimated, -6.8 extracted
     - 0
     - not run
     - data loss on long repair nets, clock layers cleared
   * - r09_aligner_trial
     - bd41d66 (RTL), flow in the working tree
     - global route
     - -32.8 (before rerouting the repaired nets -2.0)
     - -149.0
     - +5.0
     - 0
     - not run
     - 58,544 cells synthesized, 49% of the core at global route
   * - r10_eco_on_r07
     - 14f520b
     - post-route ECO on the layout of r07, four routing attempts
     - repair +3.5 on the old parasitics
     - n/a
     - repair +3.0
     - 0
     - 1.7 million markers (A), DRT-1231 (B), stopped (C, D)
     - 159 cells changed
   * - r11_full_pass
     - 3dcfd9d
     - GDS, full sign-off in both modes; ECO with 580 markers left
     - -21.8 (global route +14.2; after the ECO -21.7)
     - -203.2
     - -1.8, 2 endpoints
     - 0
     - 0 on the base layout, 580 after the ECO
     - 72,699 cells, 52.9% of the core

   * - r12_eco_rounds
     - 3dcfd9d (RTL), 9364159 (flow)
     - post-route ECO in rounds on r11's layout, GDS, full sign-off in both modes; the wfe_zvo ECO on it, views and
       sign-off of both revisions
     - +4.7 (r11: -21.8)
     - 0
     - +1.8
     - 0
     - 0
     - 72,853 cells, 52.9% of the core

   * - r13_clean_build
     - 3dcfd9d (RTL), fab56d5 (flow)
     - ``make signoff`` from a fresh clone in six tries: base flow to GDS, post-route ECO, the wfe_zvo ECO, views and
       recorded sign-off of both revisions
     - -24.8 (base layout -49.5; global route +15.1; try 5 with a 60 ps margin -91.0)
     - -41.8
     - -15.0, 64 endpoints (base layout -3.0)
     - 0
     - 0 on the base revision
     - 72,865 cells, 52.2% of the core

   * - r14_balanced_tree
     - 3dcfd9d (RTL), e6007f6 (flow), 28e4a60 (sign-off)
     - ``make signoff`` from a fresh clone in four tries, with the tree balanced by the timer: base flow to GDS,
       post-route ECO, the wfe_zvo ECO, views and recorded sign-off of both revisions
     - -16.0 (base layout -125.4; global route -93.9 after its last reroute)
     - -114.0
     - -9.8, 26 endpoints (base layout +0.7)
     - 0
     - 0 on both revisions
     - 71,172 cells, 51.8% of the core
   * - r15_reset_at_clock_edge
     - 79359fb (RTL), e78a884 (flow), 6f366ac (sign-off)
     - ``make signoff`` from a fresh clone in six tries, after the main reset was made to assert at a ``clk`` edge:
       base flow to GDS, post-route ECO, the wfe_zvo ECO, views and recorded sign-off of both revisions
     - -4.4 (base layout -83.4; global route -40.6)
     - -7.0
     - -7.1 at SS, 1 endpoint (base layout -0.6 in the final report)
     - 0
     - 0 on both revisions
     - 70,932 cells, 52.1% of the core

``runs/signoff.csv`` holds the main figures of the last full sign-off run. It is written by ``signoff run
signoff/wfe.toml --record`` and read by the command's ``record`` check.
