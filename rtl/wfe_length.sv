module wfe_length
  import wfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  take,
  input  wfe_lane_t [LANES-1:0] lanes,
  input  logic [3:0]            group_field,
  output logic                  desc_room,
  output logic                  desc_valid,
  output wfe_desc_t             desc,
  input  logic                  desc_pop,
  output logic                  empty
);

  localparam int DEPTH = 16;

  // A lane group holds the end of at most one record. Lanes up to and including that end belong
  // to the current record, and the lanes after it start the next one.
  typedef struct packed {
    logic [7:0] bytes;
    logic [7:0] group_bytes;
    logic       starts;
    logic       group_first;
    logic [7:0] group_offset;
  } part_t;

  typedef struct packed {
    part_t      current;
    part_t      next;
    logic       ends;
    logic       batch_last;
  } summary_t;

  // group summary
  summary_t summary;
  summary_t held;
  logic     pending;
  logic     summary_clk;

  always_comb begin
    logic [7:0] offset;
    logic       after_end;
    summary = '0;
    offset = '0;
    after_end = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      logic [7:0] length;
      length = lanes[i].valid ? {4'd0, lanes[i].len} : 8'd0;
      if (lanes[i].valid) begin
        if (after_end) begin
          summary.next.bytes = summary.next.bytes + length;
          if (lanes[i].in_group)
            summary.next.group_bytes = summary.next.group_bytes + length;
          if (lanes[i].row_first)
            summary.next.starts = 1'b1;
          if (lanes[i].group_first) begin
            summary.next.group_first = 1'b1;
            summary.next.group_offset = offset;
          end
        end else begin
          summary.current.bytes = summary.current.bytes + length;
          if (lanes[i].in_group)
            summary.current.group_bytes = summary.current.group_bytes + length;
          if (lanes[i].row_first)
            summary.current.starts = 1'b1;
          if (lanes[i].group_first) begin
            summary.current.group_first = 1'b1;
            summary.current.group_offset = offset;
          end
          if (lanes[i].row_last) begin
            summary.ends = 1'b1;
            summary.batch_last = lanes[i].batch_last;
            after_end = 1'b1;
          end
        end
      end
      offset = offset + length;
    end
  end

  wfe_clock_gate summary_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(summary_clk)
  );

  always_ff @(posedge summary_clk) begin
    held <= summary;
  end

  always_ff @(posedge clk) begin
    if (rst)
      pending <= 1'b0;
    else
      pending <= take;
  end

  // record state
  logic [14:0] position;
  logic [14:0] record_start;
  logic [7:0]  record_bytes;
  logic        record_group;
  logic [14:0] record_group_pos;
  logic [7:0]  record_group_bytes;
  logic        record_open;
  logic        record_clk;

  logic [14:0] start;
  logic [14:0] stop;
  logic [7:0]  field_bytes;
  logic        has_group;
  logic [14:0] group_pos;
  logic [7:0]  group_bytes;
  logic [7:0]  record_length;
  wfe_desc_t   entry;
  logic        push;

  // A record that starts in the current part starts in lane 0, since groups never cross a
  // batch boundary, so it starts at the group position and ends where the next record starts.
  assign stop = position + {7'd0, held.current.bytes};
  assign start = held.current.starts ? position : record_start;
  assign field_bytes = held.current.starts ? held.current.bytes : record_bytes + held.current.bytes;
  assign has_group = held.current.group_first | (record_group & ~held.current.starts);
  assign group_pos = held.current.group_first ? position + {7'd0, held.current.group_offset} : record_group_pos;
  assign group_bytes = held.current.group_first ? held.current.group_bytes
                                                 : record_group_bytes + held.current.group_bytes;

  // the header is the tag and a varint of one or two bytes
  assign record_length = field_bytes + (has_group ? (group_bytes[7] ? 8'd3 : 8'd2) : 8'd0);

  always_comb begin
    entry.start = start;
    entry.stop = stop;
    entry.prefix = {7'd0, record_length[7], record_length[7], record_length[6:0]};
    entry.prefix_len = record_length[7] ? 2'd2 : 2'd1;
    entry.has_group = has_group;
    entry.group_pos = group_pos;
    entry.header = {7'd0, group_bytes[7], group_bytes[7], group_bytes[6:0], 1'b0, group_field, 3'b010};
    entry.header_len = group_bytes[7] ? 2'd3 : 2'd2;
    entry.batch_last = held.batch_last;
  end

  assign push = pending & held.ends;

  wfe_clock_gate record_gate (
    .clk(clk),
    .enable(pending | rst),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (rst) begin
      position <= '0;
      record_open <= 1'b0;
    end else begin
      position <= stop + {7'd0, held.next.bytes};
      record_open <= held.ends ? held.next.starts : (record_open | held.current.starts);
    end
  end

  always_ff @(posedge record_clk) begin
    if (held.ends) begin
      record_start <= stop;
      record_bytes <= held.next.bytes;
      record_group <= held.next.group_first;
      record_group_pos <= position + {7'd0, held.next.group_offset};
      record_group_bytes <= held.next.group_bytes;
    end else begin
      record_start <= start;
      record_bytes <= field_bytes;
      record_group <= has_group;
      record_group_pos <= group_pos;
      record_group_bytes <= group_bytes;
    end
  end

  // descriptor queue
  // The oldest entry is held in its own register, which drives the port, and the others wait
  // in a ring of DEPTH - 1 slots. An entry holds the top bit of each length more than once (in
  // prefix and prefix_len, in header and header_len). The entries carry (* keep *) so that
  // synthesis leaves those copies apart and the netlist has every register of the RTL.
  localparam int RING = DEPTH - 1;

  wfe_desc_t       slots [RING];
  (* keep *) wfe_desc_t head;
  wfe_desc_t       ring_out;
  logic [3:0]      write_ptr;
  logic [RING-1:0] read_select;
  logic [4:0]      count;
  logic [4:0]      count_kept;
  logic            pop;
  logic            to_ring;
  logic            from_ring;
  logic            head_load;
  logic            head_clk;

  assign pop = desc_pop & desc_valid;
  assign count_kept = count + {4'd0, push};
  assign from_ring = pop & (count >= 5'd2);
  assign to_ring = push & (count != 5'd0) & ~(pop & (count == 5'd1));
  assign head_load = pop ? ((count >= 5'd2) | push) : (push & (count == 5'd0));

  for (genvar k = 0; k < RING; k++) begin : g_slot
    logic      slot_clk;
    (* keep *) wfe_desc_t slot;

    wfe_clock_gate slot_gate (
      .clk(clk),
      .enable(to_ring & (write_ptr == 4'(k))),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= entry;
    end

    assign slots[k] = slot;
  end

  wfe_clock_gate head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  // the read pointer is kept one-hot so that the ring output is a plain and-or
  always_comb begin
    ring_out = '0;
    for (int k = 0; k < RING; k++)
      ring_out = ring_out | (slots[k] & {$bits(wfe_desc_t){read_select[k]}});
  end

  // with two or more entries the next head comes from the ring, else from the tracker
  always_ff @(posedge head_clk) begin
    head <= (count >= 5'd2) ? ring_out : entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_select <= RING'(1);
      count <= '0;
    end else begin
      if (to_ring)
        write_ptr <= (write_ptr == 4'(RING - 1)) ? 4'd0 : write_ptr + 4'd1;
      if (from_ring)
        read_select <= {read_select[RING-2:0], read_select[RING-1]};
      count <= count_kept - {4'd0, pop};
    end
  end

  assign desc_valid = (count != 5'd0);
  assign desc = head;
  assign desc_room = pop ? (count_kept <= 5'(DEPTH - 1)) : (count_kept <= 5'(DEPTH - 2));
  assign empty = ~desc_valid & ~pending & ~record_open;

endmodule
