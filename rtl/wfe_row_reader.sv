module wfe_row_reader import wfe_pkg::*; (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   advance,
  input  logic [5:0]             rows,
  input  logic [3:0]             columns,
  input  logic [1:0]             slot_filled,
  output logic [1:0]             slot_release,
  output logic                   bank_ren,
  output logic [6:0]             bank_raddr,
  input  logic [BANKS-1:0][63:0] bank_rdata,
  output logic                   grp_valid,
  output wfe_field_t [LANES-1:0] fields,
  output logic                   empty
);

  localparam int ENTRY_BITS = (LANES < 4) ? 3 : 2;
  localparam int ENTRIES = 1 << ENTRY_BITS;
  localparam int COUNT_BITS = ENTRY_BITS + 2;
  localparam int REACH = (2 * LANES + 6) / LANES;

  // batch shape
  logic       two_halves;
  logic [3:0] half_length;
  logic       last_half;
  logic       last_row;
  logic       batch_end;
  logic       close_entry;

  // read cursor and placement of the next half-row
  logic       reading;
  logic       read_slot;
  logic [4:0] read_row;
  logic       read_half;
  logic [1:0] taken;
  logic [COUNT_BITS-1:0] issue_entry;
  logic [2:0] issue_lane;
  logic [COUNT_BITS-1:0] head_entry;

  logic       head_done;
  logic       take_head;
  logic [COUNT_BITS-1:0] head_next;
  logic [COUNT_BITS-1:0] next_entry;
  logic [COUNT_BITS-1:0] ahead;
  logic [COUNT_BITS-1:0] ahead_next;
  logic       waits_stay;
  logic       waits_move;
  logic       due_stay;
  logic       due_move;
  logic       due;
  logic       start;
  logic       issue;
  logic       cursor_gated_clk;
  logic [4:0] fill_end;
  logic [4:0] last_position;
  logic [2:0] last_entry;
  logic [ENTRIES-1:0][LANES-1:0] write_mask;
  logic [ENTRIES-1:0]            complete_mask;
  logic [2:0] entries_used;
  logic [2:0] lane_after;

  // read stage, presented to the banks
  logic       read_valid;
  logic [6:0] read_address;
  logic [7:0] read_rotate;
  logic [COUNT_BITS-1:0] read_entry;
  logic [2:0] read_lane;
  logic [3:0] read_length;
  logic [ENTRIES-1:0][LANES-1:0] read_write_mask;
  logic [ENTRIES-1:0]            read_complete_mask;
  logic       read_row_last;
  logic       read_batch_last;
  logic       read_gated_clk;

  // fill stage, bank data valid
  logic       fill_valid;
  logic       fill_slot;
  logic       fill_half;
  logic [7:0] fill_rotate;
  logic [ENTRY_BITS-1:0] fill_entry;
  logic [2:0] fill_lane;
  logic [3:0] fill_length;
  logic [ENTRIES-1:0][LANES-1:0] fill_write_mask;
  logic [ENTRIES-1:0]            fill_complete_mask;
  logic       fill_row_last;
  logic       fill_batch_last;
  logic       fill_load;
  logic       fill_write;
  logic       fill_gated_clk;

  // half-row aligned to lane positions
  logic [7:0][63:0] aligned_value;
  logic [7:0][6:0]  aligned_meta;

  // assembly entries
  logic [ENTRIES-1:0][LANES-1:0] lane_write;
  logic [ENTRIES-1:0][LANES-1:0] lane_valid;
  logic [ENTRIES-1:0]            entry_complete;
  logic [ENTRIES-1:0]            entry_done;
  logic [ENTRIES-1:0]            entry_clear;
  logic [ENTRIES-1:0][LANES-1:0][63:0] entry_value;
  logic [ENTRIES-1:0][LANES-1:0][6:0]  entry_meta;

  logic                           output_gated_clk;
  logic [LANES-1:0]               head_valid;
  logic [LANES-1:0][63:0]         head_value;
  logic [LANES-1:0][6:0]          head_meta;

  assign two_halves = columns > 4'd8;
  assign half_length = read_half ? columns - 4'd8 : (two_halves ? 4'd8 : columns);
  assign last_half = read_half | ~two_halves;
  assign last_row = {1'b0, read_row} == rows - 6'd1;
  assign batch_end = last_half & last_row;
  assign close_entry = last_half & (last_row | ({2'b00, columns} < 6'(LANES)));

  // read timing
  // a half-row is read just in time for its first entry to follow the head without a gap:
  // its data reach the entries two cycles after the read, and the head moves one entry a
  // cycle. the next half-row is checked as well, since a short half-row (9 to 11 columns)
  // leaves no spare read cycle. reading any earlier only adds to the wait of a record's
  // last field.
  assign head_done = entry_done[head_entry[ENTRY_BITS-1:0]];
  assign take_head = advance & head_done;
  assign head_next = head_entry + COUNT_BITS'(take_head);

  assign fill_end = {2'b00, issue_lane} + {1'b0, half_length};
  assign entries_used = close_entry ? 3'((fill_end + 5'(LANES - 1)) / 5'(LANES)) : 3'(fill_end / 5'(LANES));
  assign lane_after = close_entry ? 3'd0 : 3'(fill_end % 5'(LANES));
  assign next_entry = issue_entry + COUNT_BITS'(entries_used);

  // lanes that the half-row fills, and the entries it completes, kept with the read
  assign last_position = fill_end - 5'd1;
  assign last_entry = 3'(last_position / 5'(LANES));

  for (genvar k = 0; k < ENTRIES; k++) begin : g_mask
    logic [ENTRY_BITS-1:0] distance;

    assign distance = ENTRY_BITS'(k) - issue_entry[ENTRY_BITS-1:0];
    assign complete_mask[k] = write_mask[k][LANES-1] | (close_entry & (3'(distance) == last_entry));

    for (genvar i = 0; i < LANES; i++) begin : g_lane
      logic [4:0] position;

      assign position = 5'(distance * LANES) + 5'(i);
      assign write_mask[k][i] = (3'(distance) < 3'(REACH)) & (position >= {2'b00, issue_lane}) & (position < fill_end);
    end
  end

  // the head itself waits a cycle when it is still being read. both outcomes of this cycle's
  // output are formed ahead, so that the head only selects between them.
  assign ahead = issue_entry - head_entry;
  assign ahead_next = next_entry - head_entry;
  assign waits_stay = read_valid & (read_entry == head_entry);
  assign waits_move = read_valid & (read_entry == head_entry + COUNT_BITS'(1));
  assign due_stay = (ahead + COUNT_BITS'(waits_stay) <= COUNT_BITS'(2)) | (ahead_next + COUNT_BITS'(waits_stay) <= COUNT_BITS'(3));
  assign due_move = (ahead + COUNT_BITS'(waits_move) <= COUNT_BITS'(3)) | (ahead_next + COUNT_BITS'(waits_move) <= COUNT_BITS'(4));
  assign due = take_head ? due_move : due_stay;

  assign start = ~reading & slot_filled[read_slot] & ~taken[read_slot];
  assign issue = advance & (reading | start) & due;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_entry <= '0;
    end else if (advance) begin
      head_entry <= head_next;
    end
  end

  wfe_clock_gate u_cursor_gate (
    .clk         (clk),
    .enable      (issue | rst),
    .test_enable (scan_en),
    .gated_clk   (cursor_gated_clk)
  );

  always_ff @(posedge cursor_gated_clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_slot <= 1'b0;
      read_row <= 5'd0;
      read_half <= 1'b0;
      issue_entry <= '0;
      issue_lane <= 3'd0;
    end else begin
      issue_entry <= next_entry;
      issue_lane <= lane_after;
      if (batch_end) begin
        reading <= 1'b0;
        read_slot <= ~read_slot;
        read_row <= 5'd0;
        read_half <= 1'b0;
      end else if (last_half) begin
        reading <= 1'b1;
        read_row <= read_row + 5'd1;
        read_half <= 1'b0;
      end else begin
        reading <= 1'b1;
        read_half <= 1'b1;
      end
    end
  end

  // slot ownership
  // taken follows slot_filled every cycle, so a released slot is free again even while the
  // pipeline is held.
  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 2'b00;
    end else begin
      taken[0] <= slot_filled[0] & (taken[0] | (issue & start & ~read_slot));
      taken[1] <= slot_filled[1] & (taken[1] | (issue & start & read_slot));
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= issue;
    end
  end

  wfe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    read_address <= {read_slot, read_row, read_half};
    read_rotate <= 8'b1 << (read_row[2:0] - issue_lane);
    read_entry <= issue_entry;
    read_lane <= issue_lane;
    read_length <= half_length;
    read_write_mask <= write_mask;
    read_complete_mask <= complete_mask;
    read_row_last <= last_half;
    read_batch_last <= batch_end;
  end

  // the macro holds its read data while the pipeline is held
  assign bank_ren = read_valid & advance;
  assign bank_raddr = read_address;

  // fill stage
  assign fill_load = advance & read_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else if (advance) begin
      fill_valid <= read_valid;
    end
  end

  wfe_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_load),
    .test_enable (scan_en),
    .gated_clk   (fill_gated_clk)
  );

  always_ff @(posedge fill_gated_clk) begin
    fill_slot <= read_address[6];
    fill_half <= read_address[0];
    fill_rotate <= read_rotate;
    fill_entry <= read_entry[ENTRY_BITS-1:0];
    fill_lane <= read_lane;
    fill_length <= read_length;
    fill_write_mask <= read_write_mask;
    fill_complete_mask <= read_complete_mask;
    fill_row_last <= read_row_last;
    fill_batch_last <= read_batch_last;
  end

  assign fill_write = advance & fill_valid;

  // read rotator
  // lane position p holds field p - fill_lane, found in bank (row + p - fill_lane) mod 8, so one
  // rotation serves every entry. the rotation is kept one-hot to keep the macro-to-register path
  // down to an and-or tree.
  for (genvar q = 0; q < 8; q++) begin : g_align
    logic [63:0] value;
    logic [2:0]  field_index;
    logic [3:0]  column;
    logic        last_field;

    always_comb begin
      value = 64'd0;
      for (int k = 0; k < 8; k++) begin
        value = value | ({64{fill_rotate[k]}} & bank_rdata[(k + q) % 8]);
      end
    end

    assign aligned_value[q] = value;
    assign field_index = 3'(q) - fill_lane;
    assign column = {fill_half, field_index};
    assign last_field = fill_row_last & ({1'b0, field_index} == fill_length - 4'd1);
    assign aligned_meta[q] = {column, ~fill_half & (field_index == 3'd0), last_field, last_field & fill_batch_last};
  end

  // assembly entries
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic [ENTRY_BITS-1:0] distance;

    assign distance = ENTRY_BITS'(k) - fill_entry;
    assign entry_clear[k] = take_head & (head_entry[ENTRY_BITS-1:0] == ENTRY_BITS'(k));
    assign entry_complete[k] = fill_write & fill_complete_mask[k];

    for (genvar i = 0; i < LANES; i++) begin : g_lane
      logic [2:0]  source;
      logic        lane_gated_clk;
      logic [63:0] value;
      logic [6:0]  meta;

      assign source = 3'(distance * LANES + i);
      assign lane_write[k][i] = fill_write & fill_write_mask[k][i];

      wfe_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (lane_write[k][i]),
        .test_enable (scan_en),
        .gated_clk   (lane_gated_clk)
      );

      always_ff @(posedge lane_gated_clk) begin
        value <= aligned_value[source];
        meta <= aligned_meta[source];
      end

      assign entry_value[k][i] = value;
      assign entry_meta[k][i] = meta;

      // a write wins over the clear of an entry that leaves in the same cycle
      always_ff @(posedge clk) begin
        if (rst) begin
          lane_valid[k][i] <= 1'b0;
        end else if (lane_write[k][i]) begin
          lane_valid[k][i] <= 1'b1;
        end else if (entry_clear[k]) begin
          lane_valid[k][i] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_done[k] <= 1'b0;
      end else if (entry_complete[k]) begin
        entry_done[k] <= 1'b1;
      end else if (entry_clear[k]) begin
        entry_done[k] <= 1'b0;
      end
    end
  end

  // release once the last half-row of the batch is captured
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_release <= 2'b00;
    end else begin
      slot_release[0] <= fill_write & fill_batch_last & ~fill_slot;
      slot_release[1] <= fill_write & fill_batch_last & fill_slot;
    end
  end

  // group output
  always_ff @(posedge clk) begin
    if (rst) begin
      grp_valid <= 1'b0;
    end else if (advance) begin
      grp_valid <= head_done;
    end
  end

  wfe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take_head),
    .test_enable (scan_en),
    .gated_clk   (output_gated_clk)
  );

  assign head_valid = lane_valid[head_entry[ENTRY_BITS-1:0]];
  assign head_value = entry_value[head_entry[ENTRY_BITS-1:0]];
  assign head_meta = entry_meta[head_entry[ENTRY_BITS-1:0]];

  for (genvar i = 0; i < LANES; i++) begin : g_output
    logic        valid;
    logic [63:0] value;
    logic [6:0]  meta;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else if (advance) begin
        valid <= head_done & head_valid[i];
      end
    end

    always_ff @(posedge output_gated_clk) begin
      value <= head_value[i];
      meta <= head_meta[i];
    end

    assign fields[i] = {valid, value, meta};
  end

  assign empty = ~reading & ~read_valid & ~fill_valid & ~(|lane_valid) & ~grp_valid;

endmodule
