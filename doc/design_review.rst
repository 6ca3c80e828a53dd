=========================
Row encoder design review
=========================

The plan was worked through with concrete cases against the requirements before design work began, and its
budgets were recomputed. Each row gives a case in which the plan failed, its severity, the fix now in *Row encoder
specification* or the reason for none, and the test or run that covers it. Rows R13 to R17 were found by a second
reading of the fixed plan.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - At 4 lanes and 15 columns, a last lane group that waits a cycle in the field buffer, a fit hold and a packer
       write to the pair that holds the record's first window put the first byte 12 or 13 cycles after the last
       read. At 3 lanes the field buffer alone gives 12. The limit is 11.
     - serious
     - The length tracker sums lengths as groups leave the lanes, and the aligner fetches a record's first window as
       soon as it is written and may send the prefix before the data. The reader reads each half-row once, just in
       time (R13). The chain is 9 cycles, and waits in the reader and holds of ``advance`` add at most 2, for a
       worst case of 11 cycles at 3 and 4 lanes and 10 at 5 and 6.
     - ``make latency`` at 3 to 6 lanes with 15 columns of 11-byte fields, the field lengths 11, 7, 10, 11 after a
       28-byte record, and three-row batches of mixed lengths whose first windows fall on both macro pairs. A pair
       conflict on a first window is not forced.
   * - R2
     - With a 64-byte staging window the fill after a write lies between 0 and 32, so any lane group over 32 bytes
       can hold. Four 11-byte fields, one fixed64 and seven 2-byte fields, 23 bytes a cycle on average, held 440 of
       1,280 rows and gave 89.7%.
     - serious
     - Staging of 32 + 11 × ``LANES`` bytes, rounded up to a multiple of 8 (80 at 4 lanes).
     - ``test=workload`` with lane groups of up to 44 bytes, ``tests/unit/packer_tb.sv`` with that sequence
   * - R3
     - With lane groups confined to one record, 15 columns on 4 lanes fill 15 of 16 lane slots (93.75%) and 5
       columns 62.5%. A 12-column workload cannot show the loss.
     - serious
     - A lane group may span one row boundary, so rows of at least ``LANES`` columns run at one field per lane per
       cycle, and the workload uses 15 columns. Rows narrower than ``LANES`` take a cycle each, a stated rate, since
       full rate there would need several record starts per beat.
     - ``test=workload`` (at least 95%), ``test=narrow`` with 1-column and ``LANES`` - 1 column batches
   * - R4
     - ``(v << 1) ^ (v >>> 63)`` zero-fills on an unsigned value, so -1 becomes a 10-byte varint instead of 1.
     - serious
     - ``(v << 1) ^ {64{v[63]}}``, with the check values -1 to 1, -2 to 3, 1 to 2 and -2\ :sup:`63` to
       2\ :sup:`64` - 1.
     - model self-test, ``tests/unit/lane_tb.sv``, ``test=random``
   * - R5
     - A 12-column batch arrives in 48 cycles and is read in 96, so batch 2 reaches slot 0 while rows 24 to 31 of
       batch 0 are still unread, and those rows leave with batch 2's data.
     - serious
     - ``s_axis_tready`` is 0 while the next slot is still being read, its next value formed from the TLAST
       handshake.
     - ``test=backtoback`` with ``s_axis_tvalid`` always high, checked against the model
   * - R6
     - One-column records of 2 bytes, one a cycle, with ``m_axis_tready`` low for 2,000 cycles need 2,000 queued
       descriptors while the buffer is a quarter full. Zero-length records of the late revision never fill it.
     - serious
     - A 16-entry descriptor queue whose fill stalls the lanes through ``advance``.
     - ``test=outstall`` with 1-column batches, and on the late revision with all values zero
   * - R7
     - A write request is raised and the main domain is reset before the acknowledge is seen. The node holds the
       ring's only frame for the whole reset, and on release the main side applies the write to freshly reset
       registers.
     - serious
     - The main reset state reaches the ring domain (R14), the node then drops the request and forwards the frame
       with status 3, and the main side's request synchroniser resets to 1 so that only a new request is served.
     - ``test=resets``, a main reset and a ring reset in each cycle of a ring handshake, at 40 ns
   * - R8
     - ``set_max_delay -datapath_only`` is not an OpenSTA option, so every constraint file would stop at that line.
     - serious
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` on the same pairs.
     - ``signoff run --early`` in CI
   * - R9
     - The specification's limit of 94,000 cells lets a netlist of up to 141,000 cells pass the size check, three
       times the planned 47,000.
     - serious
     - Not changed. The limit is a ceiling against a synthesis that runs away, set at twice the estimate because
       synthesis settings alone move the count by half. ``LANES`` is set from the first count to the value nearest
       the plan, 4 with 57,652 cells against 58,204 at 3 lanes.
     - the synthesized cell count, reported against 47,000
   * - R10
     - A hold also drives the load enables of the packer's inputs, the length tracker and the upstream stages in the
       same cycle, and behind a clock gate that enable must meet the gate's setup.
     - minor
     - The packer has its own input queue, upstream stalls come from the register ``advance``, and the hold enable is
       counted in the loop.
     - ``tests/unit/packer_tb.sv`` (a hold reaches upstream one cycle later), the loop's paths in the placed timing
       report
   * - R11
     - STATUS bit 1 cleared on read is lost when a ring reset drops the answer and the host reads again.
     - minor
     - The bit is cleared by writing 1.
     - ``test=resets``, reading STATUS across a ring reset
   * - R12
     - Sizing the core from the synthesized area and then swapping about 5,800 flops for scan flops starts placement
       near 50%.
     - minor
     - The core is sized from the synthesized netlist with every flop counted at its scan flop's area.
     - CI floorplan check, 47 to 52% on the placed database
   * - R13
     - At 9, 10 or 11 columns a group can need three half-rows, and one re-read half-row with a one-entry field
       buffer cannot feed four lanes.
     - serious
     - Each half-row is read once, in order, just in time for the head of the reader's assembly entries, which hold
       every lane group that a half-row can reach (4 entries at 4 to 6 lanes, 8 at 3 lanes). Every width runs at
       full rate at 3 and 4 lanes. At 5 and 6 lanes the read port limits rows of 9 to 11 columns to C / 2 fields a
       cycle, which is stated.
     - ``test=shapes`` (9, 10 and 11 columns), ``tests/unit/row_reader_tb.sv``, ``make latency``
   * - R14
     - The main reset reached the ring node's logic asynchronously, so a held frame could be lost or sent twice.
     - serious
     - The main domain's synchronised reset reaches the ring node through a two-flop ``ring_clk`` synchroniser, so
       both its edges are synchronised.
     - ``test=resets``, the crossings check
   * - R15
     - A discarded TLAST beat could hang the input or put ingest out of step with the source.
     - serious
     - TLAST in the expected slot ends the batch even when its data are discarded, TLAST in the wrong slot ends
       nothing, and slot 0 is expected after reset.
     - ``test=badbeats``, ``test=resets``
   * - R16
     - Zero-value omission produces empty groups and records, which the base aligner was not required to handle.
     - serious
     - Fixed in the specification now. An empty group is sent as its tag and 0x00, an empty record as 0x00, and the
       base aligner, packer and length tracker handle both.
     - ``tests/unit/aligner_tb.sv`` and ``tests/unit/length_tb.sv`` with zero lane lengths
   * - R17
     - Clearing CTRL.enable in mid-batch left STATUS.idle undefined.
     - minor
     - Enable = 0 takes effect after the current batch's TLAST, with ``s_axis_tready`` operating until then, and
       idle stays 0 until that batch has left the output.
     - ``test=ring``
   * - R18
     - The ring reset also cleared the ring node's copy of the main reset state, so a request sampled in the first
       cycle after a ring reset was answered with status 3 although the main domain was running.
     - serious
     - The copy is no longer reset. It samples the main domain's state at every ``ring_clk`` edge and is settled
       within the minimum reset length.
     - ``test=resets``, a request as soon as the ring domain has left reset, which must be served
   * - R19
     - ``s_axis_tready`` and ``m_axis_tvalid`` are registers cleared by the synchronous reset, so a beat that the
       source transfers at the first ``clk`` edge after ``rst_n`` falls is discarded, and a beat taken by the sink
       at that edge is cut from its record.
     - minor
     - Fixed. ``s_axis_tready`` and ``m_axis_tvalid`` are gated with the output of the main reset synchroniser,
       which samples ``rst_n`` with plain flops, so both change only at ``clk`` edges and close at the edge at which
       the domain enters reset. A gate that asserted with the pin would move both between edges, inside the setup
       and hold windows of neighbours that keep running. The testbench takes the outputs through an interface of
       their own, because Verilator did not converge with a combinational output in the interface that drives the
       inputs. ``ring_out_valid`` stays a plain register. The ring has no ready, so no transfer is accepted at this
       node's output, and a gate there would put ``ring_rst_n`` on a path to a port with 4 ns of output delay.
     - every bench run judges both signals at each ``clk`` edge from the third after ``rst_n`` falls
       (``test=resets`` and ``test=mixed`` failed on the ungated RTL), and ``make reset-ports``, which drops ``rst_n``
       between edges at five phases with both signals high and fails when either moves before the next edge (it
       failed on the gate that asserted with the pin)

Zero-value omission
===================

The late change was worked through in the same way, from the requirements and *Row encoder specification*, section
Late change: zero-value omission, before its RTL patch was written. Each row gives the case, its severity, the fix
now in the specification or the patch, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - Z1
     - R = 2, C = 4, group over columns 2 and 3, rows (5, 0, 0, 0) and (0, 0, 0, 0). The first record's empty group
       header lies at its stop, where no data byte is ever written, and the plan let only a prefix leave without
       data, so the header, the next record and TLAST would wait for the next batch's data.
     - serious
     - The specification now states that an item leaves once every data byte ahead of its position is written, so a
       beat may hold only a group header. The base aligner already does this, and no RTL change is needed.
     - ``test=omission``: the case as the last traffic and before an all-zero batch, drained within 60 cycles with
       STATUS.idle read back as 1, bytes 04 08 05 4A 00 02 4A 00; model self-test
   * - Z2
     - A valid lane of length 0, start equal to stop and a group position at a record's stop never occur on the
       base revision, so the frozen packer, length tracker and aligner meet them first in the ECO.
     - serious
     - Netlist freeze had passed, so the check runs now: the ECO patch exists and the revision's bench runs on the
       patched copy of the sources. It found no fault in the frozen units.
     - ``signoff run signoff/wfe_zvo.toml --only lock,design,bench,coverage,mutants``
   * - Z3
     - Nothing in the base reads ``is_zero``, so synthesis removes it, its L1 flag and the zero test, and the frozen
       netlist has no zero flag for L2 to use.
     - serious
     - L1 tests the 64-bit field value at the lane's input and registers a byte count of 15 for an omitted field,
       so the L2 length wraps to 0 and no flop is added. L2, the prefix sums and the packer are not changed. The
       base RTL is frozen and keeps its unread flag, which costs no cell.
     - ``test=omission`` with 0 of every encoding omitted and 128, -1, -2\ :sup:`63`, fixed64 2\ :sup:`63` and 1
       kept; ``make zvo-unit-lane``; ``make zvo-cells``
   * - Z4
     - A copy of the bit sampled per slot at ingest is overwritten by the next batch before the old batch reaches L2
       (R = 1, C = 1, back-to-back batches), and a sampled copy costs more flops.
     - serious
     - The bit acts directly in L1. A CTRL write that changes bit 1 while CTRL.enable is 1 or STATUS.idle is 0 is
       refused with status 2 and CTRL unchanged, so every batch sees one value.
     - ``test=omission``: writes in mid-batch, while enabled and while idle, read back, and the reset value;
       model self-test
   * - Z5
     - Gating the lane's valid bit would also clear ``row_last`` and ``batch_last``, merging two records or losing
       TLAST.
     - minor
     - The specification states that an omitted lane stays valid with all its flags, and only its length, prefix-sum
       share and byte enables are zero.
     - ``test=omission``: rows (7, 0, 0, 0) and (1, 1, 1, 1), and a batch whose last field is zero;
       ``make zvo-unit-lane``
   * - Z6
     - On a gated leaf whose enable lacks the CTRL write, a write of 0x0002 is lost.
     - minor
     - Like CTRL.enable, the flop is clocked by the ungated ``clk`` and has a synchronous reset, and the physical
       ECO connects it to the leaf of CTRL.enable.
     - ``test=omission``: 0x0002 written alone and read back; the equivalence check of the ECO netlist
   * - Z7
     - Chains equal within one flop leave only some chains free for the new flop.
     - minor
     - The base layout has five chains of 1,150 flops (0, 1, 3, 4 and 6) and three of 1,151 (runs r07). The
       specification now requires the flop to join one of the five.
     - the scan shift simulation through every chain of the ECO netlist

Release 1.0 layout
==================

The layout of release 1.0 (run r13) was read against the targets and its own reports after the release. Each row gives
the case, its severity, the fix now in the flow, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 31 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - L1
     - The ``clk`` tree spread from 223 to 387 ps at the registers of the final base layout (152 ps of skew at SS).
       The tree builder's own latency balancing puts its delay buffers by its characterization, so the leaves of
       small gated groups came up to 85 ps after those of large ones. One packer subtree crossed the record buffer
       twice and arrived late, and the tree stage then inserted about 7,000 hold buffers. The worst setup path was
       launched about 43 ps after its capture clock.
     - serious
     - The tree stage removes the builder's delay buffers. It moves the tree cells fed across a record buffer macro
       to a net on their own side of the same gated subtree, gives the registers that sit beside tree cells leaf
       buffers of their own, and delays each early subtree at its highest node with ``BUFx4`` strings timed by the
       timer (``clock_balance.tcl``). The target is a global skew at SS of at most 80 ps on ``clk`` registers, at the
       tree, at global route and on the final layout.
     - floorplan figures of run r14 at SS: 33.9 ps at the tree, 76.1 ps at global route, 81.5 ps on the routed
       base layout and 87.8 ps after its ECO, so the 80 ps target is not yet met on the final layout
   * - L2
     - A net that an ECO step cut with a new buffer kept its extracted parasitics in the ECO session, and the new
       nets had none. The session read hold at +3.0 ps where extraction read -15.0 ps.
     - serious
     - The estimator starts after the ECO's own edits. Every net that they created or changed gets a fresh
       estimate, every other net keeps its extracted parasitics, and the repair re-estimates each net that it
       changes. The session's slack on its worst 50 setup and 50 hold endpoints is set beside the extracted slack.
     - ``6_eco_correlation.rpt`` of run r14's ECO round: 45 of the 50 hold paths and 14 of the 50 setup paths
       within 3 ps of extraction, so the 3 ps goal is met for hold only
   * - L3
     - The second ECO round of r13 stopped in its incremental global route (GRT-0116), with no report of where.
     - minor
     - The overflow was located from the router's congestion markers, which the database keeps. On r13's first ECO
       layout, with the round run again up to global route, three gcells over record buffer macros 1 and 2 were one
       horizontal track over (capacity 6, usage 7), where the rerouted nets of the changed cells and their
       neighbours cross the macros on the one horizontal layer above them. The incremental global route now
       allows congestion and the detailed route clears it.
     - run r14, section ECO
   * - L4
     - The ``wfe_zvo`` layout kept 27 router markers round its new cells, whose neighbours kept their wires, after
       three reroutes.
     - serious
     - The new cells are legalised with two free sites on each side, and the signal nets of their neighbours lose
       their wires and are routed again, as in the base ECO. The ECO still adds 105 cells and moves none.
     - run r14, ``6_eco_zvo_drc.rpt``
   * - L5
     - The targets of ``make signoff`` were made one at a time and the sign-off runs were started by hand.
     - minor
     - Release runs come from ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone, resumed by the same command
       after a stop.
     - run r14
   * - L6
     - Script comments retold the runs that led to each rule.
     - minor
     - Each comment gives the action and its reason. The run records keep the history.
     - reading the scripts
