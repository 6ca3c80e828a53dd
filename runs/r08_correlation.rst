==================================================
r08: global route against extraction on r07
==================================================

Setup was -3.1 ps at global route in r07 and -78.5 ps after extraction. Before any margin was changed, the 50 worst
extracted endpoints at SS and the 56 bank read-address hold endpoints at FF were timed twice on the layout of r07:
once on the global-route database with ``estimate_parasitics -global_routing``, once on the final database with its
SPEF. Each session loaded one corner and sign-off's ``func`` constraints, and each reproduced its reference figure
(-3.06 and -78.47 ps setup, +5.05 and -6.82 ps hold). Nothing in the flow was changed for this run.

Setup
=====

Mean change over the 50 worst endpoints, extracted minus estimated, in ps:

.. list-table::
   :header-rows: 1

   * - Part
     - Change
     - Effect on slack
   * - launch clock arrival
     - -51.0
     - +51.0
   * - capture clock arrival
     - -47.7
     - -47.7
   * - clock reconvergence pessimism
     - -4.3
     - -4.3
   * - setup time
     - +0.9
     - -0.9
   * - data delay
     - +32.8
     - -32.8
   * - slack
     -
     - -34.6

The clock arrives about 50 ps earlier everywhere after extraction, at launch and capture alike, so it costs
register-to-register setup about 1 ps. Nearly all of that shift is the clock port stage (95.1 ps estimated, 56.5 ps
extracted): the estimate prices the port net at minimum spacing, while the tree builder gave it and 169 other clock
nets double spacing (18.6 fF estimated, 9.0 fF extracted).

The clock layers are not the cause. The trunk, port and gated nets run on M4 to M6 in the guides and in the wires,
as ``MIN_CLK_ROUTING_LAYER`` sets them. The leaves run 61% on M2 and M3, in the guides as in the wires, so global
route already saw those layers. Moving the leaves to M5 would save at most 0.3 ps on average (4.9 ps on the worst
leaf), so the clock layers were left as they are.

The loss is in the data paths, and most of it sits on long, high-fanout repair-buffer nets, whose far loads see two
to three times the resistance in the routed tree that the guide-based network gives them. The worst endpoint
(``u_aligner.g_entry[3].u_entry_gate`` enable, +4.1 to -78.5 ps) loses 93 ps on one net and the cell it drives::

    net      loads  length  Elmore to _100354_/A est / extr   stage delay est / extr   slew est / extr
    net8407  45     168 um  14.9 / 41.2 ps                    42.4 / 101.8 ps          162.1 / 306.2 ps

Four more such nets (27 to 70 loads, 55 to 200 um) carry most of the rest. In aggregate the estimate is close: on
nets over 10 um its capacitance is 3 to 7% low and its resistance 5 to 9% high.

Hold at the bank read addresses
===============================

All 56 read-address endpoints lose slack, 8.8 ps on average and 15.2 ps at most, and three fail (-6.8, -6.6,
-4.9 ps). On the worst, 4.3 ps is clock and 8.8 ps data. The macro clock leaves the register tree at the port, so
the two branches share no path, and the over-estimated port net shrinks by 17.1 ps on the register side and 11.8 ps
on the macro side. The address nets are 9 to 12% lighter extracted. Global-route hold repair had left +5 to +7 ps
on the three failing endpoints.

Fixes that followed
===================

.. list-table::
   :header-rows: 1

   * - Finding
     - Fix
   * - repair-buffer nets of 27 to 70 loads over 100 to 200 um
     - flow-only ``set_max_fanout 24`` in the flow SDC, so that repair builds local trees that the estimate models
       well; the select of the aligner's barrel shifter copied per region of the shifter
   * - mean data loss of 33 ps plus 4 ps of pessimism on the worst paths
     - setup margin of 15 ps at global route, and the post-route repair on the extracted parasitics (``make eco``)
       for the rest
   * - up to 15.2 ps of hold lost at the macro inputs
     - 20 ps more hold uncertainty at the macro clock pins in the flow SDC
   * - 30 pins up to 6% over the slew limit after detailed route
     - ``SLEW_MARGIN`` of 15% and ``CAP_MARGIN`` of 10% in every repair
   * - clock layers
     - none, as above

Not checked: path reports carry four significant digits (about 1 ps above 1 ns). The Elmore figures illustrate the
topology and are not delays. The hold figures rest on the typical-only SRAM views and are estimates.
