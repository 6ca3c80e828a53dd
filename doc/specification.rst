=========================
Row encoder specification
=========================

The design
==========

The row encoder ``wfe`` turns columnar batches into length-prefixed records. Columns arrive on a 512-bit
AXI4-Stream, eight 64-bit values of one column per beat. Every row of a batch leaves on a 256-bit AXI4-Stream
as one record, which is the varint of its length followed by its fields in column order. Column descriptors and
the batch size are set over a daisy-chained register ring.

The encoder is one of eight engines on an RPC and database offload chip. It is hardened as one flat level in ASAP7
at 941 ps (1.0625 GHz) at SS, 0.63 V and 100 C, with about 47,000 cells and 12 SRAM macros. The column scan engine
abuts on the west edge and drives the input stream. The network fabric takes the output stream on the east edge.
The register ring, clocks, resets and scan enter on the south edge.

Throughput is one field per encode lane per cycle and at most 32 output bytes per cycle. The number of lanes
(``LANES`` in ``wfe_pkg``) lies between 3 and 6 and is planned at 4. It is set once, after the first synthesis,
to the value whose cell count lies nearest 47,000, and every size that depends on it is derived from it.

The ports, stream rules and registers are given in *Row encoder interface*.

Record format
=============

A record is the varint of its byte length followed by its fields in column order. A field is a one-byte tag,
``(field_number << 3) | wire_type``, followed by its value. Field numbers run from 1 to 15.

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - Encoding (DESC value)
     - Wire type
     - Value bytes
   * - unsigned varint (0)
     - 0
     - 1 to 10, seven bits a byte, low group first, bit 7 set on all but the last byte
   * - signed varint (1)
     - 0
     - as unsigned, of the zigzag value ``(v << 1) ^ {64{v[63]}}``
   * - fixed64 (2)
     - 1
     - 8, little-endian

A field is therefore 2 to 11 bytes long. The zigzag value of -1 is 1, of -2 is 3, of 1 is 2 and of
-2\ :sup:`63` is 2\ :sup:`64` - 1.

One contiguous range of columns may form a nested group, set in the GROUP register. The range is clipped to the
batch's columns, and there is no group when GROUP.enable is 0 or the first column is greater than
min(last, C - 1). The group is sent
in place of its first column as the tag ``(group_field << 3) | 2``, the varint of the group's byte length, and the
group's fields. A record holds at most one group, groups do not nest, and the record length includes the group
header.

The longest record holds 15 fields of 11 bytes and a 3-byte group header, 168 bytes. A record prefix is therefore
1 or 2 bytes long and a group header 2 or 3 bytes.

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 17 22 46 15

   * - Unit
     - Module
     - Function
     - Stages
   * - ingest
     - ``wfe_ingest``
     - registers each input beat at the west edge, checks TUSER, rotates the values by column and writes them into
       the banks
     - 3
   * - column banks
     - ``wfe_bank`` (8)
     - one two-port ``fakeregfile_128x64`` each, written by ingest and read by the row reader
     - macro
   * - row reader
     - ``wfe_row_reader``
     - reads half-rows, rotates them back into column order and forms lane groups
     - 2
   * - encode lanes
     - ``wfe_lanes``, ``wfe_lane`` (``LANES``)
     - descriptor lookup, zigzag, varint or fixed64 value, tag, field length and prefix sums
     - 2
   * - packer
     - ``wfe_packer``
     - places lane groups in the staging window and writes every full 32-byte window
     - 1, behind a two-entry queue
   * - length tracker
     - ``wfe_length``
     - record and group lengths, prefixes and the 16-entry descriptor queue
     - 1
   * - record buffer
     - ``wfe_record_buffer``
     - four single-port ``fakeram_256x128`` as a 16 KiB circular buffer of 32-byte windows
     - macro
   * - output aligner
     - ``wfe_aligner``
     - inserts prefixes and group headers and forms beats
     - 2
   * - output slice
     - ``wfe_out_slice``
     - two-entry register slice that drives ``m_axis_*``
     - 1
   * - ring node
     - ``wfe_ring``
     - frame pass-through and request handshake, on ``ring_clk``
     -
   * - registers
     - ``wfe_regs``
     - configuration and status, on ``clk``
     -
   * - wrappers
     - ``wfe_reset_sync``, ``wfe_sync``, ``wfe_clock_gate``
     - reset synchronisers, two-flop synchronisers and clock gates
     -

The row reader's output and both lane stages move only when ``advance``, a register in the packer, is 1. When it
is 0 nothing upstream of the packer moves, no bank read is issued, and the banks hold their last read data.

Latency
-------

The latency of a record is counted from the cycle T in which its last field is read from the banks to the cycle in
which its first byte is valid on ``m_axis_tdata``, with ``m_axis_tready`` high and no earlier record waiting. It
must not exceed 11 cycles. The first byte is the prefix, which needs only the record's length, so the packer's fit,
the record buffer and its pair conflicts are off this path.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - T
     - half-row read at the bank read port
   * - T+1
     - read rotator register
   * - T+2
     - lane input register, later by any wait in the row reader
   * - T+3
     - lane stage L1
   * - T+4
     - lane stage L2
   * - T+5
     - entry into the packer queue, and the length tracker pushes the descriptor
   * - T+6
     - aligner plan stage
   * - T+7
     - aligner data stage, beat into the output slice
   * - T+8
     - first byte valid on ``m_axis_tdata``

The chain takes 8 cycles, so read-ahead in the row reader may delay a field by at most 3 cycles between its read
and the lane input register.

Ingest and column banks
=======================

Eight two-port banks hold two batch slots of 32 rows by 16 column positions, of which 15 are used. The value of row
r (0 to 31) and column c (0 to 14) in slot s is stored in bank (r + c) mod 8 at address {s, r[4:0], c[3]}. A column
beat (rows 8g to 8g+7 of one column) and a half-row read (columns 8h to 8h+7 of one row) each touch every bank
exactly once, so ingest writes one beat and the reader reads one half-row per cycle without conflict. Write masks
are tied high.

The two slots double-buffer batches, so ingest fills one while the row reader drains the other. Ingest has three
stages: the input register at the west edge, decode and range check, and the write rotator into the bank write
registers, which drive the bank write ports. A slot becomes ready for the reader once its TLAST beat has reached
the banks. The rules for accepting beats are given in *Row encoder interface*, section Input stream.

Row reader and lane groups
==========================

The reader reads the half-rows of a ready slot once each and in order, (r, h) for r = 0 to R - 1 and h = 0 to
H - 1, where H is 2 when C > 8 and 1 otherwise. Half-row (r, h) is one read at address {s, r, h} in every bank, and
its field j (column 8h + j) comes from bank (r + j) mod 8 through the read rotator. The slot is released to ingest
once all its half-rows have been read and captured.

Lane groups take the batch's fields in row-major order and never cross a batch boundary. When C ≥ ``LANES`` a group
holds ``LANES`` consecutive fields, fewer only for the last group of a batch, so it may hold the tail of one row
and the head of the next. When C < ``LANES`` a group holds exactly one row. A group therefore holds at most one
record end and at most one record start outside lane 0. Valid lanes form a contiguous run from lane 0.

At 9 to 11 columns a group can span three half-rows (for example columns 7 and 8 of row r and columns 0 and 1 of
row r + 1). The reader therefore holds three half-rows and reads ahead by a bounded amount. Read-ahead stops where
it would delay a field by more than the 3 cycles that the latency chain leaves.

Each lane receives ``value[63:0]``, ``column[3:0]``, ``row_first`` (column 0), ``row_last`` (column C - 1) and
``batch_last`` (the batch's last field).

Encode lanes
============

Stage L1 looks up DESC[column] and GROUP, applies zigzag to signed columns and finds the value's byte count, 1 to
10 for a varint or 8 for fixed64.

Stage L2 forms the 11-byte field vector (the tag, then the value bytes) and the length: the byte count plus 1 for a
varint, 9 for fixed64 and 0 for an invalid lane. It registers the flags ``row_first``, ``row_last``,
``batch_last``, ``in_group``, ``group_first`` and ``group_last`` (the group's last column, clipped to C - 1), and
``is_zero``, which only the late revision uses. The lane group also registers in L2 the prefix sums P\ :sub:`1` to
P\ :sub:`LANES` of the lane lengths, computed from the byte counts registered in L1.

Packer
======

The packer places each lane group's bytes at the running fill ``f`` of a staging window of S bytes and writes
every full 32-byte window to the record buffer. Its input is a two-entry queue, a head and a skid register. On entry
a group is compacted into a vector of 11 × ``LANES`` bytes in which lane i's bytes start at P\ :sub:`i-1`, so the
group's length is P = P\ :sub:`LANES`.

Every cycle the packer does the following.

1. A window is written when f ≥ 32 and the record buffer is not full. Staging bytes 0 to 31 then go to the buffer
   as window ``wp`` and the staging shifts down by 32 bytes.
2. The effective fill ``f_eff`` is f - 32 after a write and f otherwise.
3. The head group is accepted whole when ``f_eff + P <= S`` and placed at bytes ``f_eff`` to ``f_eff + P - 1``.
   A group is never split.
4. The fill becomes ``f_eff + P`` when the group is accepted, and ``f_eff`` otherwise.

The buffer is full when ``wp - free_window`` equals 512 in 10-bit arithmetic, where ``free_window`` is the oldest
window that the aligner still needs.

Staging size
------------

A group of up to 11 × ``LANES`` bytes always fits when ``f_eff`` is at most 32, so

   S = 32 + 11 × ``LANES``, rounded up to a multiple of 8.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``LANES``
     - 32 + 11 × ``LANES``
     - S (bytes)
   * - 3
     - 65
     - 72
   * - 4
     - 76
     - 80
   * - 5
     - 87
     - 88
   * - 6
     - 98
     - 104

With this size a group holds only when more than 32 bytes remain after the cycle's write, which happens only when
the input has run ahead of the write rate of one window per cycle or the buffer is full. The staging register is
split into 8-byte slices.

Fit-and-advance loop
--------------------

The fit decision is a loop through ``f``. Which group fits depends on the fill, and the new fill then selects every
byte of the next placement, so the loop must settle in one cycle because a second cycle would halve throughput.
Only ``f_eff``, the fit compare, the new fill, the queue's hold and the shifter selects depend on ``f``. The
prefix sums and byte vectors come from registers in the lane stage. The fill register is replicated so that each
8-byte slice of the staging window has its own copy.

The stall upstream is the register ``advance``. It is set to 1 when at most one queue entry and at least two free
descriptor entries will remain after the current cycle. A hold therefore reaches the upstream stages one cycle
later and from a register, not from the loop. Every timing fix of this loop keeps the ports cycle-exact.

The packer gives the aligner ``wr_pos``, the data position one past the last placed byte, and a registered copy of
staging bytes 0 to 31 with its window index. The window being filled is never written early, and the aligner reads
its bytes from this copy, so a record can leave before its window is full.

Record buffer
=============

Four single-port ``fakeram_256x128`` form a 16 KiB circular buffer of 512 windows of 32 bytes. Window w lives in
macro pair w mod 2 (pair 0 is macros 0 and 1, pair 1 is macros 2 and 3), at row (w / 2) mod 256, with its low 16
bytes in the even macro. Data positions are byte offsets in this stream modulo 32,768. They are 15 bits wide, the
14 address bits and a wrap bit, and a window index is position[14:5].

The packer writes at most one window and the aligner reads at most one window each cycle. When both need the same
pair, the write proceeds and the read waits one cycle. Consecutive writes alternate pairs, so a read never waits
twice in a row. Read data are valid in the cycle after the read.

Length tracker and descriptor queue
===================================

The length tracker takes each lane group once, as it enters the packer queue, and keeps its own data position,
equal to the packer's placement position. For each record it keeps the data start, the sum of field lengths, the
group position (the data position of the group's first field) and the group length. At the lane with
``row_last`` it forms the following values and pushes one descriptor.

* The record length is the sum of field lengths, plus 1 and the varint size of the group length when a group is
  present.
* The prefix is the varint of the record length, 1 or 2 bytes.
* The group header is the group tag followed by the varint of the group length, 2 or 3 bytes.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Descriptor field
     - Bits
     - Content
   * - ``start``
     - 15
     - data position of the record's first field byte
   * - ``stop``
     - 15
     - ``start`` plus the field bytes, group header not included
   * - ``prefix``, ``prefix_len``
     - 16, 2
     - varint of the record length, byte 0 in [7:0], and its length (1 or 2)
   * - ``has_group``, ``group_pos``
     - 1, 15
     - group present, and the data position of its first field byte
   * - ``header``, ``header_len``
     - 24, 2
     - group tag in [7:0] then the varint of the group length, and its length (2 or 3)
   * - ``batch_last``
     - 1
     - the batch's last record, whose last beat carries TLAST

The queue holds 16 descriptors and its fill enters ``advance``, so the lanes stop before it overflows. The stall is
needed because short records with the output stopped would otherwise need one descriptor each while the buffer is
still far from full, and zero-length records of the late revision never fill it.

Output aligner and output slice
===============================

The aligner sends the byte stream with each record's prefix inserted at its start and its group header at the group
position. Data bytes come from the record buffer for closed windows and from the packer's copy of the open window.
The aligner fetches a record's first window as soon as it is written, ahead of the descriptor, and keeps the
windows that hold bytes q to q + 31, where q is its read position.

A beat has the form D0 [a] D1 [b] D2, in which each D is a run of data bytes and a and b are at most one record
prefix and one group header in stream order, 32 bytes in all. A prefix whose group starts at the record's first
field is merged with the header and counts as one of each. A beat ends early where a further item would be needed,
at the end of the bytes written so far, and at the end of the batch's last record. A beat holding only a prefix is
sent when the record's data have not yet been written. Output byte j comes from data position q + j,
q + j - len(a) or q + j - len(a) - len(b), or from an item, so the beat is one 32-byte barrel shift of the two
windows at q followed by three short shifts. Items at the same position follow each other in stream order.

The aligner's two stages advance together on ``slice_room``, a register in the output slice that is 1 when at most
one entry will be held after the current cycle. The slice has two entries and drives ``m_axis_*`` from its
registers, and ``m_axis_tready`` reaches only its own control.

Throughput
==========

The field rate is

   ``field_rate_pct`` = 100 × fields encoded / (``LANES`` × cycles)

over the steady window of the workload run, and the goal is at least 95. The workload runs 40 batches of 32 rows by
15 columns, with one group of 3 columns, all three encodings, fields of up to 11 bytes so that a lane group reaches
11 × ``LANES`` bytes, and a mean field length that keeps the output below 24 bytes a cycle. ``s_axis_tvalid`` and
``m_axis_tready`` are always high. The run prints the figure as ``FIGURE field_rate_pct N``.

The rates by batch width are stated in the following table. They hold while the output takes a beat every cycle.
Every beat carries at most 32 bytes and one record start, so a stream that needs more runs at the output's rate.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Columns C
     - Fields per cycle
     - Below full rate at
   * - C < ``LANES``
     - C (one row per cycle)
     - every such width
   * - ``LANES`` ≤ C ≤ 8, and 12 to 15
     - ``LANES``
     - none
   * - 9 to 11
     - min(``LANES``, C / 2)
     - 9 columns at 5 lanes (90%), 9, 10 and 11 columns at 6 lanes (75, 83 and 92%)

Rows narrower than ``LANES`` take a cycle each, since full rate there would need several record starts per beat.
Rows of 9 to 11 columns take two reads each, and the read port gives one half-row per cycle, so they are limited to
C / 2 fields per cycle. That limit lies below ``LANES`` only in the cases listed.

Clocks and crossings
====================

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.941 ns in ``func``, 10 ns in ``shift``
     - every unit except the ring node
   * - ``ring_clk``
     - 10 ns
     - ring node and its request holding registers

The clocks are asynchronous in ``func``. Ring requests cross into the main domain by a four-phase handshake. The
ring node loads the write bit, address and data into holding registers, which are not reset and stay stable while
the request is high, and raises the request. The main side serves a rising edge of its synchronised request, loads
the result (status and read data), and raises the acknowledge. The ring node forwards the frame with the result,
drops the request and starts no new request until it sees the acknowledge low. The main side drops the
acknowledge when it sees the request low. Every configuration register lives in the main domain.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Signal
     - Direction
     - Synchroniser
   * - request
     - ring to main
     - ``wfe_sync``, reset to 1 by the main reset, so only a request that rises after the reset is served
   * - acknowledge, with result
     - main to ring
     - ``wfe_sync``, the result registers stable while the acknowledge is high
   * - main reset state
     - ``rst_n`` to ring
     - ``wfe_sync`` on both edges, not cleared by the ring reset
   * - ``rst_n``, ``ring_rst_n``
     - pin to own domain
     - ``wfe_reset_sync``

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 0.941 ns, with ``set_false_path -hold`` on
the same pairs. One main clock period is enough because the data are launched no later than their control, and the
receiving side uses them only after the control has passed two flops, more than one main clock period later.

Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each passes a two-flop synchroniser
(``wfe_reset_sync``) whose output asserts at once and releases at the second rising edge of its clock after the pin
rises. Behind it every register of the domain is reset synchronously, and the synchroniser flops are the only ones
with an asynchronous clear. The enable of every clock gate in front of reset registers includes the reset. Memory contents are not
reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - main alone
     - Every main-domain register takes its reset value. The configuration returns to its defaults, CTRL.enable
       to 0, both slots are empty, slot 0 is expected, and the pipeline, queues and output slice are empty.
       ``s_axis_tready`` and ``m_axis_tvalid`` are low from the first ``clk`` edge, and a record partly sent is
       cut off. After the reset ``s_axis_tready`` stays low until CTRL.enable is written 1. Once the ring node sees
       the main reset state, it drops its request, forwards a held frame with status 3 and answers new requests for
       this node with status 3 until it sees the release. Frames for other nodes pass as usual.
   * - ring alone
     - ``ring_out_valid`` is low, arriving frames are dropped, a held frame is lost and the request is low. The main
       domain runs on. A request already raised is served at most once and its answer is lost. The main side sees
       the request fall and drops its acknowledge. A repeated access does no harm because every register access is
       idempotent (STATUS bit 1 is cleared by writing 1, not by a read).
   * - both
     - Each domain as above, released in either order. While the main domain stays in reset after the ring
       domain, requests for this node are answered with status 3.

Each reset must be held low for at least 40 ns, four ``ring_clk`` cycles. This is long enough for the following
reasons.

* A 40 ns pulse contains four rising edges of ``ring_clk``. The ring domain's synchronous reset needs one of them.
  The ring node's copy of the main reset state needs two clean samples to capture the pulse when the first sample
  is metastable, and four leave a margin. Without that capture a request raised during a main reset would never be
  served, because the main side's request synchroniser resets to 1 and sees no rising edge, and the ring's only
  frame would be held for good.
* The copy of the main reset state samples ``rst_n`` during a ring reset too, and settles within two of its edges,
  so it is valid when the ring domain leaves reset.
* A ring reset drops the request at its first edge. The main side sees the request low and drops the acknowledge
  within about three ``clk`` cycles, so the acknowledge is low well before the ring domain leaves reset.
* A main reset of 40 ns spans 42 ``clk`` cycles, and one edge clears every register, including the stream port
  registers and the output slice.
* In ``shift`` the synchronisers are bypassed and the pin resets every register at each of the four edges.

Modes and test structures
=========================

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 0.941 ns, ``ring_clk`` 10 ns, asynchronous
   * - ``shift``
     - 1
     - 1
     - both 10 ns, one phase

The design has full scan in 8 chains of equal length, within one flop, stitched in placement order after global
placement. Flops are mapped to ``DFFHQNx*`` and swapped for ``SDFHx*`` by script, since the kit's scan flop has a
QN output only. The reset synchroniser flops have an asynchronous clear and are not scanned. ``scan_in`` drives
nothing in the RTL and ``scan_out`` is tied low, and the scan script connects both.

Chain 7 starts with the ring domain's flops, followed by a lockup latch and main-domain flops. The latch holds the
last ring-domain bit for half a cycle, so skew between the two clock trees cannot cause a hold failure in shift.

Every register group of 8 bits or more with a common load enable is clock gated through ``wfe_clock_gate``, one
``ICGx1_ASAP7_75t_R``, whose test enable is ``scan_en``, so every gated flop shifts. ``test_mode`` makes each
``wfe_reset_sync`` pass its reset pin straight through, so that capture is controllable from the pins. The macros
have no BIST.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 18 28

   * - Use
     - Macro
     - Count
     - Size (um)
     - Pins
   * - column banks
     - ``fakeregfile_128x64``, two-port, 128 × 64
     - 8
     - 8.36 × 33.60
     - west edge, M4
   * - record buffer
     - ``fakeram_256x128``, single-port, 256 × 128
     - 4
     - 16.72 × 84.00
     - west edge, M4

The macro area is 8 × 8.36 × 33.60 + 4 × 16.72 × 84.00 = 2,247 + 5,618 = 7,865 um². Both macros have typical views
only, so their timing figures are estimates and they are derated by 10%. Their clock-to-output time is 218 ps and
their input setup time 50 ps. The simulation models and wrappers are the project's own.

Floorplan
=========

Outline
-------

The core is sized from the netlist that is placed, after the scan swap and clock gates:

   core area = (standard-cell area + 7,865 um²) / 0.48, width : height = 1.6 : 1

with the width along the data flow, west to east. The scan swap adds about 12% to the synthesized area. An estimate
of 5,400 um² of placed cells gives 27,635 um², a core of 210 × 131 um (width = sqrt(1.6 × area)).

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Region, west to east
     - Size (um)
     - Contents
   * - west strip
     - 15 wide
     - input stream registers within 10 um of their pins, ``s_axis_tready``, write rotator
   * - bank array, centred vertically
     - 65 × 75
     - the eight banks, their port registers and hold buffers
   * - centre
     - about 20 wide
     - read rotator, lanes and packer
   * - record buffer, flush with the north edge
     - 100 × 84
     - the four buffer macros, the packer's write registers and the aligner's read registers
   * - south-east band and east strip
     - 110 × 47, 10 wide
     - length tracker, aligner, output slice next to the east pins
   * - south edge, centre
     -
     - ring node, registers, reset synchronisers

Macros are placed in R0 or MY only, so their M4 pins stay horizontal. A pair of macros faces a common channel with
its pin edges, the even macro in MY on the west and the odd macro in R0 on the east.

* Bank pairs (banks 2k and 2k+1) face a 12 um channel, so a pair is 2 × 8.36 + 12 = 28.7 um wide. The array is two
  pairs wide and two high with 8 um between pairs, 2 × 28.7 + 8 = 65.4 um by 2 × 33.6 + 8 = 75.2 um. Pairs 0 and 1
  form the west column, pair 0 to the south.
* Buffer pairs (macros 0 and 1, macros 2 and 3) face a 14 um channel, so a pair is 2 × 16.72 + 14 = 47.4 um wide.
  Pair 0 lies to the west, 5 um from pair 1, 99.9 um by 84.0 um in all.

The port registers of each pair are placed in its channel. The gaps between pairs, which face the backs of macros,
carry soft placement blockages so that only buffers are placed there.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 12 18

   * - Side
     - Ports
     - Pins
     - Layer
   * - west
     - ``s_axis_*``
     - 522
     - M4
   * - east
     - ``m_axis_*``
     - 291
     - M4
   * - south
     - ``ring_*``, ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 83
     - M5

The ``s_axis_tdata`` pins span the height of the bank array, 512 pins in about 72 um, a pitch of 0.14 um or about
three M4 tracks, with the stream's control pins just south of them. The ``m_axis_*`` pins are spread along the east
edge. The south pins are grouped by interface around the ring node.

Power grid
==========

The grid has the following layers.

* M1 and M2 followpins along the standard-cell rows.
* M5 vertical and M6 horizontal straps over the core and across the macros, connected to the macros' M4 supply
  stripes.
* M7 vertical straps, which are the block's supply pins and on which the chip's grid lands.

Signals route on M2 to M7. Static IR drop must stay within 3% per rail, 18.9 mV at 0.63 V, with each
``fakeregfile_128x64`` taken at 1.5 mW and each ``fakeram_256x128`` at 3.0 mW (24 mW of macros, estimates) and the
standard cells at the activity of the workload run.

Timing budgets
==============

Setup uncertainty is 30 ps and hold uncertainty 8 ps, hold is closed at the fast corner, and cells and nets carry a
5% derate (10% on the macros). Port budgets count from the mean clock arrival at the port registers, and the
arrival at every port register must lie within 5% of the period of that mean, 47 ps for ``clk`` and 500 ps for
``ring_clk``. The derate is taken out of the budgets below, so each is for underated delay.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Path
     - Derivation
     - Budget
   * - ``clk`` register to register
     - (941 - 30 - 18) / 1.05, keeping 18 ps for the derate of clock branches that the two registers do not share
     - 850 ps
   * - bank or buffer read to register
     - (941 - 30 - 18 - 240) / 1.05, with 240 ps for the macro's 218 ps clock-to-output plus 10%
     - 622 ps
   * - register to bank or buffer input
     - (941 - 30 - 18 - 55) / 1.05, with 55 ps for the macro's 50 ps setup plus 10%
     - 798 ps
   * - ``s_axis_*`` pins to the first register, ``s_axis_tready`` register to pin
     - (941 - 375 - 30 - 47) / 1.05
     - 466 ps
   * - ``m_axis_*`` registers to pins, ``m_axis_tready`` pin to the slice control
     - (941 - 470 - 30 - 47) / 1.05
     - 375 ps
   * - ``ring_*`` ports, against ``ring_clk``
     - (10,000 - 4,000 - 30 - 500) / 1.05
     - 5,210 ps
   * - crossings and reset pins to their synchronisers
     - ``set_max_delay -ignore_clock_latency``, no hold check
     - 941 ps

Every input is taken as driven by ``BUFx2_ASAP7_75t_R`` and every output as loaded with 4 fF, or 10 fF on
``m_axis_*``. At most 25% of the cells may be SLVT, and LVT is unrestricted.

Late change: zero-value omission
================================

Zero-value omission is added after netlist freeze as one functional ECO on the frozen database, giving the
revision ``wfe_zvo``. The customer's host library has not yet approved the mode, so the base revision always sends
every field, and both revisions are delivered.

The change does the following.

* It adds one flop, CTRL bit 1. When the bit is 1, a lane whose value is zero sends neither tag nor value,
  whatever its encoding. Its length, its share of the prefix sums and its byte enables are zero, so the packer and
  the length tracker count no bytes for it.
* It lands in lane stage L2, ahead of the packer loop, and uses the zero detect that L1 already computes for the
  varint length. The packer, length tracker and aligner are not changed, because they already handle lane lengths
  of 0.
* It adds or moves at most 250 cells. Placement and the clock tree stay frozen, and the new flop joins an existing
  clock leaf and scan chain. Whitespace near the lanes and the register block is kept for it.

The following rules are fixed now, and the base aligner, packer and length tracker support them.

* A group whose fields are all omitted is sent as its tag and 0x00, and counts 2 bytes in its record.
* A record with no group and every field omitted is sent as the single byte 0x00. A record whose only content is an
  empty group is sent as 0x02, the group tag and 0x00.
* Items at the same position follow each other in stream order, so an empty record's prefix comes before the next
  record's prefix.
