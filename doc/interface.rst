=====================
Row encoder interface
=====================

The encoder has an input and an output AXI4-Stream on ``clk``, a register ring port on ``ring_clk``, one
asynchronous reset for each clock, and the scan ports. Both streams follow the AXI4-Stream handshake, and every
stream port is registered next to its pin. The record format, the pipeline and the rates are given in *Row encoder
specification*.

Ports
=====

Budgets are for ``func`` and are the longest delays outside the block, counted from the mean arrival of the port's
clock at the block's registers. The shortest delay outside is 0 on every port. In ``shift`` every port is held to
2 ns. Every input is taken as driven by ``BUFx2_ASAP7_75t_R`` and every output as loaded with 4 fF, or 10 fF on
``m_axis_*``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 18 46

   * - Port
     - Dir.
     - Width
     - Clock
     - Budget and use
   * - ``clk``
     - in
     - 1
     -
     - main clock, 0.941 ns in ``func``, 10 ns in ``shift``
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk`` in ``func``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - main reset, active low, at most 941 ps to its synchronisers
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - ring reset, active low, at most 941 ps to its synchroniser
   * - ``s_axis_tdata``
     - in
     - 512
     - ``clk``
     - 375 ps input delay. Value i, the row 8g + i, in bits [64i+63:64i]
   * - ``s_axis_tuser``
     - in
     - 7
     - ``clk``
     - 375 ps input delay. {slot[6], column[5:2], row_group[1:0]}
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - 375 ps input delay. Last beat of a batch
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - 375 ps input delay
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - 375 ps output delay. Driven from a register
   * - ``m_axis_tdata``
     - out
     - 256
     - ``clk``
     - 470 ps output delay. Byte 0 in bits [7:0]
   * - ``m_axis_tkeep``
     - out
     - 32
     - ``clk``
     - 470 ps output delay. Contiguous run of ones from bit 0
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - 470 ps output delay. Beat that ends the last record of a batch
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - 470 ps output delay
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - 470 ps input delay. Reaches only the output slice's control
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - 4 ns input delay
   * - ``ring_in_data``
     - in
     - 28
     - ``ring_clk``
     - 4 ns input delay. Frame
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - 4 ns output delay
   * - ``ring_out_data``
     - out
     - 28
     - ``ring_clk``
     - 4 ns output delay. Frame
   * - ``ring_node_id``
     - in
     - 3
     - ``ring_clk``
     - 4 ns input delay. Static, the engine's position on the ring
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 375 ps input delay. 0 in ``func``, 1 in ``shift``. Test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - ``clk``
     - 375 ps input delay. 0 in ``func``, 1 in ``shift``. Bypasses both reset synchronisers
   * - ``scan_in``
     - in
     - 8
     - ``clk``, bit 7 ``ring_clk``
     - 375 ps input delay. Scan chain inputs, used in ``shift``
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - 375 ps output delay. Scan chain outputs, used in ``shift``

Input stream
============

A batch is R rows by C columns, as set in BATCH. It arrives as one beat for every column c (0 to C - 1) and row
group g (0 to ceil(R/8) - 1), carrying rows 8g to 8g+7 of that column. The beats of a batch may arrive in any
order, and the last one transferred carries ``s_axis_tlast``. Values of rows R to 8g+7 in the last row group are
written but never read.

Batches alternate between slots 0 and 1, and every beat names its slot in TUSER. The expected slot is 0 after a
main reset and toggles each time a TLAST beat in the expected slot is accepted. A batch is open from its first
accepted beat in the expected slot until its TLAST beat in the expected slot is accepted. Once that TLAST beat has
reached the banks, the row reader starts on the slot.

``s_axis_tready`` comes from a register, gated with the output of the main reset synchroniser. It is 0 while the
main domain is in reset and in the following cases, and 1 otherwise.

* The expected slot still holds a batch that has not been read. A slot counts as read from the third cycle after
  its last half-row is read at the bank read port (T+3 in *Row encoder specification*, section Latency).
* CTRL.enable is 0 and no batch is open.

Its next value is formed from the TLAST handshake at the pins in the current cycle, so in the cycle after a TLAST
beat it already refers to the next slot, and no beat enters a slot that is still being read.

Writing CTRL.enable = 0 takes effect at a batch boundary. If a batch is open, ``s_axis_tready`` keeps operating
until that batch's TLAST beat is accepted, and after that no batch is started while enable is 0. Every batch whose
first beat was accepted before the write was answered is therefore completed, and the source must finish it.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Beat
     - Outcome
   * - column ≥ C (including 15), row group ≥ ceil(R/8), or slot not the expected one
     - Accepted and written nowhere. STATUS bit 1 is set.
   * - such a beat with TLAST, in the expected slot
     - As above, and it ends the batch.
   * - TLAST in a slot that is not the expected one
     - Discarded as above. It ends nothing.
   * - duplicate, the same slot, column and row group within one batch
     - Written again. The last one counts, and no error is set.
   * - missing, no beat for a column and row group of the batch
     - No error. Those fields encode the values last written to the same slot, row and column, which are undefined
       after power-up and after a main reset.

Output stream
=============

Every batch accepted at the input produces R records, rows 0 to R - 1 in order, and batches leave in the order in
which their TLAST beats were accepted. The bytes of a beat are numbered from ``m_axis_tdata[7:0]``, and
``m_axis_tkeep`` is a contiguous run of ones from bit 0 that gives the beat's byte count, 1 to 32. Bytes outside
that run carry no meaning.

Every beat follows these rules.

* It holds at most one record start (the first byte of a prefix) and at most one group header.
* A prefix or group header is never split between beats.
* ``m_axis_tlast`` is set on the beat whose last byte ends the batch's last record, and that beat holds nothing of
  the next batch.

In ``wfe_zvo`` with CTRL bit 1 set, a record may be the single byte 0x00 and a group may be its tag and 0x00.
Such a record is a record start like any other, so it shares a beat with no other record start, and when it is the
batch's last record its beat carries ``m_axis_tlast``.

Partial beats may occur anywhere, and where the byte stream is cut into beats is otherwise free. A testbench should
therefore compare the byte stream of each batch and check only these rules for each beat.

Register ring
=============

Frames
------

A frame is one ``ring_clk`` cycle with ``ring_in_valid`` high. The same format is used on ``ring_out_data``.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Content
   * - [27]
     - write
     - 1 for a write, 0 for a read
   * - [26:24]
     - node
     - target engine, compared with ``ring_node_id``
   * - [23:22]
     - status
     - 0 request, 1 done, 2 refused, 3 unavailable
   * - [21:16]
     - address
     - register address
   * - [15:0]
     - data
     - write data, or read data in the answer

Node behaviour
--------------

A frame sampled at a rising edge of ``ring_clk`` is forwarded unchanged from the next rising edge when its node
differs from ``ring_node_id`` or its status is not 0. A request for this node is held until its answer leaves. The
main domain performs the access, and the answer is forwarded with status 1 or 2. A read answer carries the read data,
and a write answer carries the written data. An answer with status 3 carries the request's data unchanged, also for a
held request whose access may already have been made. While the main domain runs and no other frame leaves the node,
the answer is forwarded from the eighth rising edge of ``ring_clk`` after the one that sampled the request at the
latest. Any other frame that leaves the node while the answer is ready goes first and delays the answer by one cycle.
One frame normally circulates at a time, so the remaining rows of the table below arise only when a second frame is
sent.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Frame
     - Outcome
   * - for another node, or with status not 0
     - Forwarded unchanged from the next edge.
   * - request for this node, main domain running
     - Held, access performed, forwarded with status 1 or 2.
   * - request for this node while another is held, including while its answer is ready
     - Forwarded from the next edge with status 2 and otherwise unchanged. The held request goes on.
   * - request for this node while the main domain is in reset
     - Forwarded from the next edge with status 3 and otherwise unchanged. No access is made.
   * - arriving while the ring domain is in reset
     - Dropped.

Registers
=========

Every register is 16 bits wide and lives in the main domain. Unassigned bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 11 9 33 12 26

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset value
   * - 0x00
     - CTRL
     - [0]
     - enable
     - RW
     - 0
   * -
     -
     - [1]
     - zero-value omission (``omit_zero``) in ``wfe_zvo``. Unassigned in ``wfe``, where it reads 0 and ignores
       writes
     - RW in ``wfe_zvo``
     - 0
   * - 0x01
     - BATCH
     - [5:0]
     - rows R, 1 to 32
     - RW
     - 32
   * -
     -
     - [11:8]
     - columns C, 1 to 15
     - RW
     - 15 (register 0x0F20)
   * - 0x02
     - GROUP
     - [0]
     - enable
     - RW
     - 0
   * -
     -
     - [7:4]
     - first column
     - RW
     - 0
   * -
     -
     - [11:8]
     - last column
     - RW
     - 0
   * -
     -
     - [15:12]
     - group field number
     - RW
     - 0
   * - 0x03
     - STATUS
     - [0]
     - idle
     - RO
     - 1
   * -
     -
     - [1]
     - input error, sticky
     - W1C
     - 0
   * -
     -
     - [15:8]
     - batches completed, wrapping at 256
     - RO
     - 0 (register 0x0001)
   * - 0x10 + c
     - DESC c, c = 0 to 14
     - [3:0]
     - field number
     - RW
     - c + 1
   * -
     -
     - [5:4]
     - encoding: 0 unsigned, 1 signed, 2 fixed64
     - RW
     - 0

CTRL bit 1 exists in the revision ``wfe_zvo`` only. While it is 1, every field whose value is zero is omitted, as
given in *Row encoder specification*, section Late change: zero-value omission.

STATUS.idle is 1 when no batch is open at the input, no slot holds an unread or partly read batch, and every
pipeline stage, the record buffer, the descriptor queue and the output slice are empty. When nothing else is in
the engine, idle reads 1 from the cycle after the handshake of the last output beat. The input error reads 1 from
the third cycle after the handshake of the beat that sets it. The batch count increments on every accepted output beat with
TLAST. Field number 0 is not refused and is encoded as written.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Outcome
   * - write to CTRL that changes bit 1 while CTRL.enable is 1 or STATUS.idle is 0 (``wfe_zvo``)
     - Refused, status 2, CTRL unchanged in both bits.
   * - any other write to CTRL
     - Done. In ``wfe`` bit 1 is ignored.
   * - write to STATUS
     - Done. Bit 1 written 1 clears the input error, and other bits are ignored.
   * - write to BATCH, GROUP or DESC while CTRL.enable is 1 or STATUS.idle is 0
     - Refused, status 2, register unchanged.
   * - write to BATCH with rows outside 1 to 32 or columns outside 1 to 15
     - Refused.
   * - write to DESC with encoding 3
     - Refused.
   * - write to an unassigned address
     - Refused.
   * - read of an unassigned address
     - Done, data 0.

Resets at the ports
===================

Each reset must be held low for at least the minimum length given in *Row encoder specification*, section Resets,
and the resets may be asserted and released in any order. A domain takes its first input at the third rising edge
of its clock after its reset pin rises.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Seen at the ports
   * - main
     - ``s_axis_tready`` and ``m_axis_tvalid`` change only at ``clk`` edges. Both are 0 from the third rising
       edge of ``clk`` after ``rst_n`` falls, counted from the first edge that samples the pin low (a fall inside
       that edge's setup and hold window can be sampled one edge later). Beats transferred at the first two edges
       are taken by a domain that is not yet in reset, and a record partly sent is cut off. Every register
       takes its reset value, and ``s_axis_tready`` stays low after the reset until CTRL.enable is written 1. A
       request held by the ring node is forwarded with status 3 from the fourth rising edge of ``ring_clk`` after
       ``rst_n`` falls at the latest, unless its answer has already left. Each other frame that leaves the node
       meanwhile delays it by one edge. Requests for this node sampled up to the third rising edge of ``ring_clk`` after
       ``rst_n`` rises may still be answered with status 3, and those sampled from the fourth edge on are served.
   * - ring
     - ``ring_out_valid`` is low from the first ``ring_clk`` edge after ``ring_rst_n`` falls, and arriving frames
       are dropped. A held request is lost, its access is made at most once, and the main domain is otherwise
       unaffected. Frames are handled again from the third ``ring_clk`` edge after ``ring_rst_n`` rises, and a
       request for this node sampled at that edge is served, because the ring domain's copy of the main reset
       state keeps running through a ring reset.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Meeting
     - Outcome
   * - ring write to BATCH, GROUP or DESC while the engine is busy
     - Refused, status 2.
   * - ring write of CTRL.enable = 0 while a batch is open
     - Done, in ``wfe_zvo`` only when bit 1 is written at its current value. The batch is completed and no new one
       is started.
   * - ring write that changes CTRL bit 1 while the engine is busy or enabled (``wfe_zvo``)
     - Refused, status 2, CTRL unchanged. Every batch in flight and every later one is encoded with the bit it
       had, until the engine is stopped, drained and the write is repeated.
   * - request for this node while another is held
     - Status 2 for the new request.
   * - request for this node while its main domain is in reset
     - Status 3.
   * - beat for a slot that is still being read
     - Not transferred, because ``s_axis_tready`` is 0.
   * - bad TUSER, duplicate or missing beats
     - As in the table of section Input stream.
   * - input error and a write of 1 to STATUS bit 1 in the same cycle
     - The error stays set.
   * - STATUS read while the batch count or idle changes
     - The value in the cycle in which the main domain serves the read.
   * - packer write and aligner read of one record buffer macro pair
     - The write proceeds and the read waits one cycle. Consecutive writes alternate pairs, so a read never waits
       twice in a row.
   * - descriptor queue full, or the packer's input ahead of its write rate
     - The lanes hold, then the row reader, then ingest once both slots are full. No data are lost. The record
       buffer cannot fill, as derived in *Row encoder specification*, section Record buffer.
   * - ``m_axis_tready`` low
     - The slice holds its beats, and the stall reaches ``s_axis_tready`` through the slots.
   * - rows narrower than ``LANES``
     - One row per cycle, as stated in *Row encoder specification*, section Throughput.
