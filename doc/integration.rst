=======================
Row encoder integration
=======================

The row encoder ``wfe`` is delivered to the chip top as one hardened block with its own clock trees, power grid and
scan chains. Its outline is 235.22 × 148.77 um, a core of 230.90 × 144.45 um with 2.16 um on every side, and it
holds 12 macros (eight ``fakeregfile_128x64`` and four ``fakeram_256x128``). Signals inside the block route on M2 to
M7, so the top routes over it on M8 and M9 only. The block is placed in R0, with its west edge facing the column
scan engine, which drives the input stream, and its east edge facing the network fabric, which takes the output
stream. The function, ports and registers are given in *Row encoder specification* and *Row encoder interface*.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - Port
     - Use
     - Period in ``func``
     - Period in ``shift``
   * - ``clk``
     - main clock, every unit except the ring node
     - 941 ps (1.0625 GHz)
     - 10 ns
   * - ``ring_clk``
     - register ring, asynchronous to ``clk`` in ``func``
     - 10 ns
     - 10 ns, in phase with ``clk``

Each clock pin is the root of one tree inside the block, and the block needs no other clock, no divided clock and
no phase relation between the two clocks in ``func``. Every input, the clocks included, is taken as driven by
``BUFx2_ASAP7_75t_R``. The port budgets count from the mean clock arrival at the block's registers, not from the
clock pin. The Liberty views carry the block's insertion delay in their arcs, so a top timed with them balances
its own stream and ring registers against that arrival.

Resets
======

``rst_n`` resets the main domain and ``ring_rst_n`` the ring domain. Both are asynchronous and active low, and
each is synchronised inside the block, so the top needs no synchroniser and no timing relation to the clocks in
``func``. Each must be held low for at least 40 ns (four ``ring_clk`` cycles). The two may be asserted alone or
together and released in any order. What each reset does at the ports is given in *Row encoder interface*,
section Resets at the ports, and the minimum length is derived in *Row encoder specification*, section Resets.

With ``test_mode`` at 1 both reset pins act on the registers directly. The tester therefore holds both resets high
while the chains shift, and ``test_mode`` changes only while both resets are low.

Register ring
=============

The engines and the host form one daisy chain on ``ring_clk``. The top connects the block's ``ring_out_valid`` and
``ring_out_data[27:0]`` to ``ring_in_valid`` and ``ring_in_data`` of the next node, and the previous node's outputs
to the block's inputs. ``ring_node_id[2:0]`` is tied to the engine's position on the ring (0 to 7) and must not
change while the ring runs. The block registers every frame at its input and again at its output, so a frame
passing through leaves two ``ring_clk`` cycles after it was presented. The host sends one frame at a time and counts on every node in
the chain to pass frames on, which the block does also while its main domain is in reset. A node whose ring domain
is in reset drops the frames that reach it, so the host sends a frame again when its answer does not return.

The ring ports are budgeted 4 ns outside the block in each direction, with a shortest delay of 0. A wire between
two engines therefore has most of a ``ring_clk`` cycle, and the top keeps hold between adjacent nodes against its
own ``ring_clk`` skew.

Pins
====

Every pin lies on the die edge, 0.24 um deep and 0.024 um wide, in bus order from the highest bit. Positions are
measured from the die's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 38 12 10 40

   * - Ports
     - Side
     - Layer
     - Position (um)
   * - ``s_axis_tdata[511:0]``
     - west
     - M4
     - y 110.4 down to 38.4, pitch 0.141
   * - ``s_axis_tuser[6:0]``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - west
     - M4
     - y 37.4 down to 32.4
   * - ``m_axis_tdata[255:0]``, ``m_axis_tkeep[31:0]``
     - east
     - M4
     - y 142.8 down to 6.0, pitch 0.476
   * - ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - east
     - M4
     - y 4.5 down to 3.0
   * - ``scan_in[7:0]``, ``scan_en``, ``test_mode``
     - south
     - M5
     - x 57.6 to 73.6
   * - ``rst_n``, ``clk``, ``ring_clk``, ``ring_rst_n``
     - south
     - M5
     - x 77.6 to 83.6
   * - ``ring_node_id[2:0]``, ``ring_in_valid``, ``ring_in_data[27:0]``
     - south
     - M5
     - x 87.6 to 121.6
   * - ``ring_out_valid``, ``ring_out_data[27:0]``
     - south
     - M5
     - x 125.6 to 154.6
   * - ``scan_out[7:0]``
     - south
     - M5
     - x 161.6 to 169.6

The ``s_axis_tdata`` pins are spaced about three M4 tracks apart over the height of the bank array, so the column
scan engine's output pins should face them at the same pitch. The north edge carries no pins.

Power
=====

The block has one supply domain, ``VDD`` and ``VSS``. Its supply pins are vertical M7 straps, 0.544 um wide and the
full height of the core, a ``VDD`` and ``VSS`` pair every 10.8 um, 22 of each. The chip's grid lands on these
straps. Its M8 straps cross the block and connect to every M7 strap with V7 vias.

The block's limit for static IR drop is 3% per rail, 18.9 mV at 0.63 V, counted from its M7 pins with each
``fakeregfile_128x64`` taken at 1.5 mW and each ``fakeram_256x128`` at 3.0 mW (estimates). The drop in the chip's
grid down to those pins comes on top of it and must be budgeted at the top.

Timing at the ports
===================

The budgets below are the longest delays allowed outside the block in ``func``, counted from the mean clock
arrival at the block's registers. The shortest delay outside is 0 on every port, so the top must also meet hold
at each boundary. Every stream port is registered next to its pin inside the block, and the block keeps the rest
of each period for its own side. In ``shift`` every port is held to 2 ns. Outputs are taken as loaded with 4 fF,
or 10 fF on ``m_axis_*``.

.. list-table::
   :header-rows: 1
   :widths: 46 16 14 24

   * - Ports
     - Clock
     - Direction
     - Delay outside
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``
     - ``clk``
     - in
     - 375 ps
   * - ``s_axis_tready``
     - ``clk``
     - out
     - 375 ps
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tvalid``
     - ``clk``
     - out
     - 470 ps
   * - ``m_axis_tready``
     - ``clk``
     - in
     - 470 ps
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_node_id``
     - ``ring_clk``
     - in
     - 4 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - out
     - 4 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[6:0]``
     - ``clk``
     - in
     - 375 ps
   * - ``scan_in[7]``
     - ``ring_clk``
     - in
     - 375 ps
   * - ``scan_out``
     - ``clk``
     - out
     - 375 ps
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous
     - in
     - none

``s_axis_tready`` and ``m_axis_tvalid`` are gated with the output of the main reset synchroniser, so a falling
``rst_n`` reaches both without a clock edge. The block's SDC bounds that path like the other reset paths, by one main
period with the output delay of the port counted in it.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation, both pins static
   * - ``shift``
     - 1
     - 1
     - chains shift at 10 ns, reset synchronisers bypassed, both reset pins held high

The block has 8 scan chains, chain k from ``scan_in[k]`` to ``scan_out[k]``, of equal length within one flop. The
first synthesis has 9,203 scan flops, so a chain holds 1,150 or 1,151. The chains are stitched in placement order
after global placement, so their order is known only from the delivered netlist. Chain 7 starts with the ring
domain's flops, clocked by ``ring_clk``, and continues through a lockup latch into main-domain flops, so
``scan_in[7]`` is timed against ``ring_clk`` and every ``scan_out`` against ``clk``. ``scan_en`` is also the test
enable of every clock gate, so every gated flop shifts. The reset synchroniser flops are not scanned, and the
macros have no BIST.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - View
     - Content
     - Corners
   * - GDS
     - layout of the block
     -
   * - LEF
     - abstract with the outline, the pins and obstructions over every layer that the block uses
     -
   * - Liberty
     - timing model of the block at its ports, with the block's clock insertion delay in its arcs
     - slow (SS, 0.63 V, 100 C) and fast (FF), one file each
   * - netlist
     - Verilog of the routed block, scan chains included
     -
   * - SPEF
     - parasitics of the routed block
     - one file, because the kit has one set of extraction rules
   * - SDC
     - the constraints that the block was built with
     -

``make views`` builds every view of the base revision from the routed database, and runs the flow first when the
database is missing. The Liberty views are written from the routed layout and its parasitics, one corner at a
time, and from the constraints without the input driving cell, so that no port driver is counted into the arcs.

The macros come with typical views only. Every timing, power and IR figure of the block that involves them is
therefore an estimate, and the macros are derated by 10% in the block's own timing. The kit has no layout for
them, so the GDS holds ``fakeregfile_128x64`` and ``fakeram_256x128`` as empty cells, and the chip's stream-out
must accept them in the same way.

Revisions
=========

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Revision
     - Content
   * - ``wfe``
     - Base revision. Every field is sent. CTRL bit 1 reads 0 and ignores writes.
   * - ``wfe_zvo``
     - Zero-value omission, one functional ECO on the frozen database of ``wfe``. CTRL bit 1 set to 1 omits every
       field whose value is zero, and with the bit at 0 the revision behaves as the base. Not yet built.

The ECO adds or moves at most 250 cells, and placement, the clock tree, the outline, the pins and the power grid
stay as in ``wfe``. Both revisions therefore share one LEF abstract and fit one place in the chip's floorplan, while
the GDS, netlist, SPEF and Liberty views are built for each. Both revisions are delivered because the customer's
host library has not yet approved the mode. Neither revision has passed sign-off yet.
