`timescale 1ns/1ps

module aligner_tb #(parameter bit CHAIN = 1'b0);
  import wfe_pkg::*;

  // run settings
  string       test_name;
  int unsigned seed;
  int          open_lag;
  int          desc_delay;
  int          input_pct;
  int          ready_pct;
  int          record_target;
  int          stall_cycles;
  int          record_gap;
  int          buffer_windows;
  int          max_cycles;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // units under test
  logic         desc_valid;
  wfe_desc_t    desc;
  logic         desc_pop;
  logic [14:0]  wr_pos;
  logic [9:0]   open_window;
  logic [255:0] open_bytes;
  logic         rd_en;
  logic [8:0]   rd_window;
  logic         rd_grant;
  logic [255:0] rd_data;
  logic [9:0]   free_window;
  logic         slice_room;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [31:0]  beat_keep;
  logic         beat_last;
  logic         aligner_empty;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         batch_sent;
  logic         slice_empty;

  wfe_aligner u_aligner (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc(desc),
    .desc_pop(desc_pop),
    .wr_pos(wr_pos),
    .open_window(open_window),
    .open_bytes(open_bytes),
    .rd_en(rd_en),
    .rd_window(rd_window),
    .rd_grant(rd_grant),
    .rd_data(rd_data),
    .free_window(free_window),
    .slice_room(slice_room),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_keep(beat_keep),
    .beat_last(beat_last),
    .empty(aligner_empty)
  );

  wfe_out_slice u_slice (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_keep(beat_keep),
    .beat_last(beat_last),
    .slice_room(slice_room),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .batch_sent(batch_sent),
    .empty(slice_empty)
  );

  // generated traffic
  byte unsigned field_stream[$];
  byte unsigned expect_stream[$];
  byte          expect_kind[$];
  int           expect_item[$];
  bit           expect_end[$];
  int           record_prefix_at[$];
  wfe_desc_t    record_desc[$];
  int           chunk_bytes[$];
  int           chunk_fields[$];
  int           chunk_record[$];
  int           chunk_first_field[$];
  int           field_len[$];
  int           field_offset[$];
  logic [5:0]   field_flags[$];
  int           chain_group_field;
  int           data_position;
  int           item_count;
  int           seen_empty_record;
  int           seen_empty_group;
  int           seen_group_first;
  int           seen_group_last;
  int           seen_merged;
  int           seen_longest;
  int           seen_long_prefix;
  int           seen_long_header;
  int           reads_granted;
  int           reads_refused;
  int           record_count;
  int           batch_count;

  localparam byte KIND_DATA = 0;
  localparam byte KIND_PREFIX = 1;
  localparam byte KIND_HEADER = 2;
  localparam byte KIND_ITEM = 3;

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR t=%0t %s", $time, text);
  endfunction

  function automatic int varint_size(input int value);
    return (value < 128) ? 1 : 2;
  endfunction

  function automatic int varint_code(input int value);
    return (value < 128) ? value : (((value >> 7) << 8) | (value & 8'h7f) | 8'h80);
  endfunction

  function automatic void push_item(input int code, input int size, input byte kind);
    for (int b = 0; b < size; b++) begin
      expect_stream.push_back(8'((code >> (8*b)) & 8'hff));
      expect_kind.push_back((b == 0) ? kind : KIND_ITEM);
      expect_item.push_back(item_count);
      expect_end.push_back(1'b0);
    end
    item_count++;
  endfunction

  function automatic int field_length(input int style, input bit zero_fields);
    if (zero_fields && ($urandom_range(0, 99) < 30))
      return 0;
    case (style)
      1: return $urandom_range(2, 3);
      2: return $urandom_range(9, 11);
      3: return 11;
      4: return $urandom_range(2, 9);
      5: return 0;
      default: return $urandom_range(2, 11);
    endcase
  endfunction

  // one batch of records, cut into lane groups of LANES fields (one row each when narrower)
  function automatic void make_batch(input int columns, input int rows, input bit group_enable, input int group_first,
                                     input int group_last, input int group_field, input int style, input bit zero_fields);
    int lengths[$];
    int ends[$];
    int group_stop;
    bit has_group;

    group_stop = (group_last < columns - 1) ? group_last : columns - 1;
    has_group = group_enable && (group_first <= group_stop);
    if (CHAIN)
      group_field = chain_group_field;

    for (int r = 0; r < rows; r++) begin
      int data_len;
      int group_at;
      int group_len;
      int record_len;
      int row_len[15];
      byte unsigned row_bytes[$];
      bit empty_row;
      wfe_desc_t d;

      empty_row = zero_fields && ($urandom_range(0, 99) < 10);
      data_len = 0;
      group_at = 0;
      group_len = 0;
      for (int c = 0; c < columns; c++) begin
        row_len[c] = empty_row ? 0 : field_length(style, zero_fields);
        field_len.push_back(row_len[c]);
        field_offset.push_back(field_stream.size() + data_len);
        field_flags.push_back({c == 0, c == columns - 1, r == rows - 1 && c == columns - 1, has_group && c >= group_first && c <= group_stop,
                               has_group && c == group_first, has_group && c == group_stop});
        if (has_group && c == group_first)
          group_at = data_len;
        if (has_group && c >= group_first && c <= group_stop)
          group_len += row_len[c];
        for (int b = 0; b < row_len[c]; b++)
          row_bytes.push_back(8'($urandom));
        data_len += row_len[c];
        lengths.push_back(row_len[c]);
        ends.push_back((c == columns - 1) ? record_count : -1);
      end

      record_len = data_len + (has_group ? 1 + varint_size(group_len) : 0);
      seen_empty_record += (data_len == 0);
      seen_empty_group += (has_group && group_len == 0);
      seen_group_first += (has_group && group_first == 0);
      seen_group_last += (has_group && group_stop == columns - 1);
      seen_merged += (has_group && group_at == 0);
      seen_longest += (record_len == 168);
      seen_long_prefix += (record_len >= 128);
      seen_long_header += (has_group && group_len >= 128);
      d.start = 15'(data_position);
      d.stop = 15'(data_position + data_len);
      d.prefix = 16'(varint_code(record_len));
      d.prefix_len = 2'(varint_size(record_len));
      d.has_group = has_group;
      d.group_pos = has_group ? 15'(data_position + group_at) : 15'($urandom);
      d.header = has_group ? {8'(varint_code(group_len) >> 8), 8'(varint_code(group_len)), 8'((group_field << 3) | 2)} : 24'($urandom);
      d.header_len = has_group ? 2'(1 + varint_size(group_len)) : 2'($urandom_range(2, 3));
      d.batch_last = (r == rows - 1);
      record_desc.push_back(d);

      record_prefix_at.push_back(expect_stream.size());
      push_item(varint_code(record_len), varint_size(record_len), KIND_PREFIX);
      for (int b = 0; b <= data_len; b++) begin
        if (has_group && b == group_at)
          push_item(int'(d.header), int'(d.header_len), KIND_HEADER);
        if (b < data_len) begin
          expect_stream.push_back(row_bytes[b]);
          expect_kind.push_back(KIND_DATA);
          expect_item.push_back(-1);
          expect_end.push_back(1'b0);
          field_stream.push_back(row_bytes[b]);
        end
      end
      if (r == rows - 1)
        expect_end[expect_end.size()-1] = 1'b1;
      data_position += data_len;
      record_count++;
    end

    // lane groups
    for (int i = 0; i < lengths.size(); ) begin
      int take;
      int bytes;
      int rec;
      chunk_first_field.push_back(field_len.size() - lengths.size() + i);
      take = (columns >= LANES) ? LANES : columns;
      if (i + take > lengths.size())
        take = lengths.size() - i;
      bytes = 0;
      rec = -1;
      for (int k = 0; k < take; k++) begin
        bytes += lengths[i+k];
        if (ends[i+k] >= 0)
          rec = ends[i+k];
      end
      chunk_bytes.push_back(bytes);
      chunk_fields.push_back(take);
      chunk_record.push_back(rec);
      i += take;
    end
    batch_count++;
  endfunction

  function automatic void make_random_batch();
    int columns;
    int rows;
    int style;
    bit zero_fields;
    int pick;
    pick = $urandom_range(0, 99);
    columns = $urandom_range(1, 15);
    rows = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 32) : $urandom_range(1, 6);
    style = $urandom_range(0, 4);
    zero_fields = ($urandom_range(0, 99) < 25);
    if (pick < 8) begin
      columns = 15;
      style = 3;
      zero_fields = 0;
      make_batch(columns, rows, 1'b1, $urandom_range(0, 14), 14, $urandom_range(1, 15), style, zero_fields);
    end else begin
      make_batch(columns, rows, $urandom_range(0, 1), $urandom_range(0, 15), $urandom_range(0, 15), $urandom_range(1, 15), style, zero_fields);
    end
  endfunction

  // record buffer model: four macros as two pairs, a read waits when the write uses its pair
  logic [255:0] buffer_mem [512];
  logic         wr_en;
  logic [8:0]   wr_window;
  logic [255:0] wr_data;
  logic         model_rd_grant;
  logic [255:0] model_rd_data;

  assign model_rd_grant = rd_en & ~(wr_en & (wr_window[0] == rd_window[0]));

  // packer and descriptor queue outputs of the models
  logic         model_desc_valid;
  wfe_desc_t    model_desc;
  logic [14:0]  model_wr_pos;
  logic [9:0]   model_open_window;
  logic [255:0] model_open_bytes;

  // packer model
  byte unsigned staging[STAGE_BYTES];
  int           fill;
  int           window_count;
  int           stream_at;
  int           next_chunk;
  int           queue_chunks[$];
  logic         advance;
  logic [14:0]  last_wr_pos;
  logic [14:0]  lag_pos;
  logic [9:0]   lag_window;
  logic [255:0] lag_bytes;

  // descriptor queue with its input delay line
  wfe_desc_t    desc_queue[$];
  int           delay_record[$];
  longint       delay_time[$];

  // measurement
  longint       cycle;
  int           out_count;
  int           bytes_placed;
  int           data_sent;
  int           max_backlog;
  int           beats_sent;
  int           prefixes_sent;
  int           latency_checked;
  int           latency_worst;
  longint       head_seen[$];
  bit           head_clear[$];
  longint       prefix_shown[$];
  int           next_record_seen;
  longint       window_start;
  longint       window_stop;
  int           window_fields;
  int           window_bytes;
  int           window_beats;
  int           window_records;
  int           chunk_window_first;
  int           chunk_window_last;
  longint       drain_start;
  int           drain_bytes;
  longint       drain_cycles;
  bit           source_on;
  int           gap_left;
  int           full_stalls;
  int           described;
  int           records_popped;
  int           drain_target;

  function automatic logic [255:0] staging_window();
    logic [255:0] value;
    for (int b = 0; b < 32; b++)
      value[8*b +: 8] = staging[b];
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("lag=%d", open_lag))
      open_lag = 0;
    if (!$value$plusargs("desc_delay=%d", desc_delay))
      desc_delay = 0;
    if (!$value$plusargs("input_pct=%d", input_pct))
      input_pct = 100;
    if (!$value$plusargs("ready_pct=%d", ready_pct))
      ready_pct = 100;
    if (!$value$plusargs("records=%d", record_target))
      record_target = 2000;
    if (!$value$plusargs("stall=%d", stall_cycles))
      stall_cycles = 0;
    if (!$value$plusargs("gap=%d", record_gap))
      record_gap = 0;
    if (!$value$plusargs("buffer_windows=%d", buffer_windows))
      buffer_windows = 512;
    void'($urandom(seed));
    chain_group_field = $urandom_range(1, 15);

    data_position = 0;
    item_count = 0;
    seen_empty_record = 0;
    seen_empty_group = 0;
    seen_group_first = 0;
    seen_group_last = 0;
    seen_merged = 0;
    seen_longest = 0;
    seen_long_prefix = 0;
    seen_long_header = 0;
    reads_granted = 0;
    reads_refused = 0;
    record_count = 0;
    batch_count = 0;

    case (test_name)
      "workload": begin
        for (int b = 0; b < 40; b++)
          make_batch(15, 32, 1'b1, 5, 7, 9, 4, 1'b0);
      end
      "onecol": begin
        for (int b = 0; b < 40; b++)
          make_batch(1, 32, b[0], 0, 0, 3, 0, 1'b0);
      end
      "latency": begin
        if (record_gap == 0)
          record_gap = 14;
        for (int b = 0; b < 60; b++)
          make_batch($urandom_range(1, 15), $urandom_range(1, 4), $urandom_range(0, 1), $urandom_range(0, 15),
                     $urandom_range(0, 15), $urandom_range(1, 15), $urandom_range(0, 3), $urandom_range(0, 1));
      end
      default: begin
        make_batch(15, 2, 1'b1, 0, 14, 15, 3, 1'b0);
        make_batch(7, 3, 1'b1, 2, 4, 6, 5, 1'b0);
        make_batch(1, 2, 1'b1, 0, 0, 1, 5, 1'b0);
        while (record_count < record_target)
          make_random_batch();
      end
    endcase
    max_cycles = 20 * chunk_bytes.size() + 10 * record_count + stall_cycles + 2000;
    $display("INFO empty_records=%0d empty_groups=%0d group_first=%0d group_last=%0d merged=%0d longest=%0d two_byte_prefix=%0d three_byte_header=%0d",
             seen_empty_record, seen_empty_group, seen_group_first, seen_group_last, seen_merged, seen_longest, seen_long_prefix,
             seen_long_header);
    if (test_name == "random" && (seen_empty_record == 0 || seen_empty_group == 0 || seen_group_first == 0 ||
        seen_group_last == 0 || seen_merged == 0 || seen_longest == 0 || seen_long_prefix == 0 || seen_long_header == 0))
      fail("random traffic misses a record shape");
    $display("INFO test=%s seed=%0d records=%0d batches=%0d data_bytes=%0d output_bytes=%0d lag=%0d desc_delay=%0d input_pct=%0d ready_pct=%0d",
             test_name, seed, record_count, batch_count, field_stream.size(), expect_stream.size(), open_lag, desc_delay,
             input_pct, ready_pct);
    chunk_window_first = chunk_bytes.size() / 8;
    chunk_window_last = chunk_bytes.size() - chunk_bytes.size() / 8;
  end

  // a lane group enters the packer queue; its record end pushes a descriptor
  function automatic void note_entry(input int chunk);
    if (chunk == chunk_window_first) begin
      window_start = cycle;
      window_fields = 0;
      window_bytes = 0;
      window_beats = 0;
      window_records = 0;
    end
    if (chunk > chunk_window_first && chunk <= chunk_window_last)
      window_fields += chunk_fields[chunk];
    if (chunk == chunk_window_last)
      window_stop = cycle;
    if (chunk_record[chunk] >= 0) begin
      described++;
      gap_left = record_gap;
    end
  endfunction

  // traffic and models, all driven from registers
  always @(posedge clk) begin
    if (rst) begin
      fill = 0;
      window_count = 0;
      stream_at = 0;
      next_chunk = 0;
      queue_chunks.delete();
      desc_queue.delete();
      delay_record.delete();
      delay_time.delete();
      advance <= 1'b0;
      wr_en <= 1'b0;
      model_desc_valid <= 1'b0;
      model_desc <= '0;
      model_wr_pos <= '0;
      model_open_window <= '0;
      model_open_bytes <= '0;
      lag_pos <= '0;
      lag_window <= '0;
      lag_bytes <= '0;
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= (cycle >= 40 + stall_cycles || stall_cycles == 0) && ($urandom_range(0, 99) < ready_pct);
      reads_granted += int'(rd_grant);
      reads_refused += int'(rd_en && !rd_grant);
    end
    if (!rst && !CHAIN) begin
      int free_after;

      // record buffer
      if (model_rd_grant)
        model_rd_data <= buffer_mem[int'(rd_window) % buffer_windows];
      if (wr_en)
        buffer_mem[int'(wr_window) % buffer_windows] = wr_data;

      // descriptor queue
      if (desc_pop) begin
        if (desc_queue.size() == 0)
          fail("desc_pop with an empty descriptor queue");
        else
          void'(desc_queue.pop_front());
      end

      // packer: window write, then placement of the queue head
      begin
        bit write;
        int ahead;
        ahead = (window_count - int'(free_window)) & 1023;
        write = (fill >= 32) && (ahead != buffer_windows);
        if (fill >= 32 && ahead == buffer_windows)
          full_stalls++;
        if (ahead > buffer_windows)
          fail($sformatf("packer ahead of free_window by %0d windows", ahead));
        wr_en <= write;
        if (write) begin
          wr_window <= 9'(window_count);
          wr_data <= staging_window();
          for (int b = 0; b < STAGE_BYTES - 32; b++)
            staging[b] = staging[b+32];
          window_count = (window_count + 1) & 1023;
          fill -= 32;
        end
        if (queue_chunks.size() > 0 && fill + chunk_bytes[queue_chunks[0]] <= STAGE_BYTES) begin
          int chunk;
          chunk = queue_chunks.pop_front();
          for (int b = 0; b < chunk_bytes[chunk]; b++) begin
            staging[fill] = field_stream[stream_at];
            fill++;
            stream_at++;
          end
        end
      end

      if (gap_left > 0)
        gap_left--;
      else if (advance && next_chunk < chunk_bytes.size() && source_on && ($urandom_range(0, 99) < input_pct)) begin
        queue_chunks.push_back(next_chunk);
        if (chunk_record[next_chunk] >= 0) begin
          longint when;
          when = cycle + ((desc_delay > 0) ? $urandom_range(0, desc_delay) : 0);
          if (delay_time.size() > 0 && delay_time[delay_time.size()-1] > when)
            when = delay_time[delay_time.size()-1];
          delay_record.push_back(chunk_record[next_chunk]);
          delay_time.push_back(when);
        end
        note_entry(next_chunk);
        next_chunk++;
      end
      while (delay_record.size() > 0 && delay_time[0] <= cycle) begin
        desc_queue.push_back(record_desc[delay_record[0]]);
        void'(delay_record.pop_front());
        void'(delay_time.pop_front());
      end
      if (desc_queue.size() > 16)
        fail("descriptor queue overflow");
      free_after = 16 - desc_queue.size() - delay_record.size();
      advance <= (queue_chunks.size() <= 1) && (free_after >= 2);

      model_desc_valid <= desc_queue.size() > 0;
      model_desc <= (desc_queue.size() > 0) ? desc_queue[0] : '0;

      lag_pos <= 15'(window_count * 32 + fill);
      lag_window <= 10'(window_count);
      lag_bytes <= staging_window();
      if (open_lag == 0) begin
        model_wr_pos <= 15'(window_count * 32 + fill);
        model_open_window <= 10'(window_count);
        model_open_bytes <= staging_window();
      end else begin
        model_wr_pos <= lag_pos;
        model_open_window <= lag_window;
        model_open_bytes <= lag_bytes;
      end
    end
  end

  // the packer, length tracker and record buffer of the design in place of the models
  wfe_lane_t [LANES-1:0] lanes;
  logic [LANES-1:0][7:0] prefix_sum;
  logic                  grp_valid;
  int                    lane_chunk;

  if (CHAIN) begin : g_chain
    logic         chain_advance;
    logic         desc_room;
    logic         chain_wr_en;
    logic [8:0]   chain_wr_window;
    logic [255:0] chain_wr_data;
    logic         packer_empty;
    logic         length_empty;

    wfe_packer u_packer (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .grp_valid(grp_valid),
      .lanes(lanes),
      .prefix_sum(prefix_sum),
      .desc_room(desc_room),
      .advance(chain_advance),
      .wr_en(chain_wr_en),
      .wr_window(chain_wr_window),
      .wr_data(chain_wr_data),
      .free_window(free_window),
      .wr_pos(wr_pos),
      .open_window(open_window),
      .open_bytes(open_bytes),
      .empty(packer_empty)
    );

    wfe_length u_length (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .take(grp_valid & chain_advance),
      .lanes(lanes),
      .group_field(4'(chain_group_field)),
      .desc_room(desc_room),
      .desc_valid(desc_valid),
      .desc(desc),
      .desc_pop(desc_pop),
      .empty(length_empty)
    );

    wfe_record_buffer u_buffer (
      .clk(clk),
      .rst(rst),
      .wr_en(chain_wr_en),
      .wr_window(chain_wr_window),
      .wr_data(chain_wr_data),
      .rd_en(rd_en),
      .rd_window(rd_window),
      .rd_grant(rd_grant),
      .rd_data(rd_data)
    );

    // lane groups held until the packer takes them
    always @(posedge clk) begin
      if (rst) begin
        grp_valid <= 1'b0;
        lanes <= '0;
        prefix_sum <= '0;
      end else begin
        bit take;
        take = grp_valid && chain_advance;
        if (take)
          note_entry(lane_chunk);
        if (!grp_valid || take) begin
          if (gap_left > 0) begin
            gap_left--;
            grp_valid <= 1'b0;
          end else if (next_chunk < chunk_bytes.size() && source_on && ($urandom_range(0, 99) < input_pct)) begin
            wfe_lane_t [LANES-1:0] group;
            logic [LANES-1:0][7:0] sums;
            int sum;
            group = '0;
            sum = 0;
            for (int i = 0; i < LANES; i++) begin
              if (i < chunk_fields[next_chunk]) begin
                int f;
                f = chunk_first_field[next_chunk] + i;
                group[i].valid = 1'b1;
                group[i].len = 4'(field_len[f]);
                for (int b = 0; b < field_len[f]; b++)
                  group[i].bytes[8*b +: 8] = field_stream[field_offset[f] + b];
                {group[i].row_first, group[i].row_last, group[i].batch_last, group[i].in_group, group[i].group_first,
                 group[i].group_last} = field_flags[f];
                group[i].is_zero = (field_len[f] == 0);
                sum += field_len[f];
              end
              sums[i] = 8'(sum);
            end
            lanes <= group;
            prefix_sum <= sums;
            lane_chunk = next_chunk;
            next_chunk++;
            grp_valid <= 1'b1;
          end else begin
            grp_valid <= 1'b0;
          end
        end
      end
    end
  end else begin : g_models
    assign desc_valid = model_desc_valid;
    assign desc = model_desc;
    assign wr_pos = model_wr_pos;
    assign open_window = model_open_window;
    assign open_bytes = model_open_bytes;
    assign rd_grant = model_rd_grant;
    assign rd_data = model_rd_data;
  end

  // output checks
  always @(posedge clk) begin
    if (!rst) begin
      if (beat_valid && !beat_keep[0])
        fail("beat_valid without a byte");

      // first sight of each descriptor at the queue head, and whether the output had drained up to its prefix
      if (desc_valid && records_popped == next_record_seen) begin
        head_seen.push_back(cycle);
        head_clear.push_back(out_count == record_prefix_at[next_record_seen]);
        next_record_seen++;
      end

      if (m_axis_tvalid) begin
        int count;
        count = $countones(m_axis_tkeep);
        for (int b = 0; b < 32; b++)
          if (m_axis_tkeep[b] != (b < count))
            fail($sformatf("tkeep not contiguous: %h", m_axis_tkeep));
        if (count == 0)
          fail("tvalid with an empty tkeep");
        while (prefix_shown.size() < record_prefix_at.size() && record_prefix_at[prefix_shown.size()] < out_count + count)
          prefix_shown.push_back(cycle);

        if (m_axis_tready) begin
          int prefixes;
          int headers;
          prefixes = 0;
          headers = 0;
          if (out_count + count > expect_stream.size()) begin
            fail("more output bytes than expected");
            count = expect_stream.size() - out_count;
          end
          for (int b = 0; b < count; b++) begin
            int at;
            at = out_count + b;
            if (m_axis_tdata[8*b +: 8] != expect_stream[at])
              fail($sformatf("byte %0d: got %02h expected %02h", at, m_axis_tdata[8*b +: 8], expect_stream[at]));
            if (expect_kind[at] == KIND_PREFIX)
              prefixes++;
            if (expect_kind[at] == KIND_HEADER)
              headers++;
            if (expect_kind[at] == KIND_DATA)
              data_sent++;
            if (expect_end[at] && b != count - 1)
              fail($sformatf("batch end at byte %0d inside a beat", at));
          end
          if (count > 0) begin
            int at_last;
            at_last = out_count + count - 1;
            if (m_axis_tlast != expect_end[at_last])
              fail($sformatf("tlast %0d on the beat ending at byte %0d, expected %0d", m_axis_tlast, at_last, expect_end[at_last]));
            if (expect_item[out_count] >= 0 && out_count > 0 && expect_item[out_count-1] == expect_item[out_count])
              fail($sformatf("item split before byte %0d", out_count));
          end
          if (prefixes > 1)
            fail($sformatf("%0d prefixes in the beat at byte %0d", prefixes, out_count));
          if (headers > 1)
            fail($sformatf("%0d group headers in the beat at byte %0d", headers, out_count));
          out_count += count;
          beats_sent++;
          prefixes_sent += prefixes;
          if (m_axis_tlast)
            tlast_seen++;
          if (window_start > 0 && (window_stop == 0 || cycle <= window_stop)) begin
            window_bytes += count;
            window_beats++;
            window_records += prefixes;
          end
          if (drain_start > 0 && drain_cycles == 0) begin
            drain_bytes += count;
            if (out_count >= drain_target) begin
              drain_cycles = cycle - drain_start;
              source_on = 1'b1;
            end
          end
        end
      end
      if (batch_sent)
        batches_sent++;
      if (desc_pop && desc_valid)
        records_popped++;
      bytes_placed += int'(15'(wr_pos - last_wr_pos));
      last_wr_pos <= wr_pos;
      if (bytes_placed - data_sent > max_backlog)
        max_backlog = bytes_placed - data_sent;
      if (stall_cycles > 0 && cycle == 40 + stall_cycles) begin
        drain_start = cycle;
        drain_target = (described < record_count) ? record_prefix_at[described] : expect_stream.size();
        source_on = 1'b0;
      end
    end
  end

  int tlast_seen;
  int batches_sent;

  always @(posedge clk)
    cycle <= cycle + 1;

  // run control
  initial begin
    cycle = 0;
    out_count = 0;
    source_on = 1'b1;
    drain_start = 0;
    drain_cycles = 0;
    window_start = 0;
    window_stop = 0;
    tlast_seen = 0;
    batches_sent = 0;
    next_record_seen = 0;
    gap_left = 0;
    full_stalls = 0;
    described = 0;
    records_popped = 0;
    bytes_placed = 0;
    last_wr_pos = '0;
    // reset ends between clock edges, as it would from its synchroniser
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    while (out_count < expect_stream.size() && cycle < max_cycles && errors < 20)
      @(posedge clk);
    repeat (20) @(posedge clk);

    if (out_count != expect_stream.size())
      fail($sformatf("output stopped at byte %0d of %0d after %0d cycles", out_count, expect_stream.size(), cycle));
    if (!aligner_empty || !slice_empty)
      fail($sformatf("not empty at the end: aligner %0d slice %0d", aligner_empty, slice_empty));
    if (desc_valid)
      fail("descriptors left at the end");
    if (tlast_seen != batch_count)
      fail($sformatf("%0d tlast beats for %0d batches", tlast_seen, batch_count));
    if (batches_sent != batch_count)
      fail($sformatf("%0d batch_sent pulses for %0d batches", batches_sent, batch_count));

    // first byte two cycles after the descriptor, when nothing earlier was waiting
    latency_checked = 0;
    latency_worst = 0;
    for (int r = 0; r < head_seen.size() && r < prefix_shown.size(); r++) begin
      if (head_clear[r]) begin
        int latency;
        latency = int'(prefix_shown[r] - head_seen[r]);
        latency_checked++;
        if (latency > latency_worst)
          latency_worst = latency;
        if (latency != 2)
          fail($sformatf("record %0d: descriptor in cycle %0d, first byte in cycle %0d", r, head_seen[r], prefix_shown[r]));
      end
    end

    if (test_name == "latency" && latency_checked < record_count * 3 / 4)
      fail($sformatf("latency checked on %0d of %0d records only", latency_checked, record_count));
    $display("READS granted=%0d refused=%0d", reads_granted, reads_refused);
    $display("RESULT cycles=%0d beats=%0d bytes=%0d records=%0d latency_checked=%0d latency_worst=%0d max_backlog=%0d full_stalls=%0d",
             cycle, beats_sent, out_count, prefixes_sent, latency_checked, latency_worst, max_backlog, full_stalls);
    if (window_stop > window_start) begin
      longint span;
      span = window_stop - window_start;
      $display("RATE window_cycles=%0d field_rate_pct=%0.2f beats_per_cycle=%0.3f bytes_per_cycle=%0.2f records_per_cycle=%0.3f",
               span, 100.0 * window_fields / (LANES * span), real'(window_beats) / span, real'(window_bytes) / span,
               real'(window_records) / span);
    end
    if (drain_cycles > 0)
      $display("DRAIN cycles=%0d bytes=%0d bytes_per_cycle=%0.2f", drain_cycles, drain_bytes, real'(drain_bytes) / drain_cycles);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL errors=%0d", errors);
    $finish;
  end

endmodule
