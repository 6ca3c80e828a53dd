===============================
r05: placement in CI, with scan
===============================

The CI target (``make ci``) was run on a copy of the tree of commit d06bb5b at 6 threads: lint, model self-test, unit
tests, port trace, x-propagation on the RTL and its bad case, ``signoff run --only
lock,design,bench,coverage,mutants`` (all pass), the flow through placement with scan stitching, ``signoff run
--early`` on the placed database (lock, placement, sdc, constrained and exceptions pass) and the floorplan check
(passes, and both bad cases fail). It took 19 min 43 s.

Placed at SS in func with ideal clocks: WNS +26.6 ps, TNS 0, hold -12.7 ps before the tree, 47.9% utilisation, 16.6%
SLVT (LVT 14,770, RVT 31,929, SLVT 9,301), core 230.69 x 144.18 um. The slack is 29 ps lower than in r02. The RTL
differs only by the ring node change of 4b05c75, and scan stitching now runs after global placement; which of the
two moved the worst path was not investigated.
