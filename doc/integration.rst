=======================
Row encoder integration
=======================

The row encoder ``wfe`` is delivered to the chip top as one hardened block with its own clock trees, power grid and
scan chains. Its outline is 235.06 × 148.50 um, a core of 230.74 × 144.18 um with 2.16 um on every side (fixed since run r07), and
it holds 12 macros (eight ``fakeregfile_128x64`` and four ``fakeram_256x128``). Signals inside the block route on M2 to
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
clock pin.

The insertion delay below is measured from an ideal edge at the clock pin, without a pin driver and without
derates, in the sessions that write the timing models from the final base database of run r15 (the base layout
after its post-route ECO), rising edges. It is the delay that the models carry in their arcs. The earliest clock
pin of ``clk`` is an ingest decode register and the latest an aligner window-entry register at every corner.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``clk``, mean at the registers (ps)
     - ``clk``, earliest to latest pin (ps)
     - ``ring_clk``, mean (ps)
     - ``ring_clk``, earliest to latest pin (ps)
   * - SS
     - 311.0
     - 268.2 to 378.6
     - 102.9
     - 80.3 to 107.3
   * - TT
     - 238.6
     - 201.6 to 301.0
     - 78.1
     - 61.2 to 81.6
   * - FF
     - 197.2
     - 163.3 to 255.6
     - 63.8
     - 50.1 to 66.8

The views of ``wfe_zvo``, written the same way from its ECO database, differ by less than 1 ps: ``clk`` means 311.3,
238.9 and 197.5 ps at SS, TT and FF (268.3 to 378.6, 201.6 to 301.1 and 163.4 to 255.6 ps from earliest to latest
pin). The ECO adds one flop on an existing leaf of ``clk`` and moves no clock cell.

The top balances its own stream and ring registers against the mean arrival of the corner that it times. With
the pin driver of the block's SDC and without derates, the floorplan figures of r15's final base layout are 341.2
to 438.5 ps for ``clk`` at SS (mean 370.9) and 190.5 to 275.6 ps at FF (mean 217.2).

Resets
======

``rst_n`` resets the main domain and ``ring_rst_n`` the ring domain. Both are asynchronous and active low, and
each is synchronised inside the block, so the top needs no synchroniser and no timing relation to the clocks in
``func``. Each must be held low for at least 40 ns (four ``ring_clk`` cycles). The two may be asserted alone or
together and released in any order. What each reset does at the ports is given in *Row encoder interface*,
section Resets at the ports, and the minimum length is derived in *Row encoder specification*, section Resets.
The stream handshakes change only at ``clk`` edges whenever ``rst_n`` falls, so the column scan engine and the
network fabric can run on through a reset of this engine alone.

The source of the input stream must be reset with the main domain, or drop ``s_axis_tvalid`` while ``rst_n`` is
low, and it must start again with a whole batch in slot 0. A source that keeps its beat and its slot sequence
across the reset opens, after CTRL.enable is written 1, a batch whose other beats were lost.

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

The drops of the levels add, so the chip's IR-drop budget is shared between the chip's grid and the block. The
block's share is the static-drop limit given in *Row encoder specification*, section Power grid, counted from its
M7 pins. The chip's grid must deliver the supply to those pins within the rest of the chip's budget. The drops of
the block's final base layout are given below in percent of the supply, with the block fed over all its M7 straps.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rail
     - Static IR drop, run r15
   * - ``VDD``
     - 1.61%
   * - ``VSS``
     - 1.27%

Both figures are estimates, because the power of the macros in that analysis is estimated.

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

``s_axis_tready`` and ``m_axis_tvalid`` are gated with the output of the main reset synchroniser, a register on
``clk``, so both are timed from ``clk`` with the output budgets above. ``rst_n`` and ``ring_rst_n`` reach only the
first flop of their synchronisers, and the block's SDC bounds those paths by one main period.

The worst port slack in ``func`` of run r15's final base layout, with the budgets above, 5% derates and the
parasitics of the delivered SPEF, is given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
   * - input stream (``s_axis_tdata``, ``tuser``, ``tlast``, ``tvalid``)
     - 44.4 (``s_axis_tuser[6]``)
     - 24.1
   * - ``s_axis_tready``
     - 314.2
     - 86.0
   * - output stream (``m_axis_tdata``, ``tkeep``, ``tlast``, ``tvalid``)
     - 174.8 (``m_axis_tvalid``)
     - 67.1
   * - ``m_axis_tready``
     - 80.5
     - 29.2
   * - ring inputs
     - 5,445.9
     - 13.3
   * - ring outputs
     - 5,808.8
     - 41.7
   * - ``scan_in``
     - 305.2
     - 6.0 (``scan_in[6]``)
   * - ``scan_out``
     - 336.5
     - 48.7

Sign-off reads the hold of ``scan_in[6]`` into the first flop of chain 6 at -1.6 ps at FF and -7.1 ps at SS, an open
item of r15 that the README lists.

The timing models give the same ports as seen from the clock pin. The table gives the largest setup and hold
constraint of each group and the range of clock-to-output delays, at 10 fF on ``m_axis_*`` and 4 fF elsewhere, as
read from the models of r15.
Negative figures mean that the data may change after the clock edge at the pin.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc (ps)
     - SS
     - TT
     - FF
   * - input stream, setup
     - 96.8
     - 46.1
     - 22.8
   * - input stream, hold
     - 202.4
     - 165.9
     - 146.0
   * - ``m_axis_tready``, setup / hold
     - -37.5 / 217.4
     - -48.4 / 172.4
     - -54.8 / 145.4
   * - ring inputs, setup / hold
     - 377.7 / 40.2
     - 245.3 / 34.0
     - 175.9 / 33.0
   * - ``clk`` to output stream
     - 464.2 to 579.2
     - 352.2 to 413.9
     - 287.4 to 329.7
   * - ``clk`` to ``s_axis_tready``
     - 534.8
     - 393.8
     - 313.3
   * - ``ring_clk`` to ring outputs
     - 207.8 to 254.9
     - 148.6 to 180.6
     - 114.2 to 138.7

At SS the slowest output of the stream is ``m_axis_tvalid``, which passes the reset gate, and ``m_axis_tdata``
alone takes 464.2 to 555.5 ps from ``clk``.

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
     - Zero-value omission, one functional ECO on the frozen database of ``wfe``. With CTRL bit 1 at 1, a field whose
       value is zero sends neither tag nor value. A CTRL write that changes bit 1 is refused while the engine is
       enabled or busy, and with the bit at 0 the revision otherwise behaves as the base.

The ECO adds or moves at most 250 cells, and placement, the clock tree, the outline, the pins and the power grid
stay as in ``wfe``. Both revisions therefore fit one place in the chip's floorplan and have the same cell name,
``wfe``. The chip reads the views of one revision, chosen by whether the host library uses zero-value omission. The
customer's host library has not yet approved the mode, so both revisions are delivered. Software can tell them apart
while CTRL.enable is 0 and STATUS.idle is 1: CTRL written 0x0002 reads back 0x0002 on ``wfe_zvo`` and 0x0000 on
``wfe``.

The committed views of ``wfe`` are built from the final base database of run r15, and those of ``wfe_zvo`` from its
ECO on that database. Neither revision has passed sign-off, and the open items are listed in *wfe: wire-format row
encoder*, section Status.

Views
=====

``make views`` builds the views of each revision from its routed database, ``build/views/wfe`` from the base flow
and ``build/views/wfe_zvo`` from the ECO of ``wfe_zvo``, and runs the flow or the ECO first when that database is
missing. ``WFE_BASE_VARIANT`` names the flow variant whose database is the base revision (``eco``, the last round of
the post-route ECO, unless set).
Each folder holds the files below.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - File
     - Content
     - Committed
   * - ``wfe.gds``
     - layout of the block, with the macros as empty cells
     - no
   * - ``wfe.lef``
     - abstract: the outline, the signal pins, the ``VDD`` and ``VSS`` straps on M7 as supply pins, and
       obstructions over the whole block on M1 to M7
     - ``views/REVISION/``
   * - ``wfe_SS.lib``, ``wfe_TT.lib``, ``wfe_FF.lib``
     - timing model of the block at its ports, one corner each, with the insertion delay in its arcs
     - ``views/REVISION/``
   * - ``wfe.v``
     - netlist of the routed block, scan chains included, without physical-only cells
     - no
   * - ``wfe_SS.spef``, ``wfe_TT.spef``, ``wfe_FF.spef``
     - parasitics of the routed block. The kit has one set of extraction rules, so the three are one extraction.
     - no
   * - ``wfe.sdc``
     - the ``func`` constraints as sign-off reads them, written out with every port budget tied to its reference
       register
     - no

The corners are those of sign-off.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Corner
     - Conditions
     - Use
   * - SS
     - 0.63 V, 100 C
     - setup
   * - TT
     - 0.70 V, 25 C
     - clock-pin slew, power and IR drop
   * - FF
     - 0.77 V, 0 C
     - hold

Each model is written in an OpenROAD session that loads only its own corner, because with several corners loaded
the fast model took the slow clock-to-output. The models are written from ``wfe.sdc`` without its port drivers and
loads, so that neither the clock driver nor the output load is counted into the arcs, and the top adds its own. The
library is named after the revision and corner (``wfe_SS``, ``wfe_zvo_SS``), and the cell is ``wfe`` in every file.

The abstracts and models are committed under ``views/wfe`` and ``views/wfe_zvo``, each beginning with a comment
that names its generator. ``make views-update`` copies the built ones there, and sign-off compares the committed
copies with a fresh build (Liberty figures within 1% or 0.5 ps). The committed copies were built in run r15.

What the views leave out
------------------------

* The macros come with typical views only. Every timing, power and IR figure of the block that involves them is
  an estimate, and the macros are derated by 10% in the block's own timing. The GDS holds ``fakeregfile_128x64``
  and ``fakeram_256x128`` as empty cells, and the chip's stream-out must accept them in the same way.
* The models carry no derate. The top derates their arcs as it derates its own cells.
* Each clock-to-output arc holds the latest path only, and the setup and hold constraints are single values that
  do not depend on slew. The models were written with an ideal edge at the clock pin.
* The models are of ``func``. ``scan_en`` and ``test_mode`` are held at 0 there and have no arcs, so shift timing
  at the top uses the shift constraints and the netlist with its SPEF.
* The reset pins have a setup arc from the one-period bound of the SDC and no hold arc. No arc leads from
  ``rst_n`` to an output, since ``rst_n`` reaches ``s_axis_tready`` and ``m_axis_tvalid`` only through the
  synchroniser's flops, and both have clock-to-output arcs from ``clk``.
* The models hold no power data. The SPEF holds coupling capacitance, but no crosstalk delay or noise analysis
  was made on the block.
* The LEF abstract has no antenna data.
