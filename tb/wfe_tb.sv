interface wfe_tb_ports;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic [511:0] s_axis_tdata;
  logic [6:0] s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic m_axis_tready;
  logic ring_in_valid;
  logic [27:0] ring_in_data;
  logic [2:0] ring_node_id;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
endinterface

interface wfe_tb_outputs;
  timeunit 1ns;
  timeprecision 1ps;

  logic s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic ring_out_valid;
  logic [27:0] ring_out_data;
  logic [7:0] scan_out;
endinterface

module wfe_tb;
  import wfe_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = wfe_pkg::LANES;
  localparam int OTHER_NODES = 7;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RESET_NS = 40.0;
  localparam int QUIET_CYCLES = 64;
  localparam int STALL_LIMIT = 30000;
  localparam int RING_TIMEOUT = 60;
  localparam int ANSWER_LIMIT = 8 + 2 + OTHER_NODES;

  localparam int ORDER_COLUMNS = 0;
  localparam int ORDER_ROW_GROUPS = 1;
  localparam int ORDER_SHUFFLED = 2;
  localparam int ORDER_REVERSED = 3;

  localparam int ENABLE_UNKNOWN = -1;

  typedef struct {
    logic [511:0] data;
    logic [6:0] user;
    bit last;
  } beat_t;

  typedef struct {
    int id;
    logic [27:0] frame;
  } ring_send_t;

  typedef struct {
    longint cycle;
    logic s_axis_tready;
    logic m_axis_tvalid;
    logic m_axis_tlast;
    logic [31:0] m_axis_tkeep;
    logic [255:0] m_axis_tdata;
    logic ring_out_valid;
    logic [27:0] ring_out_data;
    logic [7:0] scan_out;
  } trace_line_t;

  typedef struct {
    int id;
    logic [27:0] frame;
  } ring_pending_t;

  typedef struct {
    longint ring_cycle;
    logic [27:0] frame;
    bit judged;
  } pass_check_t;

  class batch_record;
    int index;
    int slot;
    int rows;
    int columns;
    int bytes;
    longint first_byte_cycle;
    longint last_byte_cycle;
    longint record_cycles[$];
  endclass

  // bench state and methods live in a class so that Verilator compiles each method once, because module-level tasks
  // are inlined at every call and the generated model then takes too long to compile

  class wfe_bench;
    virtual wfe_tb_ports pins;
    virtual wfe_tb_outputs outs;

    // run state

    bit started = 0;
    bit judging = 0;
    bit ring_judging = 0;
    bit keep_going = 0;
    bit finished = 0;
    int errors = 0;
    string test_name;
    int seed;
    real period_ns = 0.941;
    real watchdog_us;

    longint cycle = 0;
    longint ring_cycle = 0;
    int reset_edges = 0;
    int ring_reset_edges = 0;

    wfe_random rng;
    wfe_random stall_rng;
    wfe_registers registers;
    wfe_banks banks;
    wfe_ingest ingest;

    // input stream

    beat_t input_queue[$];
    int input_valid_percent = 100;
    bit input_junk = 0;
    bit input_taken = 0;
    int generated_slot = 0;
    longint input_beats = 0;
    longint first_input_cycle = -1;
    longint last_input_cycle = 0;

    // output stream

    stream_byte_t expected[$];
    batch_record batches[$];
    int output_ready_percent = 100;
    bit output_blocked = 0;
    bit output_held = 0;
    logic [255:0] held_data;
    logic [31:0] held_keep;
    logic held_last;
    longint output_beats = 0;
    longint last_output_cycle = 0;
    longint last_tlast_cycle = -1000;
    longint last_progress_cycle = 0;
    longint busy_breaks = 0;
    longint activity = 0;
    longint last_error_cycle = -1000;

    // slots and enable, as far as the ports reveal them

    bit slot_pending[2];
    int slot_batch[2];
    longint slot_read_bound[2];
    longint slot_free_cycle[2];
    int enable_state = 0;
    longint enable_known_cycle = 0;

    // resets

    int main_reset_count = 0;
    int ring_reset_count = 0;
    realtime main_reset_fall_time = -1.0e9;
    realtime main_reset_rise_time = -1.0e9;
    realtime ring_reset_rise_time = -1.0e9;
    longint reset_release_cycle = 0;

    // ring host

    ring_send_t ring_send_queue[$];
    ring_pending_t ring_outstanding[$];
    pass_check_t pass_checks[$];
    logic [27:0] ring_results[int];
    int ring_next_id = 0;
    logic [28:0] ring_chain[OTHER_NODES];
    bit ring_junk = 0;
    longint ring_pass_frames = 0;
    int ring_latency = 0;
    longint ring_return_cycle = 0;
    longint main_reset_ring_cycle = 0;

    // batch contents and value profile

    logic [63:0] batch_values[MAX_ROWS][MAX_COLUMNS];
    int profile_min[MAX_COLUMNS];
    int profile_max[MAX_COLUMNS];
    int profile_long_percent[MAX_COLUMNS];
    bit special_values = 0;

    // recorded port trace

    trace_line_t trace[$];
    int trace_next = 0;
    longint trace_end = -1;
    trace_line_t trace_now;
    trace_line_t sample;

    // reporting

    function void finish_run();
      if (finished)
        return;
      finished = 1;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endfunction

    function void fail(input string message);
      if (finished)
        return;
      errors++;
      $display("error at %0.3f ns (cycle %0d, ring cycle %0d): %s", $realtime, cycle, ring_cycle, message);
      if (!keep_going || errors >= 20)
        finish_run();
    endfunction

    // the stream handshakes are judged as the source and the sink see them at the edge, from the third edge after
    // rst_n falls, by which the synchronised reset has closed them; they may change only at clk edges
    function void main_edge();
      if (pins.rst_n)
        reset_edges = 0;
      else
        reset_edges++;
      if (started && pins.rst_n === 1'b0 && reset_edges >= 3) begin
        if (outs.s_axis_tready !== 1'b0)
          fail("s_axis_tready not low at a clk edge during the main reset");
        if (outs.m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid not low at a clk edge during the main reset");
      end
    endfunction

    function void ring_edge();
      if (pins.ring_rst_n)
        ring_reset_edges = 0;
      else
        ring_reset_edges++;
    endfunction

    // stimulus helpers

    function int rows_groups(input int rows);
      return (rows + 7) / 8;
    endfunction

    function int half_rows(input int columns);
      return (columns > 8) ? 2 : 1;
    endfunction

    function logic [63:0] special_value();
      case (rng.range(0, 13))
        0: return 64'd0;
        1: return 64'd1;
        2: return -64'sd1;
        3: return -64'sd2;
        4: return 64'h8000_0000_0000_0000;
        5: return 64'h7FFF_FFFF_FFFF_FFFF;
        6: return 64'hFFFF_FFFF_FFFF_FFFF;
        7: return 64'd127;
        8: return 64'd128;
        9: return 64'd63;
        10: return -64'sd64;
        11: return -64'sd65;
        12: return 64'd2;
        default: return rng.next();
      endcase
    endfunction

    function logic [63:0] random_value(input int column);
      int length;
      if (special_values)
        return special_value();
      if (rng.chance(profile_long_percent[column]))
        length = profile_max[column];
      else
        length = rng.range(profile_min[column], profile_max[column]);
      return value_for_length(registers.desc_encoding[column], length, rng.next());
    endfunction

    // every row of every written row group gets a value, rows past the batch included
    function void fill_values();
      for (int r = 0; r < MAX_ROWS; r++)
        for (int c = 0; c < MAX_COLUMNS; c++)
          batch_values[r][c] = random_value(c);
    endfunction

    function void set_profile(input int column, input int shortest, input int longest, input int long_percent);
      profile_min[column] = shortest;
      profile_max[column] = longest;
      profile_long_percent[column] = long_percent;
    endfunction

    function beat_t make_beat(input int column, input int row_group, input int slot, input bit last);
      beat_t beat;
      for (int i = 0; i < 8; i++)
        beat.data[64*i +: 64] = batch_values[(8 * row_group + i) % MAX_ROWS][column % MAX_COLUMNS];
      beat.user = {slot[0], column[3:0], row_group[1:0]};
      beat.last = last;
      return beat;
    endfunction

    function void make_batch_beats(ref beat_t beats[$], input int rows, input int columns, input int slot,
                                   input int order);
      int groups = rows_groups(rows);
      beats.delete();
      if (order == ORDER_ROW_GROUPS) begin
        for (int g = 0; g < groups; g++)
          for (int c = 0; c < columns; c++)
            beats.push_back(make_beat(c, g, slot, 0));
      end else begin
        for (int c = 0; c < columns; c++)
          for (int g = 0; g < groups; g++)
            beats.push_back(make_beat(c, g, slot, 0));
      end
      if (order == ORDER_REVERSED)
        beats.reverse();
      if (order == ORDER_SHUFFLED)
        for (int i = beats.size() - 1; i > 0; i--) begin
          int j = rng.range(0, i);
          beat_t swap = beats[i];
          beats[i] = beats[j];
          beats[j] = swap;
        end
    endfunction

    // queues one whole batch of the values in batch_values, in the slot that ingest will expect
    function void queue_batch(input int order);
      beat_t beats[$];
      make_batch_beats(beats, registers.rows, registers.columns, generated_slot, order);
      beats[beats.size() - 1].last = 1;
      foreach (beats[i])
        input_queue.push_back(beats[i]);
      generated_slot = 1 - generated_slot;
    endfunction

    // a whole batch with a duplicate and a discarded beat slipped in, and the last beat carrying TLAST
    function void queue_untidy_batch(input int order);
      beat_t beats[$];
      int slot = generated_slot;
      int groups = rows_groups(registers.rows);
      make_batch_beats(beats, registers.rows, registers.columns, slot, order);
      beats.insert(rng.range(0, beats.size() - 1), beats[rng.range(0, beats.size() - 1)]);
      case (rng.range(0, 2))
        0: beats.insert(rng.range(0, beats.size() - 1), make_beat(rng.range(0, 15), rng.range(0, groups - 1), 1 - slot,
                                                                  rng.chance(50)));
        1: if (registers.columns < 15)
             beats.insert(rng.range(0, beats.size() - 1), make_beat(rng.range(registers.columns, 15),
                                                                    rng.range(0, groups - 1), slot, 0));
        default: if (groups < 4)
                   beats.insert(rng.range(0, beats.size() - 1), make_beat(rng.range(0, registers.columns - 1),
                                                                          rng.range(groups, 3), slot, 0));
      endcase
      beats.push_back(make_beat(rng.range(0, registers.columns - 1), rng.range(0, groups - 1), slot, 1));
      foreach (beats[i])
        queue_beat(beats[i]);
    endfunction

    function void queue_beat(input beat_t beat);
      input_queue.push_back(beat);
      if (beat.last && int'(beat.user[6]) == generated_slot)
        generated_slot = 1 - generated_slot;
    endfunction

    // what the ports say about the engine

    function bit busy_sure();
      return pins.rst_n && (expected.size() > 0 || ingest.batch_open);
    endfunction

    function bit idle_sure();
      return pins.rst_n && judging && expected.size() == 0 && !ingest.batch_open &&
             cycle - last_input_cycle > QUIET_CYCLES && cycle - last_output_cycle > QUIET_CYCLES &&
             cycle - reset_release_cycle > QUIET_CYCLES;
    endfunction

    // input side

    function void batch_accepted(input int slot);
      wfe_record records[$];
      batch_record batch = new();
      bit unknown;
      encode_batch(registers, banks, slot, records, unknown);
      if (unknown)
        fail($sformatf("testbench: batch %0d reads bank words that were never written", batches.size()));
      batch.index = batches.size();
      batch.slot = slot;
      batch.rows = registers.rows;
      batch.columns = registers.columns;
      batch.bytes = 0;
      foreach (records[r])
        batch.bytes += records[r].bytes.size();
      batch.first_byte_cycle = -1;
      batch.last_byte_cycle = -1;
      append_batch(expected, records, batch.index);
      batches.push_back(batch);
      slot_pending[slot] = 1;
      slot_batch[slot] = batch.index;
      slot_read_bound[slot] = cycle + registers.rows * half_rows(registers.columns);
    endfunction

    function void accept_input(input beat_t beat);
      int slot;
      bit was_error = registers.input_error;
      input_beats++;
      activity++;
      last_input_cycle = cycle;
      last_progress_cycle = cycle;
      if (first_input_cycle < 0)
        first_input_cycle = cycle;
      if (ingest.accept(registers, banks, beat.data, beat.user, beat.last, slot))
        batch_accepted(slot);
      if (registers.input_error && !was_error)
        last_error_cycle = cycle;
    endfunction

    function void check_input_ready();
      int slot = ingest.expected_slot;
      bit may_take = enable_state == 1 || ingest.batch_open;
      if (outs.s_axis_tready && slot_pending[slot] && cycle < slot_read_bound[slot])
        fail($sformatf("s_axis_tready high while slot %0d still holds an unread batch", slot));
      if (outs.s_axis_tready && enable_state == 0 && !ingest.batch_open && cycle > enable_known_cycle + 1)
        fail("s_axis_tready high with CTRL.enable 0 and no batch open");
      if (!outs.s_axis_tready && may_take && enable_state != ENABLE_UNKNOWN && !slot_pending[slot] &&
          cycle > slot_free_cycle[slot] + 16 && cycle > enable_known_cycle + 16 && cycle > reset_release_cycle + 16)
        fail($sformatf("s_axis_tready low although slot %0d is free since cycle %0d (enable %0d, batch open %0d)",
                       slot, slot_free_cycle[slot], enable_state, ingest.batch_open));
    endfunction

    function void drive_input();
      if (input_taken) begin
        pins.s_axis_tvalid = 0;
        input_taken = 0;
      end
      if (!pins.s_axis_tvalid) begin
        if (input_queue.size() > 0 && stall_rng.chance(input_valid_percent)) begin
          pins.s_axis_tdata = input_queue[0].data;
          pins.s_axis_tuser = input_queue[0].user;
          pins.s_axis_tlast = input_queue[0].last;
          pins.s_axis_tvalid = 1;
        end else if (input_junk) begin
          pins.s_axis_tdata = {8{stall_rng.next()}};
          pins.s_axis_tuser = 7'(stall_rng.next());
          pins.s_axis_tlast = stall_rng.chance(50);
        end
      end
      if (pins.rst_n && judging) begin
        check_input_ready();
        if (pins.s_axis_tvalid && outs.s_axis_tready) begin
          if (input_queue.size() == 0) begin
            fail("testbench: input handshake with an empty queue");
          end else begin
            accept_input(input_queue.pop_front());
            input_taken = 1;
          end
        end
      end
    endfunction

    // output side

    function void batch_sent(input int index);
      batch_record batch = batches[index];
      batch.last_byte_cycle = cycle;
      if (slot_batch[batch.slot] == index) begin
        slot_pending[batch.slot] = 0;
        slot_free_cycle[batch.slot] = cycle;
      end
      registers.batches_completed = (registers.batches_completed + 1) % 256;
      last_tlast_cycle = cycle;
    endfunction

    function void check_beat();
      logic [31:0] keep = outs.m_axis_tkeep;
      int count = $countones(keep);
      int records = 0;
      int headers = 0;
      stream_byte_t entry;
      output_beats++;
      activity++;
      last_output_cycle = cycle;
      last_progress_cycle = cycle;
      if (keep == 0) begin
        fail("m_axis_tvalid with m_axis_tkeep zero");
        return;
      end
      if ((keep & (keep + 32'd1)) != 0)
        fail($sformatf("m_axis_tkeep 0x%08h is not a contiguous run from byte 0", keep));
      for (int j = 0; j < count; j++) begin
        if (expected.size() == 0) begin
          fail($sformatf("output byte %0d of a beat with no byte expected (0x%02h)", j, outs.m_axis_tdata[8*j +: 8]));
          return;
        end
        entry = expected.pop_front();
        if (outs.m_axis_tdata[8*j +: 8] != entry.value)
          fail($sformatf("batch %0d record %0d byte %0d (beat byte %0d): 0x%02h, expected 0x%02h",
                         entry.batch, entry.record, entry.offset, j, outs.m_axis_tdata[8*j +: 8], entry.value));
        if (entry.item_length > count - j)
          fail($sformatf("batch %0d record %0d: %s split between beats", entry.batch, entry.record,
                         entry.record_start ? "prefix" : "group header"));
        if (entry.record_start) begin
          records++;
          batches[entry.batch].record_cycles.push_back(cycle);
          if (entry.record == 0)
            batches[entry.batch].first_byte_cycle = cycle;
        end
        if (entry.header_start)
          headers++;
        if (entry.batch_end) begin
          if (j != count - 1)
            fail($sformatf("beat carries %0d bytes past the end of batch %0d", count - 1 - j, entry.batch));
          if (!outs.m_axis_tlast)
            fail($sformatf("m_axis_tlast low on the beat that ends batch %0d", entry.batch));
          batch_sent(entry.batch);
        end else if (j == count - 1 && outs.m_axis_tlast) begin
          fail($sformatf("m_axis_tlast inside batch %0d (record %0d byte %0d)", entry.batch, entry.record,
                         entry.offset));
        end
      end
      if (records > 1)
        fail($sformatf("beat carries %0d record starts", records));
      if (headers > 1)
        fail($sformatf("beat carries %0d group headers", headers));
    endfunction

    function void drive_output();
      if (output_held && pins.rst_n) begin
        if (!outs.m_axis_tvalid)
          fail("m_axis_tvalid dropped before m_axis_tready");
        else if (outs.m_axis_tdata != held_data || outs.m_axis_tkeep != held_keep || outs.m_axis_tlast != held_last)
          fail("m_axis_tdata, m_axis_tkeep or m_axis_tlast changed while waiting for m_axis_tready");
      end
      pins.m_axis_tready = !output_blocked && stall_rng.chance(output_ready_percent);
      if (pins.rst_n && judging && outs.m_axis_tvalid && pins.m_axis_tready)
        check_beat();
      output_held = pins.rst_n && judging && outs.m_axis_tvalid && !pins.m_axis_tready;
      held_data = outs.m_axis_tdata;
      held_keep = outs.m_axis_tkeep;
      held_last = outs.m_axis_tlast;
    endfunction

    // The ports must match the recorded run cycle for cycle. Data are compared only where they are valid, since
    // registers without reset hold anything before their first load.
    function void load_trace(input string path);
      int file = $fopen(path, "r");
      string line;
      trace_line_t entry;
      if (file == 0) begin
        fail($sformatf("cannot read the port trace %s", path));
        return;
      end
      while ($fgets(line, file)) begin
        if (line.substr(0, 4) == "# end")
          void'($sscanf(line, "# end %d", trace_end));
        else if (line[0] != "#" &&
                 $sscanf(line, "%d %b %b %b %h %h %b %h %h", entry.cycle, entry.s_axis_tready, entry.m_axis_tvalid,
                         entry.m_axis_tlast, entry.m_axis_tkeep, entry.m_axis_tdata, entry.ring_out_valid,
                         entry.ring_out_data, entry.scan_out) == 9)
          trace.push_back(entry);
      end
      $fclose(file);
      if (trace.size() == 0 || trace_end < 0)
        fail($sformatf("port trace %s is empty or has no end line", path));
    endfunction

    function void check_trace();
      while (trace_next < trace.size() && trace[trace_next].cycle <= cycle) begin
        trace_now = trace[trace_next];
        trace_next++;
      end
      if (sample.s_axis_tready != trace_now.s_axis_tready || sample.m_axis_tvalid != trace_now.m_axis_tvalid ||
          sample.ring_out_valid != trace_now.ring_out_valid ||
          (sample.m_axis_tvalid && (sample.m_axis_tlast != trace_now.m_axis_tlast ||
                                    sample.m_axis_tkeep != trace_now.m_axis_tkeep ||
                                    sample.m_axis_tdata != trace_now.m_axis_tdata)) ||
          (sample.ring_out_valid && sample.ring_out_data != trace_now.ring_out_data))
        fail($sformatf("ports differ from the recorded trace in cycle %0d (valid and ready %b%b%b, recorded %b%b%b)",
                       cycle, sample.s_axis_tready, sample.m_axis_tvalid, sample.ring_out_valid,
                       trace_now.s_axis_tready, trace_now.m_axis_tvalid, trace_now.ring_out_valid));
    endfunction

    function void main_step();
      if (started) begin
        cycle++;
        sample.cycle = cycle;
        sample.s_axis_tready = outs.s_axis_tready;
        sample.m_axis_tvalid = outs.m_axis_tvalid;
        sample.m_axis_tlast = outs.m_axis_tlast;
        sample.m_axis_tkeep = outs.m_axis_tkeep;
        sample.m_axis_tdata = outs.m_axis_tdata;
        sample.ring_out_valid = outs.ring_out_valid;
        sample.ring_out_data = outs.ring_out_data;
        sample.scan_out = outs.scan_out;
        if (trace.size() > 0 && judging)
          check_trace();
        // judged from the second edge, because Verilator can miss the asynchronous clear of the reset synchroniser
        // when the pin reaches it through logic (as in the netlists of the mutant runs), and the synchronous path
        // then takes one edge longer
        if (!pins.rst_n && reset_edges >= 2) begin
          if (outs.s_axis_tready)
            fail("s_axis_tready high during the main reset");
          if (outs.m_axis_tvalid)
            fail("m_axis_tvalid high during the main reset");
        end
        drive_input();
        drive_output();
        if (!busy_sure())
          busy_breaks++;
        if (input_queue.size() == 0 && expected.size() == 0)
          last_progress_cycle = cycle;
        if (judging && cycle - last_progress_cycle > STALL_LIMIT)
          fail($sformatf("no stream progress for %0d cycles (%0d beats queued, %0d bytes expected)",
                         STALL_LIMIT, input_queue.size(), expected.size()));
      end
    endfunction

    // the host sits behind the seven other ring nodes, which only pass frames on

    function bit ring_settled();
      return pins.ring_rst_n && $realtime - ring_reset_rise_time > 5 * RING_PERIOD_NS;
    endfunction

    function void ring_receive(input logic [27:0] frame);
      for (int i = 0; i < ring_outstanding.size(); i++)
        if (ring_outstanding[i].frame[27:24] == frame[27:24] && ring_outstanding[i].frame[21:16] == frame[21:16]) begin
          ring_results[ring_outstanding[i].id] = frame;
          ring_outstanding.delete(i);
          return;
        end
      fail($sformatf("ring returned frame 0x%07h that the host never sent", frame));
    endfunction

    function void ring_step();
      logic [28:0] arriving;
      if (started) begin
        ring_cycle++;
        if (!pins.ring_rst_n && ring_reset_edges >= 2 && outs.ring_out_valid)
          fail("ring_out_valid high during the ring reset");

        // pass-through timing
        while (pass_checks.size() > 0 && pass_checks[0].ring_cycle < ring_cycle)
          void'(pass_checks.pop_front());
        if (pass_checks.size() > 0 && pass_checks[0].ring_cycle == ring_cycle) begin
          pass_check_t check = pass_checks.pop_front();
          if (check.judged && ring_settled() && (!outs.ring_out_valid || outs.ring_out_data != check.frame))
            fail($sformatf("frame 0x%07h not forwarded unchanged at the ring_clk edge after the one that sampled it",
                           check.frame));
        end

        // return path
        arriving = ring_chain[OTHER_NODES - 1];
        for (int i = OTHER_NODES - 1; i > 0; i--)
          ring_chain[i] = ring_chain[i - 1];
        ring_chain[0] = {outs.ring_out_valid && ring_judging, outs.ring_out_data};
        if (arriving[28])
          ring_receive(arriving[27:0]);

        // host output
        if (ring_send_queue.size() > 0) begin
          ring_send_t send = ring_send_queue.pop_front();
          ring_pending_t pending;
          pass_check_t check;
          pins.ring_in_valid = 1;
          pins.ring_in_data = send.frame;
          pending.id = send.id;
          pending.frame = send.frame;
          ring_outstanding.push_back(pending);
          if (!ring_is_request(send.frame, pins.ring_node_id)) begin
            check.ring_cycle = ring_cycle + 2;
            check.frame = send.frame;
            check.judged = ring_settled();
            pass_checks.push_back(check);
            ring_pass_frames++;
          end
        end else begin
          pins.ring_in_valid = 0;
          if (ring_junk)
            pins.ring_in_data = 28'(stall_rng.next());
        end
      end
    endfunction

    task ring_transfer(input logic [27:0] frame, output logic [27:0] response, output bit returned,
                       input int timeout = RING_TIMEOUT);
      ring_send_t send;
      longint queued = ring_cycle;
      send.id = ring_next_id++;
      send.frame = frame;
      ring_send_queue.push_back(send);
      returned = 0;
      response = '0;
      for (int i = 0; i < timeout && !returned; i++) begin
        @(negedge pins.ring_clk);
        #0.1;
        if (ring_results.exists(send.id)) begin
          ring_latency = int'(ring_cycle - queued);
          ring_return_cycle = ring_cycle;
          response = ring_results[send.id];
          ring_results.delete(send.id);
          returned = 1;
        end
      end
      if (!returned)
        for (int i = 0; i < ring_outstanding.size(); i++)
          if (ring_outstanding[i].id == send.id) begin
            ring_outstanding.delete(i);
            break;
          end
    endtask

    function bit main_reset_near(input realtime from, input realtime to);
      // main_in_reset reaches the ring domain through a synchroniser on both edges
      return main_reset_fall_time <= to && main_reset_rise_time + 6 * RING_PERIOD_NS >= from || !pins.rst_n;
    endfunction

    // one register access as a host makes it, checked against the model
    // a lost frame is allowed only across a ring reset
    task register_access(input bit write, input logic [5:0] address, input logic [15:0] data,
                         output logic [1:0] status, output logic [15:0] result, output bit returned);
      logic [27:0] frame = ring_frame(write, pins.ring_node_id, RING_REQUEST, address, data);
      logic [27:0] response;
      realtime send_time = $realtime;
      longint send_cycle = cycle;
      bit idle_before = idle_sure();
      bit busy_before = busy_sure();
      longint activity_before = activity;
      longint breaks_before = busy_breaks;
      int main_resets_before = main_reset_count;
      int ring_resets_before = ring_reset_count;
      int completed_before = registers.batches_completed;
      bit error_before = registers.input_error;
      bit reset_overlap;
      int idle_known;
      logic [15:0] want;

      if (write && address == ADDRESS_CTRL)
        enable_state = ENABLE_UNKNOWN;
      ring_transfer(frame, response, returned);
      reset_overlap = main_reset_count != main_resets_before || main_reset_near(send_time, $realtime);
      status = response[23:22];
      result = response[15:0];

      if (!returned) begin
        if (ring_reset_count == ring_resets_before && ring_reset_rise_time + 6 * RING_PERIOD_NS < send_time)
          fail($sformatf("ring frame 0x%07h lost", frame));
        if (write && address == ADDRESS_CTRL && !reset_overlap)
          enable_state = ENABLE_UNKNOWN;
        return;
      end
      if (response[27:24] != frame[27:24] || response[21:16] != frame[21:16])
        fail($sformatf("ring frame 0x%07h came back as 0x%07h", frame, response));

      // a request is answered within 8 ring_clk cycles of its arrival, plus the round trip
      if (!reset_overlap && ring_reset_rise_time + 6 * RING_PERIOD_NS < send_time && ring_latency > ANSWER_LIMIT)
        fail($sformatf("ring request 0x%07h took %0d ring_clk cycles to come back, limit %0d", frame, ring_latency,
                       ANSWER_LIMIT));
      if (status == RING_REQUEST)
        fail($sformatf("ring request 0x%07h came back unserved", frame));
      if (status == RING_UNAVAILABLE && !reset_overlap)
        fail($sformatf("ring request 0x%07h answered unavailable outside a main reset", frame));
      if (write && status != RING_UNAVAILABLE && result != data)
        fail($sformatf("write to 0x%02h returned data 0x%04h, expected the written 0x%04h", address, result, data));
      if (reset_overlap) begin
        if (write && address == ADDRESS_CTRL)
          enable_state = pins.rst_n ? ENABLE_UNKNOWN : 0;
        return;
      end

      idle_known = -1;
      if (idle_before && activity == activity_before && idle_sure())
        idle_known = 1;
      else if (busy_before && busy_breaks == breaks_before)
        idle_known = 0;

      if (write) begin
        logic [1:0] want_status = registers.write_status(address, data, idle_known == 1);
        if (idle_known == -1 && registers.is_configuration(address) && !registers.enable &&
            registers.value_allowed(address, data)) begin
          if (status != RING_DONE && status != RING_REFUSED)
            fail($sformatf("write to 0x%02h answered with status %0d", address, status));
        end else if (status != want_status) begin
          fail($sformatf("write of 0x%04h to 0x%02h answered with status %0d, expected %0d", data, address, status,
                         want_status));
        end
        if (status == RING_DONE)
          void'(registers.write(address, data, 1));
        if (address == ADDRESS_CTRL) begin
          enable_state = registers.enable;
          enable_known_cycle = cycle;
        end
      end else begin
        if (status != RING_DONE)
          fail($sformatf("read of 0x%02h answered with status %0d", address, status));
        want = registers.read(address, idle_known == 1);
        if (address == ADDRESS_STATUS) begin
          int low = (completed_before - ((last_tlast_cycle > send_cycle - 16) ? 1 : 0) + 256) % 256;
          int span = (registers.batches_completed - low + 256) % 256;
          if (idle_known != -1 && result[0] != idle_known[0])
            fail($sformatf("STATUS.idle reads %0d, expected %0d", result[0], idle_known));
          if (last_error_cycle < send_cycle - 16 && error_before == registers.input_error &&
              result[1] != registers.input_error)
            fail($sformatf("STATUS input error reads %0d, expected %0d", result[1], registers.input_error));
          if ((int'(result[15:8]) - low + 256) % 256 > span)
            fail($sformatf("STATUS batches completed reads %0d, expected %0d", result[15:8],
                           registers.batches_completed));
          if (result[7:2] != 0)
            fail($sformatf("STATUS unassigned bits read 0x%04h", result));
        end else if (result != want) begin
          fail($sformatf("read of 0x%02h gave 0x%04h, expected 0x%04h", address, result, want));
        end
      end
    endtask

    task write_register(input logic [5:0] address, input logic [15:0] data);
      logic [1:0] status;
      logic [15:0] result;
      bit returned;
      register_access(1, address, data, status, result, returned);
      if (!returned || status != RING_DONE)
        fail($sformatf("write of 0x%04h to 0x%02h not done", data, address));
    endtask

    task expect_write(input logic [5:0] address, input logic [15:0] data, input logic [1:0] want);
      logic [1:0] status;
      logic [15:0] result;
      bit returned;
      register_access(1, address, data, status, result, returned);
      if (returned && status != want)
        fail($sformatf("write of 0x%04h to 0x%02h gave status %0d, expected %0d", data, address, status, want));
    endtask

    task read_register(input logic [5:0] address, output logic [15:0] result);
      logic [1:0] status;
      bit returned;
      register_access(0, address, 16'h0, status, result, returned);
      if (!returned || status != RING_DONE)
        fail($sformatf("read of 0x%02h not done", address));
    endtask

    task check_register(input logic [5:0] address);
      logic [15:0] result;
      read_register(address, result);
    endtask

    // waiting

    task wait_cycles(input int count);
      repeat (count) @(negedge pins.clk);
    endtask

    task wait_ring_cycles(input int count);
      repeat (count) @(negedge pins.ring_clk);
    endtask

    task wait_drained(input int limit = 200000);
      int waited = 0;
      while (input_queue.size() > 0 || expected.size() > 0 || ingest.batch_open) begin
        @(negedge pins.clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("stream not drained after %0d cycles", limit));
          return;
        end
      end
    endtask

    task wait_quiet();
      wait_drained();
      while (!idle_sure())
        @(negedge pins.clk);
    endtask

    // configuration, as a host does it: stop, let the engine drain, write, start

    task stop_engine();
      if (enable_state != 0 || registers.enable)
        write_register(ADDRESS_CTRL, 16'h0000);
      while (expected.size() > 0 || ingest.batch_open || !idle_sure())
        @(negedge pins.clk);
    endtask

    task start_engine();
      write_register(ADDRESS_CTRL, 16'h0001);
    endtask

    task set_register(input logic [5:0] address, input logic [15:0] data);
      if (registers.read(address, 1) != data)
        write_register(address, data);
    endtask

    task configure(input int rows, input int columns, input bit group_enable, input int group_first,
                   input int group_last, input int group_field, input int fields[MAX_COLUMNS],
                   input int encodings[MAX_COLUMNS]);
      stop_engine();
      set_register(ADDRESS_BATCH, {4'd0, 4'(columns), 2'd0, 6'(rows)});
      set_register(ADDRESS_GROUP, {4'(group_field), 4'(group_last), 4'(group_first), 3'd0, group_enable});
      for (int c = 0; c < MAX_COLUMNS; c++)
        set_register(ADDRESS_DESC + 6'(c), {10'd0, 2'(encodings[c]), 4'(fields[c])});
      start_engine();
    endtask

    // a quarter of the batches have long records, with 2-byte prefixes and 3-byte group headers
    task configure_random(input int rows, input int columns);
      int fields[MAX_COLUMNS];
      int encodings[MAX_COLUMNS];
      int first = rng.chance(30) ? 0 : rng.range(0, 15);
      bit long_fields = rng.chance(25);
      for (int c = 0; c < MAX_COLUMNS; c++) begin
        fields[c] = rng.range(0, 15);
        encodings[c] = rng.range(0, 2);
        if (long_fields)
          set_profile(c, 8, 11, 70);
        else
          set_profile(c, 2, rng.range(2, 11), rng.range(0, 40));
      end
      configure(rows, columns, rng.chance(60), first, rng.range(first > 0 ? first - 1 : 0, 15), rng.range(1, 15),
                fields, encodings);
    endtask

    // resets

    task main_reset_pulse(input real length_ns = RESET_NS);
      pins.rst_n = 0;
      main_reset_count++;
      main_reset_ring_cycle = ring_cycle;
      main_reset_fall_time = $realtime;
      registers.reset();
      ingest.reset();
      banks.forget();
      expected.delete();
      input_queue.delete();
      pins.s_axis_tvalid = 0;
      input_taken = 0;
      output_held = 0;
      generated_slot = 0;
      slot_pending = '{0, 0};
      enable_state = 0;
      #(length_ns);
      pins.rst_n = 1;
      main_reset_rise_time = $realtime;
      reset_release_cycle = cycle;
      enable_known_cycle = cycle;
      slot_free_cycle = '{cycle, cycle};
    endtask

    task ring_reset_pulse(input real length_ns = RESET_NS);
      pins.ring_rst_n = 0;
      ring_reset_count++;
      #(length_ns);
      pins.ring_rst_n = 1;
      ring_reset_rise_time = $realtime;
    endtask

    task both_resets_pulse(input real length_ns = RESET_NS);
      fork
        main_reset_pulse(length_ns);
        ring_reset_pulse(length_ns);
      join
    endtask

    // tests

    task test_workload();
      int fields[MAX_COLUMNS];
      int encodings[MAX_COLUMNS];
      int first_batch = batches.size();
      longint window_start;
      longint window_end;
      longint window_fields = 0;
      longint window_bytes = 0;
      int full_groups = 0;
      real rate;

      // four long unsigned columns, one fixed64, then short signed and unsigned ones
      for (int c = 0; c < MAX_COLUMNS; c++) begin
        fields[c] = 15 - c;
        encodings[c] = (c == 4) ? ENCODING_FIXED64 : (c >= 5 && c % 3 == 2) ? ENCODING_SIGNED : ENCODING_UNSIGNED;
        if (c < 4)
          set_profile(c, 2, 11, 90);
        else
          set_profile(c, 2, 6, 0);
      end
      configure(32, 15, 1, 8, 10, 12, fields, encodings);
      for (int c = 5; c < MAX_COLUMNS; c++)
        set_profile(c, 2, 2, 0);

      for (int b = 0; b < 40; b++) begin
        fill_values();
        for (int r = 0; r < MAX_ROWS; r++)
          for (int c = 5; c < MAX_COLUMNS; c++)
            if (rng.chance(15))
              batch_values[r][c] = value_for_length(encodings[c], rng.range(3, 6), rng.next());
        // lane groups at their largest, 11 bytes in every lane
        for (int first = 0; first < 32 * 15; first += LANES) begin
          int bytes = 0;
          for (int f = first; f < first + LANES && f < 32 * 15; f++)
            bytes += field_length(encodings[f % 15], batch_values[f / 15][f % 15]);
          if (bytes == 11 * LANES)
            full_groups++;
        end
        queue_batch(ORDER_COLUMNS);
      end
      wait_drained();

      window_start = batches[first_batch + 2].first_byte_cycle;
      window_end = batches[first_batch + 39].last_byte_cycle;
      for (int b = first_batch + 2; b <= first_batch + 39; b++) begin
        window_fields += batches[b].rows * batches[b].columns;
        window_bytes += batches[b].bytes;
      end
      rate = 100.0 * real'(window_fields) / (real'(LANES) * real'(window_end - window_start + 1));
      $display("workload: %0d fields and %0d bytes in %0d cycles from batch 2 to batch 39, %0.1f bytes a cycle",
               window_fields, window_bytes, window_end - window_start + 1,
               real'(window_bytes) / real'(window_end - window_start + 1));
      $display("workload: %0d lane groups of %0d bytes", full_groups, 11 * LANES);
      $display("FIGURE field_rate_pct %0.1f", rate);
      $display("FIGURE cycles %0d", batches[first_batch + 39].last_byte_cycle - first_input_cycle + 1);
      $display("FIGURE steady_start_ns %0.1f", real'(window_start) * period_ns);
      $display("FIGURE steady_end_ns %0.1f", real'(window_end) * period_ns);
      if (rate < 95.0)
        fail($sformatf("field rate %0.1f%% below 95%%", rate));
      check_register(ADDRESS_STATUS);
    endtask

    task test_random();
      for (int epoch = 0; epoch < 14; epoch++) begin
        int rows = rng.chance(30) ? rng.range(1, 4) * 8 - rng.range(0, 1) : rng.range(1, 32);
        int columns = rng.chance(20) ? 15 : rng.range(1, 15);
        int count = rng.range(3, 6);
        configure_random(rows, columns);
        input_valid_percent = rng.range(10, 100);
        output_ready_percent = rng.range(10, 100);
        for (int b = 0; b < count; b++) begin
          fill_values();
          if (rng.chance(25))
            queue_untidy_batch(rng.range(0, 3));
          else
            queue_batch(rng.range(0, 3));
        end
        if (rng.chance(50)) begin
          wait_cycles(rng.range(50, 400));
          output_blocked = 1;
          wait_cycles(rng.range(100, 800));
          output_blocked = 0;
        end
        if (epoch % 3 == 1)
          check_register(ADDRESS_STATUS);
        wait_drained();
      end
      check_register(ADDRESS_STATUS);
    endtask

    task test_backtoback();
      int fields[MAX_COLUMNS];
      int encodings[MAX_COLUMNS];
      for (int c = 0; c < MAX_COLUMNS; c++) begin
        fields[c] = c + 1;
        encodings[c] = c % 3;
        set_profile(c, 2, 11, 10);
      end
      configure(32, 12, 0, 0, 0, 1, fields, encodings);
      for (int b = 0; b < 10; b++) begin
        fill_values();
        queue_batch(b % 2 == 0 ? ORDER_COLUMNS : ORDER_ROW_GROUPS);
      end
      wait_drained();
      configure(32, 12, 1, 3, 6, 9, fields, encodings);
      for (int b = 0; b < 4; b++) begin
        fill_values();
        queue_batch(ORDER_SHUFFLED);
      end
      wait_drained();
      check_register(ADDRESS_STATUS);
    endtask

    task narrow_rate(input int columns, input int count);
      int fields[MAX_COLUMNS];
      int encodings[MAX_COLUMNS];
      int first_batch;
      longint records = 0;
      longint span;
      for (int c = 0; c < MAX_COLUMNS; c++) begin
        fields[c] = 1 + (c * 7) % 15;
        encodings[c] = (c + columns) % 3;
        // a whole record, with its prefix and group header, fits in one beat
        set_profile(c, 2, (29 / columns > 11) ? 11 : 29 / columns, 10);
      end
      configure(32, columns, columns > 1, 1, 1, 14, fields, encodings);
      first_batch = batches.size();
      for (int b = 0; b < count; b++) begin
        fill_values();
        queue_batch(ORDER_SHUFFLED);
      end
      wait_drained();
      for (int b = first_batch + 1; b < first_batch + count; b++) begin
        batch_record batch = batches[b];
        if (batch.record_cycles[batch.rows - 1] - batch.record_cycles[0] != batch.rows - 1)
          fail($sformatf("%0d-column batch %0d: %0d records took %0d cycles, expected one record a cycle", columns, b,
                         batch.rows, batch.record_cycles[batch.rows - 1] - batch.record_cycles[0] + 1));
        records += batch.rows;
      end
      span = batches[first_batch + count - 1].record_cycles[31] - batches[first_batch + 1].record_cycles[0] + 1;
      $display("narrow rows of %0d columns: %0d records in %0d cycles", columns, records, span);
      $display("FIGURE narrow_%0d_records_per_100_cycles %0d", columns, 100 * records / span);
    endtask

    task test_narrow();
      narrow_rate(1, 8);
      narrow_rate(LANES - 1, 8);
      check_register(ADDRESS_STATUS);
    endtask

    task test_outstall();
      int fields[MAX_COLUMNS];
      int encodings[MAX_COLUMNS];
      longint start;
      for (int c = 0; c < MAX_COLUMNS; c++) begin
        fields[c] = 5;
        encodings[c] = ENCODING_UNSIGNED;
        set_profile(c, 2, 2, 0);
      end
      configure(32, 1, 0, 0, 0, 1, fields, encodings);

      // a long stall with short records
      output_blocked = 1;
      for (int b = 0; b < 12; b++) begin
        fill_values();
        queue_batch(ORDER_COLUMNS);
      end
      while (input_beats == 0)
        @(negedge pins.clk);
      start = cycle;
      check_register(ADDRESS_STATUS);
      while (cycle < start + 2000)
        @(negedge pins.clk);
      output_blocked = 0;
      wait_drained();

      // the same with fields of every length, and stalls that come and go
      set_profile(0, 2, 11, 20);
      for (int b = 0; b < 6; b++) begin
        fill_values();
        queue_batch(ORDER_REVERSED);
      end
      output_ready_percent = 3;
      wait_cycles(1500);
      output_ready_percent = 100;
      wait_drained();
      check_register(ADDRESS_STATUS);
    endtask

    task shape(input int rows, input int columns, input bit group_enable, input int group_first,
               input int group_last, input int longest, input int batches_to_send);
      int fields[MAX_COLUMNS];
      int encodings[MAX_COLUMNS];
      for (int c = 0; c < MAX_COLUMNS; c++) begin
        fields[c] = 15 - c;
        encodings[c] = (longest == 11) ? ENCODING_UNSIGNED : rng.range(0, 2);
        set_profile(c, longest == 11 ? 11 : 2, longest, 30);
      end
      configure(rows, columns, group_enable, group_first, group_last, rng.range(1, 15), fields, encodings);
      for (int b = 0; b < batches_to_send; b++) begin
        fill_values();
        queue_batch(rng.range(0, 3));
      end
      wait_drained();
    endtask

    task test_shapes();
      input_junk = 1;
      output_ready_percent = 80;
      shape(1, 1, 0, 0, 0, 11, 3);
      shape(1, 15, 1, 0, 14, 11, 2);
      shape(32, 15, 1, 0, 14, 11, 2);
      shape(13, 15, 1, 0, 0, 8, 2);
      shape(27, 15, 1, 14, 14, 11, 2);
      shape(5, 15, 1, 6, 6, 6, 2);
      shape(32, 9, 1, 2, 4, 11, 2);
      shape(20, 10, 1, 9, 9, 11, 2);
      shape(32, 11, 0, 0, 0, 11, 2);
      shape(17, 11, 1, 4, 15, 7, 2);
      shape(31, 7, 1, 3, 12, 9, 2);
      shape(8, 4, 1, 5, 9, 9, 2);
      shape(24, LANES, 1, 0, LANES - 1, 11, 2);
      shape(9, LANES + 1, 0, 1, 2, 11, 2);
      shape(16, 8, 1, 0, 7, 10, 2);
      shape(6, 12, 1, 5, 3, 9, 2);

      // zigzag and boundary values on every encoding
      special_values = 1;
      begin
        int fields[MAX_COLUMNS];
        int encodings[MAX_COLUMNS];
        for (int c = 0; c < MAX_COLUMNS; c++) begin
          fields[c] = c + 1;
          encodings[c] = (c < 8) ? ENCODING_SIGNED : (c < 12) ? ENCODING_UNSIGNED : ENCODING_FIXED64;
        end
        configure(32, 15, 1, 6, 9, 15, fields, encodings);
        for (int b = 0; b < 2; b++) begin
          fill_values();
          batch_values[0][0] = -64'sd1;
          batch_values[0][1] = -64'sd2;
          batch_values[0][2] = 64'd1;
          batch_values[0][3] = 64'h8000_0000_0000_0000;
          queue_batch(ORDER_COLUMNS);
        end
        wait_drained();
      end
      special_values = 0;
      check_register(ADDRESS_STATUS);
    endtask

    task test_badbeats();
      int fields[MAX_COLUMNS];
      int encodings[MAX_COLUMNS];
      beat_t beats[$];
      logic [15:0] result;

      for (int c = 0; c < MAX_COLUMNS; c++) begin
        fields[c] = c + 1;
        encodings[c] = c % 3;
        set_profile(c, 2, 11, 10);
      end
      configure(20, 6, 1, 2, 3, 7, fields, encodings);
      check_register(ADDRESS_STATUS);

      // both slots filled completely first, so that missing beats read known words
      for (int b = 0; b < 2; b++) begin
        fill_values();
        queue_batch(ORDER_COLUMNS);
      end
      wait_quiet();
      check_register(ADDRESS_STATUS);

      // slot 0: missing, duplicate and out-of-range beats, and a TLAST on a discarded beat
      fill_values();
      make_batch_beats(beats, 20, 6, 0, ORDER_COLUMNS);
      beats.delete(7);
      beats.delete(2);
      foreach (beats[i])
        queue_beat(beats[i]);
      queue_beat(make_beat(6, 0, 0, 0));
      queue_beat(make_beat(15, 1, 0, 0));
      queue_beat(make_beat(1, 3, 0, 0));
      queue_beat(make_beat(2, 1, 1, 0));
      for (int r = 0; r < MAX_ROWS; r++)
        batch_values[r][4] = ~batch_values[r][4];
      queue_beat(make_beat(4, 2, 0, 0));
      queue_beat(make_beat(9, 0, 0, 1));
      wait_quiet();
      check_register(ADDRESS_STATUS);

      // a write of 0 leaves the error, a write of 1 clears it
      write_register(ADDRESS_STATUS, 16'hFFFD);
      check_register(ADDRESS_STATUS);
      write_register(ADDRESS_STATUS, 16'h0002);
      check_register(ADDRESS_STATUS);

      // slot 1: a TLAST in the wrong slot ends nothing
      fill_values();
      make_batch_beats(beats, 20, 6, 1, ORDER_SHUFFLED);
      for (int i = 0; i < beats.size(); i++) begin
        if (i == 5)
          queue_beat(make_beat(0, 0, 0, 1));
        if (i == 9)
          queue_beat(make_beat(3, 1, 0, 0));
        beats[i].last = i == beats.size() - 1;
        queue_beat(beats[i]);
      end
      wait_quiet();
      check_register(ADDRESS_STATUS);

      // slot 0: only a discarded TLAST beat, so every field is what the banks held
      queue_beat(make_beat(14, 0, 0, 1));
      // slot 1: one beat twice, then TLAST
      fill_values();
      make_batch_beats(beats, 20, 6, 1, ORDER_COLUMNS);
      foreach (beats[i])
        queue_beat(beats[i]);
      batch_values[9][3] = 64'h0123_4567_89AB_CDEF;
      queue_beat(make_beat(3, 1, 1, 1));
      wait_quiet();
      check_register(ADDRESS_STATUS);
      write_register(ADDRESS_STATUS, 16'h0002);
      check_register(ADDRESS_STATUS);

      // same checks with stalls on both sides
      input_valid_percent = 50;
      output_ready_percent = 50;
      input_junk = 1;
      for (int b = 0; b < 4; b++) begin
        fill_values();
        make_batch_beats(beats, 20, 6, generated_slot, ORDER_SHUFFLED);
        beats.delete(rng.range(0, beats.size() - 1));
        beats.push_back(make_beat(rng.range(0, 5), rng.range(0, 2), generated_slot, 0));
        beats.push_back(make_beat(rng.range(6, 15), rng.range(0, 3), generated_slot, 0));
        beats.push_back(make_beat(rng.range(0, 5), rng.range(0, 2), 1 - generated_slot, rng.chance(50)));
        for (int i = beats.size() - 1; i > 0; i--) begin
          int j = rng.range(0, i);
          beat_t swap = beats[i];
          beats[i] = beats[j];
          beats[j] = swap;
        end
        beats.push_back(make_beat(0, 0, generated_slot, 1));
        foreach (beats[i])
          queue_beat(beats[i]);
      end
      wait_quiet();
      check_register(ADDRESS_STATUS);
      read_register(ADDRESS_STATUS, result);
      if (!result[1])
        fail("STATUS input error not set by bad beats");
    endtask

    task test_ring();
      logic [27:0] frame;
      logic [27:0] response;
      logic [27:0] second;
      logic [15:0] result;
      logic [1:0] status;
      bit returned;
      bit second_returned;
      logic [5:0] unassigned[5] = '{6'h04, 6'h0F, 6'h1F, 6'h20, 6'h3F};
      int fields[MAX_COLUMNS];
      int encodings[MAX_COLUMNS];

      // every register after reset, and unassigned addresses
      for (int a = 0; a < 64; a++)
        check_register(6'(a));

      // writes and read-back of every register
      write_register(ADDRESS_CTRL, 16'hFFFE);
      check_register(ADDRESS_CTRL);
      write_register(ADDRESS_BATCH, 16'hF3C1);
      check_register(ADDRESS_BATCH);
      write_register(ADDRESS_BATCH, 16'h0120);
      check_register(ADDRESS_BATCH);
      write_register(ADDRESS_GROUP, 16'hA5C3);
      check_register(ADDRESS_GROUP);
      write_register(ADDRESS_GROUP, 16'h5A3C);
      check_register(ADDRESS_GROUP);
      write_register(ADDRESS_STATUS, 16'hFFFF);
      check_register(ADDRESS_STATUS);
      for (int c = 0; c < MAX_COLUMNS; c++) begin
        write_register(ADDRESS_DESC + 6'(c), 16'hFFC0 | 16'(rng.range(0, 2) << 4) | 16'(15 - c));
        check_register(ADDRESS_DESC + 6'(c));
      end

      // refused writes: bad values and unassigned addresses
      expect_write(ADDRESS_BATCH, 16'h0F00, RING_REFUSED);
      expect_write(ADDRESS_BATCH, 16'h0F21, RING_REFUSED);
      expect_write(ADDRESS_BATCH, 16'h0F3F, RING_REFUSED);
      expect_write(ADDRESS_BATCH, 16'h0010, RING_REFUSED);
      expect_write(ADDRESS_DESC + 6'd3, 16'h0035, RING_REFUSED);
      expect_write(ADDRESS_DESC + 6'd14, 16'h003F, RING_REFUSED);
      foreach (unassigned[i]) begin
        expect_write(unassigned[i], 16'h0001, RING_REFUSED);
        check_register(unassigned[i]);
      end
      check_register(ADDRESS_BATCH);
      check_register(ADDRESS_DESC + 6'd3);

      // refused while enabled
      write_register(ADDRESS_CTRL, 16'h0001);
      expect_write(ADDRESS_BATCH, 16'h0F20, RING_REFUSED);
      expect_write(ADDRESS_GROUP, 16'h0000, RING_REFUSED);
      expect_write(ADDRESS_DESC + 6'd7, 16'h0008, RING_REFUSED);
      write_register(ADDRESS_CTRL, 16'h0000);
      check_register(ADDRESS_GROUP);

      // frames for the other nodes, and answered frames for this one, pass at the next edge
      for (int n = 0; n < 8; n++)
        if (n != pins.ring_node_id) begin
          frame = ring_frame(n[0], 3'(n), RING_REQUEST, 6'(n + 1), 16'h1234 + 16'(n));
          ring_transfer(frame, response, returned);
          if (!returned || response != frame)
            fail($sformatf("frame 0x%07h for node %0d came back as 0x%07h", frame, n, response));
        end
      for (int s = 1; s < 4; s++) begin
        frame = ring_frame(1, pins.ring_node_id, 2'(s), ADDRESS_CTRL, 16'h0001);
        ring_transfer(frame, response, returned);
        if (!returned || response != frame)
          fail($sformatf("answered frame 0x%07h came back as 0x%07h", frame, response));
      end
      check_register(ADDRESS_CTRL);

      // a second request while one is held is refused, and other frames still pass
      fork
        begin
          frame = ring_frame(0, pins.ring_node_id, RING_REQUEST, ADDRESS_BATCH, 16'h0);
          ring_transfer(frame, response, returned);
        end
        begin
          wait_ring_cycles(2);
          second = ring_frame(1, pins.ring_node_id, RING_REQUEST, ADDRESS_GROUP, 16'h0000);
          ring_transfer(second, second, second_returned);
          if (!second_returned || second[23:22] != RING_REFUSED || second[15:0] != 16'h0000)
            fail($sformatf("second request while one is held came back as 0x%07h", second));
        end
        begin
          for (int i = 0; i < 6; i++) begin
            ring_send_t send;
            wait_ring_cycles(1);
            send.id = ring_next_id++;
            send.frame = ring_frame(0, pins.ring_node_id + 3'd1, RING_REQUEST, 6'(i), 16'(i));
            ring_send_queue.push_back(send);
          end
        end
      join
      if (!returned || response[23:22] != RING_DONE || response[15:0] != registers.read(ADDRESS_BATCH, 1))
        fail($sformatf("held request came back as 0x%07h", response));
      wait_ring_cycles(20);
      ring_outstanding.delete();
      ring_results.delete();
      check_register(ADDRESS_GROUP);

      // refused while not idle: enable cleared in the middle of a batch, whose output is then held
      for (int c = 0; c < MAX_COLUMNS; c++) begin
        fields[c] = c + 2 > 15 ? 1 : c + 2;
        encodings[c] = (c + 1) % 3;
        set_profile(c, 2, 8, 10);
      end
      configure(32, 15, 1, 4, 6, 3, fields, encodings);
      input_valid_percent = 8;
      fill_values();
      queue_batch(ORDER_SHUFFLED);
      wait_cycles(20);
      write_register(ADDRESS_CTRL, 16'h0000);
      if (!ingest.batch_open)
        fail("testbench: batch finished before CTRL.enable was cleared");
      output_blocked = 1;
      fill_values();
      queue_batch(ORDER_COLUMNS);
      while (ingest.batch_open)
        @(negedge pins.clk);
      input_valid_percent = 100;
      wait_cycles(200);
      check_register(ADDRESS_STATUS);
      expect_write(ADDRESS_BATCH, 16'h0F10, RING_REFUSED);
      expect_write(ADDRESS_DESC, 16'h0001, RING_REFUSED);
      check_register(ADDRESS_BATCH);
      output_blocked = 0;
      while (expected.size() > 0)
        @(negedge pins.clk);
      if (input_queue.size() == 0)
        fail("s_axis_tready let a new batch in with CTRL.enable 0");
      wait_cycles(QUIET_CYCLES + 8);
      check_register(ADDRESS_STATUS);
      write_register(ADDRESS_BATCH, 16'h0F20);
      start_engine();
      wait_drained();
      check_register(ADDRESS_STATUS);

      // a batch left open at the input keeps the engine busy
      fill_values();
      queue_batch(ORDER_COLUMNS);
      while (!ingest.batch_open)
        @(negedge pins.clk);
      input_valid_percent = 0;
      wait_cycles(QUIET_CYCLES + 8);
      check_register(ADDRESS_STATUS);
      input_valid_percent = 100;
      wait_drained();

      // STATUS read across a ring reset keeps the error until it is written
      queue_beat(make_beat(2, 0, 1 - generated_slot, 0));
      wait_quiet();
      fork
        begin
          register_access(0, ADDRESS_STATUS, 16'h0, status, result, returned);
        end
        begin
          wait_ring_cycles(2);
          ring_reset_pulse();
        end
      join
      wait_ring_cycles(2);
      check_register(ADDRESS_STATUS);
      check_register(ADDRESS_STATUS);
      read_register(ADDRESS_STATUS, result);
      if (!result[1])
        fail("STATUS input error lost across a ring reset");
      write_register(ADDRESS_STATUS, 16'h0002);
      check_register(ADDRESS_STATUS);
    endtask

    // a short mix of everything, for the cycle-exact port trace
    task test_mixed();
      beat_t beats[$];
      int fields[MAX_COLUMNS];
      int encodings[MAX_COLUMNS];
      input_junk = 1;
      ring_junk = 1;
      for (int epoch = 0; epoch < 3; epoch++) begin
        configure_random(rng.range(5, 32), rng.range(1, 15));
        input_valid_percent = rng.range(40, 100);
        output_ready_percent = rng.range(40, 100);
        for (int b = 0; b < 2; b++) begin
          fill_values();
          queue_batch(rng.range(0, 3));
        end
        wait_drained();
      end

      // long records under a ragged output, so that the aligner falls behind and reads ahead
      for (int c = 0; c < MAX_COLUMNS; c++) begin
        fields[c] = c + 1;
        encodings[c] = ENCODING_UNSIGNED;
        set_profile(c, 9, 11, 60);
      end
      configure(32, 15, 1, 2, 13, 15, fields, encodings);
      output_ready_percent = 45;
      for (int b = 0; b < 2; b++) begin
        fill_values();
        queue_batch(ORDER_ROW_GROUPS);
      end
      wait_cycles(300);
      output_blocked = 1;
      wait_cycles(200);
      output_blocked = 0;
      wait_drained();
      output_ready_percent = 100;

      fill_values();
      make_batch_beats(beats, registers.rows, registers.columns, generated_slot, ORDER_COLUMNS);
      beats.push_back(make_beat(15, 0, generated_slot, 0));
      beats.push_back(make_beat(0, 0, 1 - generated_slot, 1));
      beats.push_back(make_beat(0, 0, generated_slot, 1));
      foreach (beats[i])
        queue_beat(beats[i]);
      wait_quiet();
      check_register(ADDRESS_STATUS);
      write_register(ADDRESS_STATUS, 16'h0002);

      for (int b = 0; b < 3; b++) begin
        fill_values();
        queue_batch(ORDER_SHUFFLED);
      end
      wait_cycles(120);
      main_reset_pulse();
      wait_ring_cycles(6);
      configure_random(16, 6);
      fill_values();
      queue_batch(ORDER_COLUMNS);
      wait_cycles(20);
      ring_reset_pulse();
      wait_ring_cycles(6);
      wait_drained();
      check_register(ADDRESS_STATUS);
    endtask

    // a reset at every point of a register write's handshake
    task reset_during_write(input bit main_domain, input real offset_ns);
      logic [27:0] first;
      logic [27:0] response;
      bit first_returned;
      bit returned;
      bit answered = 0;
      logic [5:0] address = ADDRESS_DESC + 6'd3;
      logic [15:0] value = 16'h002B;
      logic [15:0] fallback = main_domain ? 16'h0004 : registers.read(address, 1);
      logic [15:0] result;

      fork
        ring_transfer(ring_frame(1, pins.ring_node_id, RING_REQUEST, address, value), first, first_returned);
        begin
          #(offset_ns);
          if (main_domain)
            main_reset_pulse();
          else
            ring_reset_pulse();
        end
      join

      if (main_domain && !first_returned)
        fail($sformatf("write frame lost across a main reset %0.2f ns after it was queued", offset_ns));
      if (first_returned && first[23:22] == RING_UNAVAILABLE && !main_domain)
        fail("write answered unavailable across a ring reset");
      if (first_returned && (first[23:22] == RING_REQUEST || first[23:22] == RING_REFUSED))
        fail($sformatf("write across a reset came back as 0x%07h", first));

      // a held request leaves with status 3 within 4 ring_clk cycles of rst_n falling, then goes round the ring
      if (main_domain && first_returned && first[23:22] == RING_UNAVAILABLE &&
          ring_return_cycle - main_reset_ring_cycle > 4 + 2 + OTHER_NODES)
        fail($sformatf("write held across a main reset came back %0d ring_clk cycles after rst_n fell",
                       ring_return_cycle - main_reset_ring_cycle));

      // retry until the engine answers, then the register must hold one of the two values and keep it
      for (int attempt = 0; attempt < 20 && !answered; attempt++) begin
        ring_transfer(ring_frame(0, pins.ring_node_id, RING_REQUEST, address, 16'h0), response, returned);
        answered = returned && response[23:22] == RING_DONE;
      end
      if (!answered) begin
        fail("no answer from the engine after a reset");
        return;
      end
      result = response[15:0];
      // the frame reached the node before the main reset had left the ring domain, so it is either served
      // before the reset (which then clears the register) or answered unavailable, and never served after it
      if (main_domain && result != fallback)
        fail($sformatf("write held across a main reset was applied after it (DESC 3 reads 0x%04h, frame 0x%07h)",
                       result, first));
      if (!main_domain && first_returned && first[23:22] == RING_DONE && result != value)
        fail($sformatf("write answered done, yet DESC 3 reads 0x%04h", result));
      if (result != fallback && result != value)
        fail($sformatf("DESC 3 reads 0x%04h after a reset during its write", result));
      registers.desc_field[3] = int'(result[3:0]);
      registers.desc_encoding[3] = int'(result[5:4]);
      wait_ring_cycles(30);
      check_register(address);
      set_register(address, 16'h0004);
      check_register(address);
    endtask

    task test_resets();
      int fields[MAX_COLUMNS];
      int encodings[MAX_COLUMNS];
      logic [15:0] result;
      logic [1:0] status;
      bit returned;
      bit answered;

      for (int c = 0; c < MAX_COLUMNS; c++) begin
        fields[c] = c + 1;
        encodings[c] = c % 3;
        set_profile(c, 2, 11, 10);
      end
      input_junk = 1;
      ring_junk = 1;

      // main reset alone in mid-traffic with a frame in flight, then a beat and a frame in the first cycle after it
      configure(24, 10, 1, 2, 5, 11, fields, encodings);
      output_ready_percent = 70;
      for (int b = 0; b < 6; b++) begin
        fill_values();
        queue_batch(ORDER_SHUFFLED);
      end
      wait_cycles(300);
      fork
        begin
          main_reset_pulse();
          fill_values();
          queue_batch(ORDER_COLUMNS);
          register_access(0, ADDRESS_BATCH, 16'h0, status, result, returned);
        end
        begin
          wait_cycles(5);
          register_access(0, ADDRESS_STATUS, 16'h0, status, result, returned);
        end
      join
      answered = 0;
      for (int attempt = 0; attempt < 20 && !answered; attempt++) begin
        register_access(0, ADDRESS_BATCH, 16'h0, status, result, returned);
        answered = returned && status == RING_DONE;
      end
      wait_cycles(QUIET_CYCLES + 4);
      for (int a = 0; a < 4; a++)
        check_register(6'(a));
      check_register(ADDRESS_DESC + 6'd9);
      start_engine();
      wait_drained();
      configure(24, 10, 1, 2, 5, 11, fields, encodings);

      // ring reset alone in mid-traffic: the stream goes on and the registers keep their values
      for (int b = 0; b < 6; b++) begin
        fill_values();
        queue_batch(ORDER_SHUFFLED);
      end
      wait_cycles(200);
      fork
        begin
          logic [1:0] group_status;
          logic [15:0] group_result;
          bit group_returned;
          register_access(0, ADDRESS_GROUP, 16'h0, group_status, group_result, group_returned);
        end
        begin
          wait_ring_cycles(3);
          ring_reset_pulse();
          register_access(0, ADDRESS_BATCH, 16'h0, status, result, returned);
        end
      join

      // a request as soon as the ring domain has left its reset is served, the main domain running
      ring_reset_pulse();
      wait_ring_cycles(2);
      register_access(0, ADDRESS_BATCH, 16'h0, status, result, returned);
      if (!returned || status != RING_DONE)
        fail($sformatf("request after a ring reset answered %0d with status %0d", returned, status));
      for (int a = 0; a < 4; a++)
        check_register(6'(a));
      wait_drained();
      for (int b = 0; b < 3; b++) begin
        fill_values();
        queue_batch(ORDER_SHUFFLED);
      end
      wait_cycles(150);

      // both resets together in mid-traffic
      both_resets_pulse();
      fill_values();
      queue_batch(ORDER_COLUMNS);
      answered = 0;
      for (int attempt = 0; attempt < 20 && !answered; attempt++) begin
        register_access(0, ADDRESS_CTRL, 16'h0, status, result, returned);
        answered = returned && status == RING_DONE;
      end
      configure(32, 15, 0, 0, 0, 1, fields, encodings);
      wait_drained();

      // a longer main reset with the engine idle
      main_reset_pulse(250.0);
      wait_cycles(QUIET_CYCLES + 4);
      check_register(ADDRESS_STATUS);

      // every point of a write's handshake, main reset then ring reset
      stop_engine();
      for (int step = 0; step < 32; step++)
        reset_during_write(1, 0.37 + 5.0 * step);
      for (int step = 0; step < 32; step++)
        reset_during_write(0, 0.37 + 5.0 * step);

      // test_mode changes only while both resets are low, and with it set the reset pins act directly
      fork
        both_resets_pulse();
        begin
          wait_cycles(4);
          pins.test_mode = 1;
        end
      join
      answered = 0;
      for (int attempt = 0; attempt < 20 && !answered; attempt++) begin
        register_access(0, ADDRESS_STATUS, 16'h0, status, result, returned);
        answered = returned && status == RING_DONE;
      end

      // without the synchroniser the ring node takes a frame in the first ring_clk cycle after its reset
      ring_reset_pulse();
      begin
        logic [27:0] frame = ring_frame(0, pins.ring_node_id + 3'd2, RING_REQUEST, ADDRESS_GROUP, 16'h5A5A);
        logic [27:0] response;
        ring_transfer(frame, response, returned);
        if (!returned || response != frame)
          fail("frame sent in the first ring_clk cycle after a ring reset in test mode was not forwarded");
      end
      configure(11, 5, 1, 1, 3, 6, fields, encodings);
      for (int b = 0; b < 2; b++) begin
        fill_values();
        queue_batch(ORDER_SHUFFLED);
      end
      wait_drained();
      fork
        both_resets_pulse();
        begin
          wait_cycles(4);
          pins.test_mode = 0;
        end
      join

      // traffic after all of it
      configure(29, 13, 1, 12, 14, 2, fields, encodings);
      output_ready_percent = 60;
      for (int b = 0; b < 3; b++) begin
        fill_values();
        queue_batch(ORDER_SHUFFLED);
      end
      wait_drained();
      check_register(ADDRESS_STATUS);
    endtask

    // main sequence

    task run();
      bit random_start;
      string trace_path;
      pins.rst_n = 0;
      pins.ring_rst_n = 0;
      pins.s_axis_tdata = '0;
      pins.s_axis_tuser = '0;
      pins.s_axis_tlast = 0;
      pins.s_axis_tvalid = 0;
      pins.m_axis_tready = 0;
      pins.ring_in_valid = 0;
      pins.ring_in_data = '0;
      pins.scan_en = 0;
      pins.test_mode = 0;
      pins.scan_in = '0;
      for (int i = 0; i < OTHER_NODES; i++)
        ring_chain[i] = '0;
      slot_pending = '{0, 0};
      slot_read_bound = '{0, 0};
      slot_free_cycle = '{0, 0};

      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      keep_going = $test$plusargs("keep_going");
      if ($value$plusargs("trace=%s", trace_path))
        load_trace(trace_path);
      if (!$value$plusargs("node=%d", pins.ring_node_id))
        pins.ring_node_id = 3'(5 + seed);
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 0.941;
      watchdog_us = 200.0;
      rng = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
      stall_rng = new(64'(seed) + 64'd77);
      registers = new();
      banks = new();
      ingest = new();
      for (int c = 0; c < MAX_COLUMNS; c++)
        set_profile(c, 2, 11, 0);
      fill_values();
      started = 1;

      // the resets run starts from whatever state the engine powered up in
      random_start = test_name == "resets";
      if (random_start) begin
        pins.rst_n = 1;
        pins.ring_rst_n = 1;
        #57.3;
        pins.rst_n = 0;
        pins.ring_rst_n = 0;
      end
      main_reset_fall_time = $realtime;
      #(RESET_NS);
      pins.rst_n = 1;
      pins.ring_rst_n = 1;
      main_reset_rise_time = $realtime;
      ring_reset_rise_time = $realtime;
      for (int i = 0; i < OTHER_NODES; i++)
        ring_chain[i] = '0;
      reset_release_cycle = cycle;
      enable_known_cycle = cycle;
      judging = 1;
      ring_judging = 1;
      wait_ring_cycles(6);

      case (test_name)
        "workload": test_workload();
        "random": test_random();
        "backtoback": test_backtoback();
        "narrow": test_narrow();
        "outstall": test_outstall();
        "shapes": test_shapes();
        "badbeats": test_badbeats();
        "ring": test_ring();
        "resets": test_resets();
        "mixed": test_mixed();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      wait_drained();
      $display("%s: %0d input beats, %0d output beats, %0d batches, %0d ring frames passed through, %0d cycles",
               test_name, input_beats, output_beats, batches.size(), ring_pass_frames, cycle);
      if (trace.size() > 0 && cycle != trace_end)
        fail($sformatf("run ended in cycle %0d, the recorded trace in cycle %0d", cycle, trace_end));
      finish_run();
    endtask

    function new(virtual wfe_tb_ports ports, virtual wfe_tb_outputs outputs);
      pins = ports;
      outs = outputs;
    endfunction
  endclass

  wfe_tb_ports pins();
  wfe_tb_outputs outs();
  wfe_bench bench;

  // the reset and test pins reach the engine through copies made by a process, because Verilator evaluates
  // netlist logic fed only by pins that the class writes through the interface once, at time 0
  logic rst_n_pin;
  always begin
    #0 rst_n_pin = pins.rst_n;
    @(pins.rst_n);
  end
  logic ring_rst_n_pin;
  always begin
    #0 ring_rst_n_pin = pins.ring_rst_n;
    @(pins.ring_rst_n);
  end
  logic scan_en_pin;
  always begin
    #0 scan_en_pin = pins.scan_en;
    @(pins.scan_en);
  end
  logic test_mode_pin;
  always begin
    #0 test_mode_pin = pins.test_mode;
    @(pins.test_mode);
  end

  wfe dut (
    .clk(pins.clk),
    .rst_n(rst_n_pin),
    .ring_clk(pins.ring_clk),
    .ring_rst_n(ring_rst_n_pin),
    .s_axis_tdata(pins.s_axis_tdata),
    .s_axis_tuser(pins.s_axis_tuser),
    .s_axis_tlast(pins.s_axis_tlast),
    .s_axis_tvalid(pins.s_axis_tvalid),
    .s_axis_tready(outs.s_axis_tready),
    .m_axis_tdata(outs.m_axis_tdata),
    .m_axis_tkeep(outs.m_axis_tkeep),
    .m_axis_tlast(outs.m_axis_tlast),
    .m_axis_tvalid(outs.m_axis_tvalid),
    .m_axis_tready(pins.m_axis_tready),
    .ring_in_valid(pins.ring_in_valid),
    .ring_in_data(pins.ring_in_data),
    .ring_out_valid(outs.ring_out_valid),
    .ring_out_data(outs.ring_out_data),
    .ring_node_id(pins.ring_node_id),
    .scan_en(scan_en_pin),
    .test_mode(test_mode_pin),
    .scan_in(pins.scan_in),
    .scan_out(outs.scan_out)
  );

  // clocks

  initial begin
    real period_ns;
    int period_ps;
    int high_ps;
    pins.clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      pins.clk = 1;
      #(real'(high_ps) / 1000.0);
      pins.clk = 0;
    end
  end

  // ring_clk runs at an unrelated phase so that every alignment with clk turns up
  initial begin
    pins.ring_clk = 0;
    #3.217;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      pins.ring_clk = ~pins.ring_clk;
    end
  end

  // a clock that powers up at 1 falls at time 0, which is not a cycle
  always @(posedge pins.clk)
    if (bench != null && $realtime > 0)
      bench.main_edge();

  always @(posedge pins.ring_clk)
    if (bench != null && $realtime > 0)
      bench.ring_edge();

  always @(negedge pins.clk)
    if (bench != null && $realtime > 0)
      bench.main_step();

  always @(negedge pins.ring_clk)
    if (bench != null && $realtime > 0)
      bench.ring_step();

  initial begin
    bench = new(pins, outs);
    bench.run();
  end

  initial begin
    real limit_us;
    #1;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = bench.watchdog_us;
    #(limit_us * 1000.0);
    bench.fail($sformatf("watchdog: run still going after %0.1f us", limit_us));
    bench.finish_run();
  end

endmodule
