module wfe_aligner import wfe_pkg::*; (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         desc_valid,
  input  wfe_desc_t    desc,
  output logic         desc_pop,
  input  logic [14:0]  wr_pos,
  input  logic [9:0]   open_window,
  input  logic [255:0] open_bytes,
  output logic         rd_en,
  output logic [8:0]   rd_window,
  input  logic         rd_grant,
  input  logic [255:0] rd_data,
  output logic [9:0]   free_window,
  input  logic         slice_room,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [31:0]  beat_keep,
  output logic         beat_last,
  output logic         empty
);

  // a before b, for positions less than 512 bytes apart
  function automatic logic precedes(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] difference;
    difference = a - b;
    return difference[9];
  endfunction

  // one of several bytes, by a one-hot pick
  function automatic logic [7:0] pick_byte(input logic [13:0] pick, input logic [111:0] source);
    logic [7:0] value;
    value = 8'h00;
    for (int i = 0; i < 14; i++)
      value = value | ({8{pick[i]}} & source[8*i +: 8]);
    return value;
  endfunction

  // plan state
  logic [14:0]  position;
  logic [14:0]  avail_end;
  logic         avail_stale;
  logic         current_valid;
  logic         current_group_pending;
  logic         current_last;
  logic [14:0]  current_stop;
  logic [14:0]  current_group_pos;
  logic [23:0]  current_header;
  logic [1:0]   current_header_len;

  // plan register, read by the data stage
  logic         plan_valid;
  logic [5:0]   plan_offset;
  logic [5:0]   plan_next;
  // Each eighth of the barrel shifter takes its select from a copy of its own, so that no copy drives
  // the whole 256-bit data path. Synthesis must keep the copies apart.
  (* keep *) logic [7:0][4:0] shift_select;
  logic [9:0]   plan_window;
  logic [5:0]   plan_first_at;
  logic [5:0]   plan_first_end;
  logic [5:0]   plan_second_at;
  logic [5:0]   plan_second_end;
  logic [2:0]   plan_first_len;
  logic [2:0]   plan_items;
  logic [39:0]  plan_first_bytes;
  logic [23:0]  plan_second_bytes;
  logic         plan_last;
  logic [5:0]   data_len;
  logic         beat_has;

  // window queue, entry k holds window plan_window + k
  logic [255:0] window_data [4];
  logic [3:0]   window_full;

  // record buffer reads
  logic [9:0]   read_window;
  logic         arrive_valid;
  logic [9:0]   arrive_window;

  logic [9:0]   base_window;

  assign base_window = position[14:5];

  // Every bound of a beat is an absolute position. Each way the plan can go finds its end in parallel and
  // the item decisions only select among them, so the loop holds no adder.
  logic [14:0]  limit;
  logic [14:0]  cap [6];
  logic [9:0]   limit_ahead;
  logic [9:0]   group_ahead;
  logic [9:0]   stop_ahead;
  logic [9:0]   head_group_ahead;
  logic [9:0]   head_stop_ahead;
  logic [5:0]   limit_fits;
  logic [5:0]   group_fits;
  logic [5:0]   stop_fits;
  logic [5:0]   head_group_fits;
  logic [5:0]   head_stop_fits;
  logic         group_written;
  logic         stop_written;
  logic         head_group_written;
  logic         head_stop_written;

  assign limit = avail_stale ? position : avail_end;
  assign limit_ahead = avail_stale ? 10'd0 : avail_end[9:0] - position[9:0];
  assign group_ahead = current_group_pos[9:0] - position[9:0];
  assign stop_ahead = current_stop[9:0] - position[9:0];
  assign head_group_ahead = desc.group_pos[9:0] - position[9:0];
  assign head_stop_ahead = desc.stop[9:0] - position[9:0];

  // a position fits cap k when it leaves room for k item bytes in the beat
  for (genvar k = 0; k < 6; k++) begin : g_cap
    assign cap[k] = position + 15'(32 - k);
    assign limit_fits[k] = limit_ahead <= 10'(32 - k);
    assign group_fits[k] = group_ahead <= 10'(32 - k);
    assign stop_fits[k] = stop_ahead <= 10'(32 - k);
    assign head_group_fits[k] = head_group_ahead <= 10'(32 - k);
    assign head_stop_fits[k] = head_stop_ahead <= 10'(32 - k);
  end

  assign group_written = ~precedes(limit[9:0], current_group_pos[9:0]);
  assign stop_written = ~precedes(limit[9:0], current_stop[9:0]);
  assign head_group_written = ~precedes(limit[9:0], desc.group_pos[9:0]);
  assign head_stop_written = ~precedes(limit[9:0], desc.stop[9:0]);

  // item bytes in the beat up to each bound
  logic         head_merged;
  logic         head_split;
  logic [2:0]   items_group;
  logic [2:0]   items_after_group;
  logic [2:0]   items_prefix;
  logic [2:0]   items_one;
  logic [2:0]   items_both;

  assign head_merged = desc.has_group & (desc.group_pos[7:0] == desc.start[7:0]);
  assign head_split = desc.has_group & ~head_merged;
  assign items_group = {1'b0, current_header_len};
  assign items_after_group = {1'b0, current_header_len} + {1'b0, desc.prefix_len};
  assign items_prefix = {1'b0, desc.prefix_len} + (head_merged ? {1'b0, desc.header_len} : 3'd0);
  assign items_one = {1'b0, desc.prefix_len};
  assign items_both = {1'b0, desc.prefix_len} + {1'b0, desc.header_len};

  // the merged compare settles late, so both prefix sizes are looked up and it selects between them
  logic         stop_fits_prefix;
  logic         head_stop_fits_prefix;
  logic         limit_fits_prefix;
  logic [14:0]  cap_prefix;

  assign stop_fits_prefix = head_merged ? stop_fits[items_both] : stop_fits[items_one];
  assign head_stop_fits_prefix = head_merged ? head_stop_fits[items_both] : head_stop_fits[items_one];
  assign limit_fits_prefix = head_merged ? limit_fits[items_both] : limit_fits[items_one];
  assign cap_prefix = head_merged ? cap[items_both] : cap[items_one];

  // the beat ends at the lowest of its bound, the written limit and the 32-byte cap
  function automatic logic [14:0] lowest(input logic [14:0] bound, input logic bound_first, input logic [14:0] limit_value,
                                         input logic limit_first, input logic [14:0] cap_value);
    return bound_first ? bound : limit_first ? limit_value : cap_value;
  endfunction

  logic         wait_at_bound;
  logic         group_at_bound;
  logic         data_at_bound;
  logic         after_group_at_bound;
  logic         with_group_at_bound;
  logic         to_group_at_bound;
  logic         to_stop_at_bound;
  logic [14:0]  wait_end;
  logic [14:0]  group_end;
  logic [14:0]  data_end;
  logic [14:0]  after_group_end;
  logic [14:0]  with_group_end;
  logic [14:0]  to_group_end;
  logic [14:0]  to_stop_end;

  assign wait_at_bound = group_written & group_fits[0];
  assign wait_end = lowest(current_group_pos, wait_at_bound, limit, limit_fits[0], cap[0]);
  assign group_at_bound = stop_written & stop_fits[items_group];
  assign group_end = lowest(current_stop, group_at_bound, limit, limit_fits[items_group], cap[items_group]);
  assign data_at_bound = stop_written & stop_fits[0];
  assign data_end = lowest(current_stop, data_at_bound, limit, limit_fits[0], cap[0]);
  assign after_group_at_bound = desc.has_group ? head_group_written & head_group_fits[items_after_group] : head_stop_written & head_stop_fits[items_after_group];
  assign after_group_end = lowest(desc.has_group ? desc.group_pos : desc.stop, after_group_at_bound, limit, limit_fits[items_after_group], cap[items_after_group]);
  assign with_group_at_bound = head_stop_written & head_stop_fits[items_both];
  assign with_group_end = lowest(desc.stop, with_group_at_bound, limit, limit_fits[items_both], cap[items_both]);
  assign to_group_at_bound = head_group_written & head_group_fits[items_one];
  assign to_group_end = lowest(desc.group_pos, to_group_at_bound, limit, limit_fits[items_one], cap[items_one]);
  assign to_stop_at_bound = head_stop_written & head_stop_fits_prefix;
  assign to_stop_end = lowest(desc.stop, to_stop_at_bound, limit, limit_fits_prefix, cap_prefix);

  // item decisions
  logic         mode_group;
  logic         mode_data;
  logic         mode_idle;
  logic         head_open;
  logic         take_group;
  logic         take_head;
  logic         take_head_group;

  assign mode_group = current_valid & current_group_pending;
  assign mode_data = current_valid & ~current_group_pending;
  assign mode_idle = ~current_valid;
  assign head_open = desc_valid & ~(current_valid & current_last);

  assign take_group = mode_group & group_written & group_fits[items_group];
  assign take_head = head_open & (mode_idle
                                  | (mode_data & stop_written & stop_fits_prefix)
                                  | (take_group & ~head_merged & stop_written & stop_fits[items_after_group]));
  assign take_head_group = take_head & ~mode_group & head_split & head_group_written & head_group_fits[items_both];

  logic         case_idle;
  logic         case_wait;
  logic         case_group;
  logic         case_data;
  logic         case_after_group;
  logic         case_with_group;
  logic         case_to_group;
  logic         case_to_stop;
  logic [14:0]  position_next;

  assign case_idle = mode_idle & ~take_head;
  assign case_wait = mode_group & ~take_group;
  assign case_group = take_group & ~take_head;
  assign case_data = mode_data & ~take_head;
  assign case_after_group = take_head & mode_group;
  assign case_with_group = take_head_group;
  assign case_to_group = take_head & ~mode_group & head_split & ~take_head_group;
  assign case_to_stop = take_head & ~mode_group & ~head_split;

  assign position_next = ({15{case_idle}} & position)
                       | ({15{case_wait}} & wait_end)
                       | ({15{case_group}} & group_end)
                       | ({15{case_data}} & data_end)
                       | ({15{case_after_group}} & after_group_end)
                       | ({15{case_with_group}} & with_group_end)
                       | ({15{case_to_group}} & to_group_end)
                       | ({15{case_to_stop}} & to_stop_end);

  // beat layout: item positions in the beat, each end equal to its start when the item is not taken
  logic         early_last;
  logic         head_last;
  logic         beat_end;
  logic [5:0]   to_group;
  logic [5:0]   to_stop;
  logic [5:0]   head_at;
  logic [5:0]   first_at;
  logic [5:0]   first_end;
  logic [5:0]   second_at;
  logic [5:0]   second_end;
  logic [5:0]   group_item_end;
  logic [5:0]   group_prefix_at;
  logic [5:0]   group_prefix_end;
  logic [5:0]   head_prefix_end;
  logic [5:0]   head_header_at;
  logic [5:0]   head_header_end;
  logic [2:0]   first_len;
  logic [2:0]   items;
  logic [39:0]  first_bytes;
  logic [23:0]  second_bytes;

  assign early_last = current_last & ((case_group & group_at_bound) | (case_data & data_at_bound));
  assign head_last = desc.batch_last & ((case_after_group & ~desc.has_group & after_group_at_bound) | (case_with_group & with_group_at_bound) | (case_to_stop & to_stop_at_bound));
  assign beat_end = early_last | head_last;

  assign to_group = group_ahead[5:0];
  assign to_stop = stop_ahead[5:0];
  assign head_at = current_valid ? to_stop : 6'd0;

  assign group_item_end = to_group + {4'd0, current_header_len};
  assign group_prefix_at = to_stop + {4'd0, current_header_len};
  assign group_prefix_end = group_prefix_at + {4'd0, desc.prefix_len};
  assign head_prefix_end = head_at + {3'd0, items_prefix};
  assign head_header_at = head_group_ahead[5:0] + {4'd0, desc.prefix_len};
  assign head_header_end = head_header_at + {4'd0, desc.header_len};

  assign first_at = mode_group ? to_group : head_at;
  assign first_end = mode_group ? (take_group ? group_item_end : to_group) : (take_head ? head_prefix_end : head_at);
  assign second_at = mode_group ? group_prefix_at : head_header_at;
  assign second_end = mode_group ? (take_head ? group_prefix_end : group_prefix_at) : (take_head_group ? head_header_end : head_header_at);
  assign first_len = mode_group ? (take_group ? items_group : 3'd0) : (take_head ? items_prefix : 3'd0);
  assign items = mode_group ? (take_head ? items_after_group : take_group ? items_group : 3'd0) : (take_head_group ? items_both : take_head ? items_prefix : 3'd0);
  assign first_bytes = mode_group ? {16'h0, current_header} : desc.prefix_len[1] ? {desc.header, desc.prefix} : {8'h0, desc.header, desc.prefix[7:0]};
  assign second_bytes = mode_group ? {8'h0, desc.prefix} : desc.header;

  assign desc_pop = slice_room & take_head;

  // plan stage registers
  logic plan_clk;

  wfe_clock_gate u_plan_gate (
    .clk(clk),
    .enable(slice_room | rst),
    .test_enable(scan_en),
    .gated_clk(plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    if (rst) begin
      position <= '0;
      plan_window <= '0;
      current_valid <= 1'b0;
      current_group_pending <= 1'b0;
      plan_valid <= 1'b0;
    end else begin
      position <= position_next;
      plan_window <= base_window;
      current_valid <= take_head ? ~head_last : current_valid & ~early_last;
      current_group_pending <= take_head ? head_split & ~take_head_group : current_group_pending & ~take_group;
      plan_valid <= 1'b1;
    end
    plan_offset <= position[5:0];
    shift_select <= {8{position[4:0]}};
    plan_next <= position_next[5:0];
    plan_first_at <= first_at;
    plan_first_end <= first_end;
    plan_second_at <= second_at;
    plan_second_end <= second_end;
    plan_first_len <= first_len;
    plan_items <= items;
    plan_first_bytes <= first_bytes;
    plan_second_bytes <= second_bytes;
    plan_last <= beat_end;
  end

  // current record fields
  logic current_clk;

  wfe_clock_gate u_current_gate (
    .clk(clk),
    .enable(desc_pop),
    .test_enable(scan_en),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_last <= desc.batch_last;
    current_stop <= desc.stop;
    current_group_pos <= desc.group_pos;
    current_header <= desc.header;
    current_header_len <= desc.header_len;
  end

  // The queue starts at the data stage's window and moves up one entry when the data stage moves on.
  logic       base_lead;
  logic       queue_shift;
  logic [9:0] data_window;

  assign base_lead = base_window != plan_window;
  assign queue_shift = slice_room & base_lead;
  assign data_window = queue_shift ? base_window : plan_window;

  // The packer sees the oldest window in use one cycle late, from a register. The window only moves up,
  // so the late value is the safe one.
  always_ff @(posedge clk) begin
    if (rst)
      free_window <= '0;
    else
      free_window <= data_window;
  end

  // loads from a granted read and from the open window, at their places after the move
  logic [9:0] arrive_index;
  logic [9:0] open_index;
  logic [3:0] full_moved;
  logic       capture_read;
  logic       capture_open;
  logic       open_complete;

  assign arrive_index = queue_shift ? arrive_window - base_window : arrive_window - plan_window;
  assign open_index = queue_shift ? open_window - base_window : open_window - plan_window;
  assign full_moved = queue_shift ? {1'b0, window_full[3:1]} : window_full;
  assign capture_read = arrive_valid & (arrive_index < 10'd4);
  assign capture_open = (open_index < 10'd4) & ~full_moved[open_index[1:0]];
  assign open_complete = wr_pos[14:5] != open_window;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic         load_read;
    logic         load_open;
    logic         entry_enable;
    logic [255:0] entry_data;
    logic         entry_full;

    assign load_read = capture_read & (arrive_index[1:0] == i);
    assign load_open = capture_open & (open_index[1:0] == i);
    assign entry_enable = queue_shift | load_read | load_open | rst;

    // One gate for each quarter of the entry keeps the tree below each gate short, so the late
    // enable meets the gate's check.
    for (genvar part = 0; part < 4; part++) begin : g_part
      logic        part_clk;
      logic [63:0] part_data;

      wfe_clock_gate u_entry_gate (
        .clk(clk),
        .enable(entry_enable),
        .test_enable(scan_en),
        .gated_clk(part_clk)
      );

      always_ff @(posedge part_clk) begin
        part_data <= load_read ? rd_data[64*part +: 64] : load_open ? open_bytes[64*part +: 64] : window_data[(i + 1) % 4][64*part +: 64];
      end

      assign entry_data[64*part +: 64] = part_data;

      // the top entry takes any data when the queue moves, since its full flag clears
      if (part == 0) begin : g_full
        always_ff @(posedge part_clk) begin
          if (rst)
            entry_full <= 1'b0;
          else
            entry_full <= load_read | (load_open ? open_complete : full_moved[i]);
        end
      end
    end

    assign window_data[i] = entry_data;
    assign window_full[i] = entry_full;
  end

  // written limit for the next cycle: the run of usable windows from the current one, capped by wr_pos
  logic [2:0] usable;
  logic [1:0] usable_count;
  logic [9:0] run_end;
  logic [9:0] written_windows;
  logic       advanced;

  for (genvar j = 0; j < 3; j++) begin : g_usable
    logic [9:0] candidate;
    logic       held;

    assign candidate = base_window + 10'(j);
    assign held = base_lead ? window_full[j+1] : window_full[j];
    assign usable[j] = held | (open_window == candidate) | (arrive_valid & (arrive_window == candidate)) | (rd_en & rd_grant & (read_window == candidate));
  end

  assign usable_count = ~usable[0] ? 2'd0 : ~usable[1] ? 2'd1 : ~usable[2] ? 2'd2 : 2'd3;
  assign run_end = base_window + {8'd0, usable_count};
  assign written_windows = wr_pos[14:5] - base_window;
  assign advanced = slice_room & (position_next[5] ^ position[5]);

  always_ff @(posedge clk) begin
    if (rst) begin
      avail_stale <= 1'b1;
    end else begin
      avail_stale <= (usable_count == 2'd0) | ((usable_count == 2'd1) & advanced);
    end
    avail_end <= (written_windows < {8'd0, usable_count}) ? wr_pos : {run_end, 5'd0};
  end

  // Read the lowest closed window of the four that the queue does not hold and no read brings. The queue
  // starts at most one window behind the current one, so only the fourth can lie beyond its end.
  logic [3:0] read_need;
  logic [9:0] open_lead;

  assign open_lead = open_window - base_window;

  for (genvar k = 0; k < 4; k++) begin : g_need
    logic [9:0] candidate;
    logic       reachable;
    logic       closed;
    logic       held;
    logic       coming;

    assign candidate = base_window + 10'(k);
    assign reachable = (k < 3) | (data_window == base_window);
    assign closed = ~open_lead[9] & (open_lead > 10'(k));
    assign held = base_lead ? (k < 3) & window_full[(k+1) % 4] : window_full[k];
    assign coming = (arrive_valid & (arrive_window == candidate)) | (rd_en & rd_grant & (read_window == candidate));
    assign read_need[k] = reachable & closed & ~held & ~coming;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      rd_en <= |read_need;
      arrive_valid <= rd_en & rd_grant;
    end
    read_window <= read_need[0] ? base_window : read_need[1] ? base_window + 10'd1 : read_need[2] ? base_window + 10'd2 : base_window + 10'd3;
    arrive_window <= read_window;
  end

  assign rd_window = read_window[8:0];

  // data stage: one barrel shift of the two windows at the plan position, then the items
  logic [255:0] window_low;
  logic [255:0] window_high;
  logic [503:0] window_pair;
  logic [375:0] shift_16;
  logic [311:0] shift_8;
  logic [279:0] shift_4;
  logic [263:0] shift_2;
  logic [255:0] shifted;

  assign window_low = window_data[0];
  assign window_high = window_data[1];
  assign window_pair = {window_high[247:0], window_low};

  // each step keeps only the bytes that the later steps can still reach
  for (genvar i = 0; i < 376; i++) begin : g_shift_16
    assign shift_16[i] = shift_select[i * 8 / 376][4] ? window_pair[i + 128] : window_pair[i];
  end

  for (genvar i = 0; i < 312; i++) begin : g_shift_8
    assign shift_8[i] = shift_select[i * 8 / 312][3] ? shift_16[i + 64] : shift_16[i];
  end

  for (genvar i = 0; i < 280; i++) begin : g_shift_4
    assign shift_4[i] = shift_select[i * 8 / 280][2] ? shift_8[i + 32] : shift_8[i];
  end

  for (genvar i = 0; i < 264; i++) begin : g_shift_2
    assign shift_2[i] = shift_select[i * 8 / 264][1] ? shift_4[i + 16] : shift_4[i];
  end

  for (genvar i = 0; i < 256; i++) begin : g_shift_1
    assign shifted[i] = shift_select[i / 32][0] ? shift_2[i + 8] : shift_2[i];
  end

  // byte regions of the beat as masks over its 32 bytes
  logic [5:0]   beat_len;
  logic [31:0]  from_first;
  logic [31:0]  from_first_end;
  logic [31:0]  from_second;
  logic [31:0]  from_second_end;
  logic [31:0]  in_first;
  logic [31:0]  in_second;
  logic [31:0]  first_start;
  logic [31:0]  second_start;
  logic [31:0]  region_before;
  logic [31:0]  region_between;
  logic [31:0]  region_after;
  logic [5:0]   shift_first_hot;
  logic [5:0]   shift_second_hot;

  assign data_len = plan_next - plan_offset;
  assign beat_has = (data_len != 6'd0) | (plan_first_len != 3'd0);
  assign beat_len = data_len + {3'd0, plan_items};

  assign from_first = 32'hffff_ffff << plan_first_at;
  assign from_first_end = 32'hffff_ffff << plan_first_end;
  assign from_second = 32'hffff_ffff << plan_second_at;
  assign from_second_end = 32'hffff_ffff << plan_second_end;
  assign beat_keep = ~(32'hffff_ffff << beat_len);

  // a second item that is not taken may sit anywhere, so its masks only count after the first
  assign in_first = from_first & ~from_first_end;
  assign in_second = from_first_end & from_second & ~from_second_end;
  assign region_before = ~from_first;
  assign region_after = from_first_end & from_second_end;
  assign region_between = from_first_end & ~from_second_end & ~in_second;
  assign first_start = from_first & ~(from_first << 1);
  assign second_start = from_second & ~(from_second << 1);
  assign shift_first_hot = 6'b1 << plan_first_len;
  assign shift_second_hot = 6'b1 << plan_items;

  // each beat byte picks one of six data bytes behind it or one item byte
  for (genvar j = 0; j < 32; j++) begin : g_byte
    logic [13:0]  pick;
    logic [111:0] source;

    for (genvar k = 0; k < 6; k++) begin : g_data
      if (k <= j) begin : g_tap
        assign pick[k] = ((k == 0) & region_before[j]) | (region_between[j] & shift_first_hot[k]) | (region_after[j] & shift_second_hot[k]);
        assign source[8*k +: 8] = shifted[8*(j-k) +: 8];
      end else begin : g_none
        assign pick[k] = 1'b0;
        assign source[8*k +: 8] = 8'h00;
      end
    end

    for (genvar k = 0; k < 5; k++) begin : g_first
      if (k <= j) begin : g_tap
        assign pick[6+k] = in_first[j] & first_start[j-k];
      end else begin : g_none
        assign pick[6+k] = 1'b0;
      end
      assign source[8*(6+k) +: 8] = plan_first_bytes[8*k +: 8];
    end

    for (genvar k = 0; k < 3; k++) begin : g_second
      if (k <= j) begin : g_tap
        assign pick[11+k] = in_second[j] & second_start[j-k];
      end else begin : g_none
        assign pick[11+k] = 1'b0;
      end
      assign source[8*(11+k) +: 8] = plan_second_bytes[8*k +: 8];
    end

    assign beat_data[8*j +: 8] = pick_byte(pick, source);
  end

  assign beat_valid = plan_valid & beat_has & slice_room;
  assign beat_last = plan_last;

  assign empty = ~(plan_valid & beat_has) & (wr_pos == position) & ~(current_valid & (current_group_pending | current_last));

endmodule
