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
at 941 ps (1.0625 GHz) at SS, 0.63 V and 100 C, with 12 SRAM macros. The column scan engine abuts on the west edge
and drives the input stream. The network fabric takes the output stream on the east edge. The register ring,
clocks, resets and scan enter on the south edge.

Throughput is one field per encode lane per cycle and at most 32 output bytes per cycle. The number of lanes
(``LANES`` in ``wfe_pkg``) may lie between 3 and 6. It was set after the first synthesis to the value whose cell
count lies nearest the planned 47,000, and every size that depends on it is derived from it. Four lanes give 57,652
cells (51,882 without buffers) and three lanes 58,204, because the row reader then keeps eight assembly entries
instead of four, so ``LANES`` is 4. The planned size is therefore corrected to the synthesized figure at
``LANES`` 4, about 58,000 cells, 23% above the requirements' estimate of 47,000. The difference lies mainly in flops
(9,203 against about 5,800 estimated): the packer's staging register, the aligner's window queue and the row
reader's entries. The design is neither padded nor cut to reach the estimate.

.. list-table:: First synthesis at ``LANES`` 4 (run r01)
   :header-rows: 1

   * - Item
     - Count
   * - cells
     - 57,652
   * - cells without buffers
     - 51,882
   * - flops
     - 9,203
   * - clock gates
     - 76

The ports, stream rules and registers are given in *Row encoder interface*, and the needs of the chip top in
*Row encoder integration*.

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
     - reads half-rows, rotates them back into column order and assembles lane groups
     - read register, bank, entry and output registers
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
     - 2
   * - record buffer
     - ``wfe_record_buffer``
     - four single-port ``fakeram_256x128`` as a 16 KiB circular buffer of 32-byte windows
     - macro
   * - output aligner
     - ``wfe_aligner``
     - inserts prefixes and group headers and forms beats
     - 1, and a data stage into the slice
   * - output slice
     - ``wfe_out_slice``
     - two-entry register slice that drives ``m_axis_*``
     - 1
   * - ring node
     - ``wfe_ring``
     - frame pass-through and request handshake, on ``ring_clk``
     - input and output registers
   * - registers
     - ``wfe_regs``
     - configuration and status, on ``clk``
     -
   * - wrappers
     - ``wfe_reset_sync``, ``wfe_sync``, ``wfe_clock_gate``
     - reset synchronisers, two-flop synchronisers and clock gates
     -

The row reader and both lane stages move only when ``advance``, a register in the packer, is 1. When it is 0
nothing upstream of the packer moves, no bank read is started, and the banks hold their last read data.

Latency
-------

The latency of a record is counted from the cycle T in which its last field is read at the bank read port to the
cycle in which its first byte is valid on ``m_axis_tdata``, with ``m_axis_tready`` high and no earlier record
waiting. It must not exceed 11 cycles. The first byte is the prefix, which needs only the record's length, so the
placement of the record's bytes, the record buffer and its pair conflicts are off this path. Holds of ``advance``
are not.

Cycle T cannot be seen at the ports. For a batch of one row that reaches an idle engine, the row's first half-row
is read at the bank read port in the fifth cycle after the TLAST handshake at the input. When C > 8 the second
half-row is read two cycles later at 3 and 4 lanes and one cycle later at 5 and 6 lanes.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step, registered at the end of the cycle
   * - T
     - half-row read at the bank read port
   * - T+1
     - read rotator, fields written into the row reader's assembly entries
   * - T+2
     - head entry into the row reader's output register, later by any wait behind earlier groups
   * - T+3
     - lane stage L1
   * - T+4
     - lane stage L2
   * - T+5
     - group taken into the packer queue and the length tracker's summary register
   * - T+6
     - descriptor formed and pushed into the head register of the descriptor queue
   * - T+7
     - aligner plan stage
   * - T+8
     - aligner data stage, beat into the output slice
   * - T+9
     - first byte valid on ``m_axis_tdata``

The chain takes 9 cycles and leaves 2 for waits. A record's last group waits in the row reader while groups ahead
of it leave, one a cycle, and a hold of ``advance``, which the packer raises when its input runs ahead of its write
rate, stops the reader and the lanes for a cycle. ``make latency`` runs the cases of *Row encoder design review*,
row R1, at every lane count and measures a worst case of 11 cycles at 3 and 4 lanes and 10 at 5 and 6 lanes, so the
limit is met with no margin at 3 and 4 lanes.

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
once its last half-row has been written into the entries.

Lane groups take the batch's fields in row-major order and never cross a batch boundary. When C ≥ ``LANES`` a group
holds ``LANES`` consecutive fields, fewer only for the last group of a batch, so it may hold the tail of one row
and the head of the next. When C < ``LANES`` a group holds exactly one row. A group therefore holds at most one
record end and at most one record start outside lane 0. Valid lanes form a contiguous run from lane 0.

The reader assembles lane groups in a ring of entries, each ``LANES`` lanes wide, 4 entries at 4 to 6 lanes and 8
at 3 lanes. A half-row is placed from the lane after the previous half-row's last field and can reach
ceil((``LANES`` + 7) / ``LANES``) entries, 4 at 3 lanes and 3 otherwise. An entry is complete when its last lane
is written, and it is closed early at the end of a batch and, when C < ``LANES``, at the end of every row. The
oldest complete entry, the head, moves to the reader's output register when ``advance`` is 1, one entry a cycle.
Each lane receives ``value[63:0]``, ``column[3:0]``, ``row_first`` (column 0), ``row_last`` (column C - 1) and
``batch_last`` (the batch's last field).

A read is decided in one cycle, presented to the banks in the next, and its fields are written into the entries
at the end of the cycle after that, while the head moves one entry a cycle. The reader therefore decides to read a
half-row just in time, when the entry that its first field goes to is at most two entries ahead of the head, or
when the half-row after it would start at most three entries ahead. The second test is needed because a short
half-row (the second of a row of 9 to 11 columns) leaves no spare read cycle. Both bounds are one larger when the
head moves in the same cycle, and one smaller while the entry that is the head in the next cycle is still being
read. Reading earlier would only lengthen the wait of a record's last field behind the groups ahead of it.

Encode lanes
============

Stage L1 looks up DESC[column] and GROUP, applies zigzag to signed columns and finds the value's byte count, 1 to
10 for a varint or 8 for fixed64.

Stage L2 forms the 11-byte field vector (the tag, then the value bytes) and the length: the byte count plus 1 for a
varint, 9 for fixed64 and 0 for an invalid lane. It registers the flags ``row_first``, ``row_last``,
``batch_last``, ``in_group``, ``group_first`` and ``group_last`` (the group's last column, clipped to C - 1), and
``is_zero``. No unit reads ``is_zero``, so synthesis removes it and the L1 zero flag behind it from the netlist.
The lane group also registers in L2 the prefix sums P\ :sub:`1` to P\ :sub:`LANES` of the lane lengths, computed
from the byte counts registered in L1.

Packer
======

The packer places each lane group's bytes at the running fill ``f`` of a staging window of S bytes and writes
every full 32-byte window to the record buffer. Its input is a two-entry queue, a head and a skid register. On entry
a group is compacted into a vector of 11 × ``LANES`` bytes in which lane i's bytes start at P\ :sub:`i-1`, so the
group's length is P = P\ :sub:`LANES`.

Every cycle the packer does the following.

1. A window is written when f ≥ 32 and the record buffer is not full. Staging bytes 0 to 31 then go to the
   packer's write registers, which write them to the buffer as window ``wp`` in the next cycle, and the staging
   shifts down by 32 bytes.
2. The effective fill ``f_eff`` is f - 32 after a write and f otherwise.
3. The head group is accepted whole when ``f_eff + P <= S`` and placed at bytes ``f_eff`` to ``f_eff + P - 1``.
   A group is never split.
4. The fill becomes ``f_eff + P`` when the group is accepted, and ``f_eff`` otherwise.

The buffer is full when ``wp - free_window`` equals 512 in 10-bit arithmetic, where ``free_window`` is the oldest
window that the aligner still needs. This check never fires (section Record buffer) and is kept as a guard.

Staging size
------------

A group of up to 11 × ``LANES`` bytes always fits when ``f_eff`` is at most 32, so

   S = 32 + 11 × ``LANES``, rounded up to a multiple of 8.

.. list-table::
   :header-rows: 1
   :widths: 16 28 20 36

   * - ``LANES``
     - 32 + 11 × ``LANES``
     - S (bytes)
     - Staging register, S + 32 (bytes)
   * - 3
     - 65
     - 72
     - 104
   * - 4
     - 76
     - 80
     - 112
   * - 5
     - 87
     - 88
     - 120
   * - 6
     - 98
     - 104
     - 136

With this size a group holds only when more than 32 bytes remain after the cycle's write, which happens only when
the input has run ahead of the write rate of one window per cycle.

The staging register holds the placement as it stood before the cycle's window write, so it is S + 32 bytes long
(112 bytes of flops for the 80-byte window at 4 lanes), and a flag for each 8-byte slice records whether the window
was written. The shift down by 32 bytes is made as the register is read in the next cycle. This keeps the
buffer-full compare, which settles late, off the byte selects.

Fit-and-advance loop
--------------------

The fit decision is a loop through ``f``. Which group fits depends on the fill, and the new fill then selects every
byte of the next placement, so the loop must settle in one cycle because a second cycle would halve throughput.
Only ``f_eff``, the fit compare, the new fill, the queue's hold and the shifter selects depend on ``f``. The
prefix sums and byte vectors come from registers in the lane stage. The fill register is replicated so that each
8-byte slice of the staging register and each 4-byte slice of the placement shifter has its own copy. The
buffer-full compare only selects between the two outcomes of the window write.

The stall upstream is the register ``advance``. It is set to 1 when at most one queue entry and at least two free
descriptor entries will remain after the current cycle. A hold therefore reaches the upstream stages one cycle
later and from a register, not from the loop. Every timing fix of this loop keeps the ports cycle-exact.

The packer gives the aligner ``wr_pos``, the data position one past the last placed byte, and staging bytes 0 to 31
after the pending shift, with their window index. The window being filled is never written early, and the aligner
takes its bytes from this copy, so a record can leave before its window is full.

Record buffer
=============

Four single-port ``fakeram_256x128`` form a 16 KiB circular buffer of 512 windows of 32 bytes. Window w lives in
macro pair w mod 2 (pair 0 is macros 0 and 1, pair 1 is macros 2 and 3), at row (w / 2) mod 256, with its low 16
bytes in the even macro. Data positions are byte offsets in this stream modulo 32,768. They are 15 bits wide, the
14 address bits and a wrap bit, and a window index is position[14:5].

The packer writes at most one window and the aligner reads at most one window each cycle. When both need the same
pair, the write proceeds and the read waits one cycle. Consecutive writes alternate pairs, so a read never waits
twice in a row. Read data are valid in the cycle after the read.

The buffer can never fill, because the lanes also hold for the descriptor queue. Bytes in the buffer belong to at
most 19 records: 16 in the descriptor queue, the one that the aligner is sending, the one whose descriptor is being
formed and the one still open. A record has at most 15 × 11 = 165 data bytes, so at most 19 × 165 = 3,135 bytes
are held, plus less than two windows that the aligner has passed but not yet freed. That is about 100 of the 512
windows, about 3 KB of the 16 KiB.

Length tracker and descriptor queue
===================================

The length tracker takes each lane group once, in the cycle in which it enters the packer queue, and registers a
summary of it: the bytes up to and after the group's record end and the group bytes and position in each part. In
the next cycle it forms the descriptor and pushes it into the head register of the queue, so a descriptor is valid
for the aligner two cycles after its group was taken. The tracker keeps its own data position, equal to the
packer's placement position. For each record it keeps the data start, the sum of field lengths, the group position
(the data position of the group's first field) and the group length. For a group with ``row_last`` in one of its
lanes it forms the following values and pushes one descriptor.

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

The queue holds 16 descriptors, the oldest in a head register that drives the aligner and the others in a ring of
15 registers. Its fill enters ``advance``, so the lanes stop before it overflows. The stall is needed because short
records with the output stopped would otherwise need one descriptor each while the buffer is still far from full,
and zero-length records of the late revision never fill it.

Output aligner and output slice
===============================

The aligner sends the byte stream with each record's prefix inserted at its start and its group header at the group
position. It keeps four consecutive windows in registers, from the window that holds its read position q. A beat
uses the first two, since 32 bytes from q span at most two windows, and the other two are read ahead. A window
comes from the packer's copy while it is open, and that copy is taken again every cycle until the window is
complete. A closed window that the aligner does not hold yet comes from the record buffer. The aligner reads the
lowest closed window of the four that it neither holds nor has on its way, so a record's first window is fetched
as soon as it is written, ahead of the descriptor. It frees the windows below the one at q to the packer through ``free_window``, one cycle late.

A beat has the form D0 [a] D1 [b] D2, in which each D is a run of data bytes and a and b are at most one record
prefix and one group header in stream order, 32 bytes in all. A prefix whose group starts at the record's first
field is merged with the header and counts as one of each. A beat ends early where a further item would be needed,
at the end of the bytes written so far, and at the end of the batch's last record. An item is sent as soon as every
data byte ahead of its position has been written (``wr_pos`` at or past the position), so a beat may hold only a
prefix, only a group header, or both, and an item at the end of the written data never waits for later data.
Output byte j comes from data position q + j, q + j - len(a) or q + j - len(a) - len(b), or from an item, so the
beat is one 32-byte barrel shift of the two windows at q followed by three short shifts. Items at the same
position follow each other in stream order.

The aligner's plan stage registers the layout of the next beat (its read position, the item positions and the item
bytes) and loads when ``slice_room`` is 1, a register in the output slice that is 1 when at most one entry will be
held after the current cycle. The data stage forms the beat from the plan registers and the windows, and ends in
the slice's registers. The slice has two entries, an output register and a skid register, drives ``m_axis_*``
from its registers, and ``m_axis_tready`` reaches only its own control.

Throughput
==========

The field rate is

   ``field_rate_pct`` = 100 × fields encoded / (``LANES`` × cycles)

over the steady window of the workload run, and the goal is at least 95. The workload runs 40 batches of 32 rows by
15 columns, with one group of 3 columns, all three encodings, fields of up to 11 bytes so that a lane group reaches
11 × ``LANES`` bytes, and a mean field length that keeps the output below 24 bytes a cycle. ``s_axis_tvalid`` and
``m_axis_tready`` are always high. The run prints the figure as ``FIGURE field_rate_pct N``.

The rates by batch width are stated in the following table. They hold while the output takes a beat every cycle.
Every beat carries at most 32 bytes and one record start, so a stream that needs more runs at the output's rate of
one beat a cycle, each beat as full as the rules of section Output aligner and output slice allow. Lane groups never
cross a batch boundary, so at full rate a batch of N fields takes ceil(N / ``LANES``) cycles.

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

The clocks are asynchronous in ``func``. The ring node registers every frame at its input and again at its output,
so a frame passing through is sampled at one ``ring_clk`` edge and leaves from the next. Ring requests cross into
the main domain by a four-phase handshake. The
ring node loads the write bit, address and data into holding registers, which are not reset and stay stable while
the request is high, and raises the request. The main side serves a rising edge of its synchronised request, loads
the result (status and read data), and raises the acknowledge. The ring node forwards the frame with the result,
drops the request and starts no new request until it sees the acknowledge low. The main side drops the
acknowledge when it sees the request low. Every configuration register lives in the main domain.

A request sampled at ring edge A is held and raised at A+1. The main side registers the request's rise after its
two synchroniser flops and the answer and acknowledge one edge later, within five ``clk`` cycles (4.7 ns), so the
acknowledge is sampled at A+2 and passes its second flop at A+3. The answer is registered at A+4 and forwarded
from A+5. A metastable sample of the acknowledge adds one edge, so the answer leaves by A+6 at the latest while no
other frame leaves the node. Each frame that leaves the node while the answer is ready delays the answer by one
edge, so with one such frame the answer leaves by A+7, inside the limit of 8 in *Row encoder interface*, section
Node behaviour.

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
     - main to ring
     - the main domain's synchronised reset, from ``wfe_reset_sync``, through a ``wfe_sync`` on ``ring_clk``, so
       both its edges are synchronised. The ring reset does not clear the copy.
   * - ``rst_n``, ``ring_rst_n``
     - pin to own domain
     - ``wfe_reset_sync``

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 0.941 ns, with ``set_false_path -hold`` on
the same pairs. One main clock period is enough because the data are launched no later than their control, and the
receiving side uses them only after the control has passed two flops, more than one main clock period later.

Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each passes a two-flop synchroniser
(``wfe_reset_sync``). The main synchroniser samples ``rst_n`` like any asynchronous input, so the main domain's
reset asserts at the second rising edge of ``clk`` after the pin falls and releases at the second after it rises.
The stream handshakes are gated with it and therefore change only at ``clk`` edges. The ring synchroniser's flops
are cleared by ``ring_rst_n``, so the ring domain's reset asserts at once and releases at the second rising edge of
``ring_clk`` after the pin rises. Edges are counted from the first edge that samples the pin's new level. A change
inside an edge's setup and hold window can be taken one edge later.

Behind the synchronisers every control register of a domain is reset synchronously, data registers (values,
bytes, frames and descriptors) have no reset, and the ring synchroniser's flops are the only ones with an
asynchronous clear. The enable of every clock gate in front of reset registers includes the reset. Memory
contents are not reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - main alone
     - Every main-domain control register takes its reset value. The configuration returns to its defaults,
       CTRL.enable to 0, both slots are empty, slot 0 is expected, and the pipeline, queues and output slice are
       empty. ``s_axis_tready`` and ``m_axis_tvalid`` are gated with the synchroniser's output, so they fall
       just after the ``clk`` edge at which the reset asserts, and the next edge, the third after ``rst_n`` falls,
       clears the domain. Beats transferred at the first two edges enter a domain that is not yet in reset, and no
       beat is transferred at an edge at which the domain is in reset. A record partly sent is cut off. After the
       reset ``s_axis_tready`` stays low until CTRL.enable is written 1. The ring node's copy of the main reset
       state follows two or three ``ring_clk`` edges after the synchroniser's output. From then on the node drops its request, forwards a held frame
       with status 3 and answers new requests for this node with status 3 until the copy shows the release. Frames
       for other nodes pass as usual.
   * - ring alone
     - ``ring_out_valid`` is low, arriving frames are dropped, a held frame is lost and the request is low. The main
       domain runs on. A request already raised is served at most once and its answer is lost. The main side sees
       the request fall and drops its acknowledge. A repeated access does no harm because every register access is
       idempotent (STATUS bit 1 is cleared by writing 1, not by a read). The ring node's copy of the main reset
       state keeps sampling through the ring reset, so a request for this node sampled at the first edge after the
       ring reset ends is served.
   * - both
     - Each domain as above, released in either order. While the main domain stays in reset after the ring
       domain, requests for this node are answered with status 3.

Each reset must be held low for at least 40 ns, four ``ring_clk`` cycles. This is long enough for the following
reasons.

* A 40 ns pulse contains at least three rising edges of ``ring_clk``, and the ring domain's synchronous reset needs
  one of them.
* The main domain's synchronised reset follows the pin by two ``clk`` edges at each end, and a metastable sample
  moves either end by one more, so it stays low for more than 39.0 ns and contains at least three rising edges of
  ``ring_clk``. The ring node's copy of it captures the pulse from one clean sample, which remains when the first
  and last samples are metastable. Without that capture a request raised during a main reset would never be
  served, because the main side's request synchroniser resets to 1 and sees no rising edge, and the ring's only
  frame would be held for good.
* The synchronised main reset falls at most three ``clk`` cycles (2.8 ns) after ``rst_n``, less than one
  ``ring_clk`` cycle. When it falls before the first ``ring_clk`` edge after the pin, that edge or the next takes
  the copy's first clean sample, and otherwise the second edge takes it cleanly. Either way the copy shows the
  reset after the third edge at the latest, and a held request leaves with status 3 from the fourth, the figure
  given in *Row encoder interface*, section Resets at the ports.
* The copy of the main reset state is not cleared by a ring reset. It samples the main domain's state at every
  edge, so it is settled by the end of the 40 ns pulse whatever its state at power-up.
* A ring reset drops the request at its first edge. The main side sees the request low and drops the acknowledge
  within about three ``clk`` cycles, so the acknowledge is low well before the ring domain leaves reset.
* A main reset of 40 ns spans 42 ``clk`` cycles, and one edge clears every control register, including the stream
  port registers and the output slice.
* In ``shift`` the synchronisers are bypassed and the pin resets every control register at each of the four
  edges.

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
QN output only. The reset synchronisers' flops are not scanned. ``scan_in`` drives
nothing in the RTL and ``scan_out`` is tied low, and the scan script connects both.

Chain 7 starts with the ring domain's flops, followed by a lockup latch and main-domain flops. The latch holds the
last ring-domain bit for half a cycle, so skew between the two clock trees cannot cause a hold failure in shift.

Every register group of 8 bits or more with a common load enable is clock gated through ``wfe_clock_gate``, one
``ICGx1_ASAP7_75t_R`` (swapped to its SLVT twin in the layout, for its shorter enable setup), whose test enable is
``scan_en``, so every gated flop shifts. ``test_mode`` selects each reset pin in place of its synchroniser's output
for the registers of its domain, so that capture is controllable from the pins. The stream handshakes stay gated
with the main synchroniser's output in every mode. The macros have no BIST.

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
their input setup and hold times are 50 ps. The simulation models and wrappers are the project's own.

Floorplan
=========

Outline
-------

The core is sized from the synthesized netlist with every flop counted at the area of its scan flop, because the
scan swap follows in the floorplan step:

   core area = (standard-cell area + 7,865 um²) / 0.48, width : height = 1.6 : 1

with the width along the data flow, west to east. At 4 lanes the netlist has 7,458 um² of standard cells, and
counting its 9,203 flops as ``SDFHx1`` adds 671 um² (9%), so

   core area = (8,128 + 7,865) / 0.48 = 33,320 um², width = sqrt(1.6 × 33,320) = 230.9 um.

The height, 144.3 um, is rounded to whole rows of 0.27 um, 535 rows or 144.45 um. The core is therefore
230.90 × 144.45 um (33,354 um², 48.0% filled at the start), and the die adds 2.16 um (8 rows) on every side,
235.22 × 148.77 um.

The outline was fixed at RTL freeze from the frozen netlist by this rule: a core of 4,273 sites by 534 rows,
230.742 × 144.180 um, and a die of 235.062 × 148.500 um (34,907 um², within the 35,000 um² that the limits allow).
The floorplan script takes these figures and no longer sizes the core, so a larger netlist raises the utilisation
instead (48.3% at the floorplan in run r11) and the floorplan check reports it.

Macros
------

Macros are placed in R0 or MY only, so their M4 pins stay horizontal. A pair of macros faces a common channel with
its pin edges, the even macro in MY on the west and the odd macro in R0 on the east. Every macro keeps a halo of
1.08 um (4 rows) free of standard-cell rows.

* Bank pairs (banks 2k and 2k+1) face a 12 um channel, so a pair is 2 × 8.36 + 12 = 28.72 um wide. The array is
  two pairs wide and two high with 7.56 um (28 rows) between pairs, 2 × 28.72 + 7.56 = 65.00 um by
  2 × 33.60 + 7.56 = 74.76 um. Pairs 0 and 1 form the south row, pair 0 to the west. The array starts 15.12 um from
  the west edge of the core and is centred on the core's height.
* Buffer pairs (macros 0 and 1, macros 2 and 3) face a 14.04 um channel, so a pair is 2 × 16.72 + 14.04 = 47.48 um
  wide. Pair 0 lies to the west, 5.4 um from pair 1, so the buffer is 2 × 47.48 + 5.4 = 100.36 um by 84.00 um. It
  is flush with the north edge of the core and ends 15.12 um from its east edge.

The port registers of each pair are placed in its channel. Six soft placement blockages cover the gaps between banks
that no pin edge faces (between the two bank pairs of each row, and in line with each bank between the two bank
rows), so that only buffers are placed there. The gap between the buffer pairs, 5.4 um wide and closed at the north
edge, has no rows and takes a hard placement blockage: no cell is placed in it.

Regions
-------

Logic is not fenced. It is placed between the macros and the pins that it connects to, in the following regions.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Region, west to east
     - Size (um)
     - Contents
   * - west strip
     - 15.1 wide
     - input stream registers next to their pins, ``s_axis_tready``, write rotator
   * - bank array
     - 65.0 × 74.8
     - the eight banks, their port registers and hold buffers in the channels
   * - centre
     - 35.3 wide
     - read rotator, row reader entries, lanes and packer
   * - record buffer
     - 100.4 × 84.0
     - the four buffer macros, the packer's write registers and the aligner's read registers in the channels
   * - south-east band, under the buffer
     - 115.5 × 60.4
     - length tracker, aligner, output slice
   * - east strip
     - 15.1 wide
     - output slice next to the east pins
   * - south edge, centre
     -
     - ring node, registers, reset synchronisers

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

Pins are placed on the die edge, evenly spread within each group, with bus bits from the highest down. The 512
``s_axis_tdata`` pins span 72 um centred on the die's height, inside the height of the bank array, at a pitch of
0.141 um or about three M4 tracks, bit 511 at the north end. The stream's ten control pins lie in the 5 um below
them. The 288 ``m_axis_tdata`` and ``m_axis_tkeep`` pins run along the east edge from 6 um below its north end to
6 um above its south end, a pitch of 0.476 um, and ``m_axis_tlast``, ``m_axis_tvalid`` and ``m_axis_tready`` lie
3 to 4.5 um from the south-east corner. The south pins are grouped by interface around the ring node. Measured from
the middle of the south edge, ``scan_in``, ``scan_en`` and ``test_mode`` lie 60 to 44 um west, the clocks and
resets 40 to 34 um west, ``ring_node_id`` and the ring inputs from 30 um west to 4 um east, the ring outputs 8 to
37 um east and ``scan_out`` 44 to 52 um east.

Power grid
==========

The grid has the following layers.

* M1 and M2 followpins, 0.018 um wide, along the standard-cell rows.
* M5 vertical straps, 0.12 um wide, and M6 horizontal straps, 0.288 um wide, a VDD and VSS pair every 5.4 um, over
  the core and across the macros. The M5 straps that cross a macro connect to its M4 supply stripes.
* M7 vertical straps, 0.544 um wide, a VDD and VSS pair every 10.8 um, 22 of each over the full height of the
  core. They are the block's supply pins, on which the chip's grid lands.

The M6 to M7 vias are placed at a cut pitch of 0.078 um, because the grid generator otherwise packs V6 cuts 34 nm
apart, under the 45 nm spacing of the DRC deck. Signals route on M2 to M7.

Static IR drop must stay within 3% of the supply per rail, counted from the M7 pins. It is analysed at the typical
corner (TT, 0.70 V), where the limit is 21 mV, with each ``fakeregfile_128x64`` taken at 1.5 mW and each
``fakeram_256x128`` at 3.0 mW (24 mW of macros, estimates) and the standard cells at the activity of the workload
run. The drop in the chip's grid down to the M7 pins adds to it.

Timing budgets
==============

Setup uncertainty is 30 ps and hold uncertainty 8 ps, hold is closed at the fast corner, and cells and nets carry a
5% derate (10% on the macros). Port budgets count from the mean clock arrival at the port registers, and the
arrival at every port register must lie within 5% of the period of that mean, 47 ps for ``clk`` and 500 ps for
``ring_clk``. The derate is taken out of the budgets below, so each is for delay before derating.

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
every field, and both revisions are delivered. In ``wfe`` CTRL bit 1 reads 0 and ignores writes.

Function
--------

CTRL bit 1 (``omit_zero``) enables the mode. While it is 1, a field whose 64-bit value is zero sends neither tag
nor value, whatever its encoding, and the packer and the length tracker count no bytes for it. A signed zero has
the zigzag value 0 and is omitted, while -1 (zigzag 1) and a fixed64 value with only its low bytes zero are sent.
Every row still gives one record, and the record length and group length count only the bytes sent.

* A group whose fields are all omitted is sent as its tag and 0x00, and counts 2 bytes in its record.
* A record with no group and every field omitted is sent as the single byte 0x00. A record whose only content is an
  empty group is sent as 0x02, the group tag and 0x00.
* The group header stands before the group's first sent field, or where that field would stand when the whole
  group is omitted. When every field ahead of the group is omitted, the header follows the prefix directly.
* Items at the same position follow each other in stream order, so an empty record's prefix comes before the next
  record's prefix, and an empty group's header at the end of a record comes before the next record's prefix.
* TLAST is set on the beat that ends the batch's last record, which may be a record of the single byte 0x00.

The base aligner, packer and length tracker were built to these rules (*Row encoder design review*, row R16).

Writing the bit
---------------

CTRL bit 1 is configuration, like BATCH, GROUP and DESC. A CTRL write that changes bit 1 while CTRL.enable is 1 or
STATUS.idle is 0 is refused with status 2, and CTRL keeps both bits. A CTRL write that leaves bit 1 at its value
is done as in the base revision, so CTRL.enable keeps its rule of taking effect at a batch boundary. The bit can
therefore change only while the engine is stopped and drained, and it applies from the first batch accepted after
CTRL.enable is next written 1. Every batch is encoded with one value of the bit.

Refusal was chosen over a write that is accepted while busy and sampled at the next batch start. The lanes do not
mark a batch start, so a sampled copy would need its own flop and a load condition that follows the batch boundary
through the reader and both lane stages, and the bench would have to track which batch each value applies to. The
refusal adds one compare to the write decode, and the host already stops the engine to change BATCH, GROUP or DESC.
To stop the engine with omission on, the host writes 0x0002, since 0x0000 would change the bit and be refused.

A main reset clears the bit. A ring reset leaves it unchanged.

Implementation
--------------

* One flop, ``u_regs.omit_zero``, is added next to CTRL.enable in ``wfe_regs``. Like CTRL.enable it is clocked by
  ``clk`` without a gate and has a synchronous reset to 0, and it is scanned like every other register.
* Lane stage L1 registers a byte count of 15 for a field whose 64-bit value is zero while ``omit_zero`` is 1. No
  encoding reaches 15, and the L2 length (the count plus 1, four bits wide) wraps to 0. The zero test reads the field
  value at the lane's input, which is the row reader's output register, so it needs no new flop.
* L2, the prefix sums and the packer's fit-and-advance loop take no new logic, since they already handle lengths of
  0. The packer enables a lane's bytes below its length, so a length of 0 also clears the lane's byte enables and
  hides the continuation bits that the count of 15 sets in the lane's byte vector.
* The lane stays valid and keeps its flags (``row_first``, ``row_last``, ``batch_last`` and the group flags), so
  record and group ends are still found.
* The packer, length tracker, aligner and output slice are not changed.

The ECO adds or moves at most 250 cells. Synthesized on their own with the same cells and settings
(``make zvo-cells``), the two changed modules grow by 61 cells: ``wfe_lanes`` from 3,681 to 3,734, mostly the four
64-bit zero tests, and ``wfe_regs`` from 454 to 462 with the new flop. A flat resynthesis of the revision does not
measure the ECO, because ABC restructures logic far from the change. Placement and the clock tree stay frozen. The
new flop joins the ungated leaf that clocks CTRL.enable, and one of the scan chains that hold 1,150 flops in the
base layout (chains 0, 1, 3, 4 and 6 of runs r07), so that every chain stays within one flop of the others. The
starting utilisation of 48% leaves whitespace near the lanes and the register block.

The physical ECO (``make zvo``) is a script on the routed base database. The zero tests are 64-input AND trees on
the row reader's output registers, and each one gates the four D pins of its lane's count register, so no path in
L2 changes. The CTRL write refusal, the read-back of bit 1 and the write of the new flop are made by hand in the
register block. Every other cell keeps its place, and only the nets whose pins change are routed again.

The RTL, model and bench changes are kept as patches in ``eco/``, which ``make zvo-sources`` applies to a copy of
the frozen sources in ``build/zvo/src``, so that the frozen files and the base database stay as they are.

Rates
-----

Omission only removes output bytes. The lanes still take ``LANES`` fields a cycle whether they are sent or not, so
the rates of section Throughput hold, and the field rate of the revision counts every field read from the banks:

   ``field_rate_pct`` = 100 × (fields sent + fields omitted) / (``LANES`` × cycles)

A record of the single byte 0x00 still needs a beat of its own, since a beat holds one record start. Rows of at
least ``LANES`` columns leave at most one record a cycle, and narrower rows one record a cycle, so empty records do
not lower the rate.

Verification
------------

The revision's bench is the base bench with the model and bench patched. Every base run is kept with the bit at 0
and must give the base results, and ``test=mixed`` still matches the port trace recorded on the base revision
cycle for cycle. The following runs are changed or added.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``test=workload``
     - The base workload with the bit at 0, which prints ``FIGURE base_field_rate_pct N``, then the same 40 batches
       with the bit at 1 and about a quarter of the values zero, whole rows and the group's columns among them. The
       second part prints ``FIGURE field_rate_pct N``, counting sent and omitted fields, and must reach 95.
   * - ``test=omission``
     - Writes of the bit while idle, while enabled and in mid-batch, with the outcome read back and the running
       batch checked. The cases of *Row encoder design review*, rows Z1, Z3 and Z5, each drained within 60 cycles
       of being queued. Directed records: empty records and groups, a group at the record's start behind omitted
       fields, an empty group before the next record's prefix, 0x00 as the batch's last record, signed and fixed64
       zeros, and prefixes and headers at the 127 and 128 byte boundaries. Random batches at zero densities from 0
       to 100% with ``s_axis_tvalid`` gaps and ``m_axis_tready`` low, 1-column all-zero batches with the output
       stopped for 2,000 cycles, and a main reset that clears the bit in mid-traffic.

The lane unit test of the revision (``make zvo-unit-lane``) adds omitted zeros of every encoding and two random
passes with the bit set, and the model's self-test (``make zvo-model-test``) adds the known records of rows Z1 and
Z5.

The model encodes each batch with the bit as it stood when the batch's TLAST beat was accepted, which is exact
because the bit cannot change while a batch is open.
