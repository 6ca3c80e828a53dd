module wfe_packer
  import wfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  grp_valid,
  input  wfe_lane_t [LANES-1:0] lanes,
  input  logic [LANES-1:0][7:0] prefix_sum,
  input  logic                  desc_room,
  output logic                  advance,
  output logic                  wr_en,
  output logic [8:0]            wr_window,
  output logic [255:0]          wr_data,
  input  logic [9:0]            free_window,
  output logic [14:0]           wr_pos,
  output logic [9:0]            open_window,
  output logic [255:0]          open_bytes,
  output logic                  empty
);

  localparam int GROUP_BYTES = 11 * LANES;
  localparam int SHIFT_BYTES = GROUP_BYTES + 31;
  localparam int SLICES = STAGE_BYTES / 8;

  // compaction of the lanes on entry
  logic [LANES-1:0][GROUP_BYTES-1:0][7:0] lane_placed;
  logic [GROUP_BYTES-1:0][7:0]            entry_bytes;
  logic [6:0]                             entry_len;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam int OFFSET_BITS = (i == 0) ? 1 : $clog2(11 * i + 1);

    logic [GROUP_BYTES-1:0][7:0] masked;
    logic [OFFSET_BITS-1:0]      offset;

    for (genvar b = 0; b < GROUP_BYTES; b++) begin : g_byte
      if (b < 11) begin : g_used
        assign masked[b] = (4'(b) < lanes[i].len) ? lanes[i].bytes[8*b +: 8] : 8'h00;
      end else begin : g_unused
        assign masked[b] = 8'h00;
      end
    end

    if (i == 0) begin : g_first
      assign offset = 1'b0;
    end else begin : g_next
      assign offset = prefix_sum[i-1][OFFSET_BITS-1:0];
    end

    assign lane_placed[i] = masked << {offset, 3'b000};
  end

  always_comb begin
    entry_bytes = '0;
    for (int i = 0; i < LANES; i++)
      entry_bytes = entry_bytes | lane_placed[i];
  end

  assign entry_len = prefix_sum[LANES-1][6:0];

  // input queue
  logic [1:0]                  count;
  logic [1:0]                  count_next;
  logic [1:0]                  count_kept;
  logic [1:0]                  count_taken;
  logic                        take;
  logic                        accept;
  logic                        head_load;
  logic                        head_clk;
  logic                        skid_clk;
  logic [GROUP_BYTES-1:0][7:0] head_bytes;
  logic [GROUP_BYTES-1:0][7:0] skid_bytes;
  logic [6:0]                  head_len;
  logic [6:0]                  skid_len;

  assign take = grp_valid & advance;
  assign count_kept = count + {1'b0, take};
  assign count_taken = count_kept - 2'd1;
  assign count_next = accept ? count_taken : count_kept;

  always_comb begin
    case (count)
      2'd0: head_load = take;
      2'd1: head_load = take & accept;
      default: head_load = accept;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      advance <= 1'b0;
    end else begin
      count <= count_next;
      advance <= desc_room & (accept ? (count_taken != 2'd2) : (count_kept != 2'd2));
    end
  end

  wfe_clock_gate head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_len <= count[1] ? skid_len : entry_len;
  end

  // each head slice keeps its own entry count for the skid select, to keep its fanout local
  for (genvar s = 0; s < (GROUP_BYTES + 7) / 8; s++) begin : g_head
    localparam int LOW = 8 * s;
    localparam int HIGH = (8 * s + 8 > GROUP_BYTES) ? GROUP_BYTES : 8 * s + 8;

    logic [1:0]               count_local;
    logic [HIGH-LOW-1:0][7:0] slice;

    always_ff @(posedge clk) begin
      if (rst)
        count_local <= 2'd0;
      else
        count_local <= accept ? count_local + {1'b0, take} - 2'd1 : count_local + {1'b0, take};
    end

    always_ff @(posedge head_clk) begin
      slice <= count_local[1] ? skid_bytes[HIGH-1:LOW] : entry_bytes[HIGH-1:LOW];
    end

    assign head_bytes[HIGH-1:LOW] = slice;
  end

  // the skid entry takes every group, and is only read when the head was busy
  wfe_clock_gate skid_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_bytes <= entry_bytes;
    skid_len <= entry_len;
  end

  assign empty = (count == 2'd0);

  // fit and advance
  // Every slice keeps its own copy of the fill with its own fit loop, so that no copy drives
  // more than one slice. The buffer-full compare comes late and only selects between the two
  // outcomes of the window write.
  function automatic logic [6:0] fill_step(input logic [6:0] fill, input logic [6:0] len,
                                           input logic head_valid, input logic full);
    logic [7:0] sum;
    logic [6:0] unwritten;
    logic [6:0] written;
    sum = {1'b0, fill} + {1'b0, len};
    unwritten = (head_valid && sum <= 8'(STAGE_BYTES)) ? sum[6:0] : fill;
    if (fill[6] | fill[5])
      written = (head_valid && sum <= 8'(STAGE_BYTES + 32)) ? sum[6:0] - 7'd32 : fill - 7'd32;
    else
      written = unwritten;
    fill_step = full ? unwritten : written;
  endfunction

  logic [9:0] window;
  logic       full;
  logic       head_valid;
  logic [6:0] fill;
  logic [7:0] fill_sum;
  logic       write;
  logic       fit_unwritten;
  logic       fit_written;

  assign full = (window[8:0] == free_window[8:0]) & (window[9] != free_window[9]);
  assign head_valid = (count != 2'd0);
  assign write = (fill[6] | fill[5]) & ~full;
  assign fill_sum = {1'b0, fill} + {1'b0, head_len};
  assign fit_unwritten = head_valid & (fill_sum <= 8'(STAGE_BYTES));
  assign fit_written = head_valid & (fill_sum <= ((fill[6] | fill[5]) ? 8'(STAGE_BYTES + 32) : 8'(STAGE_BYTES)));
  assign accept = full ? fit_unwritten : fit_written;

  always_ff @(posedge clk) begin
    if (rst)
      fill <= '0;
    else
      fill <= fill_step(fill, head_len, head_valid, full);
  end

  // staging window and placement shifter
  // The register holds the placement as it was before the window write, 32 bytes longer than
  // the staging window, and a flag per slice records the write. The shift down by 32 is made
  // on the way out in the next cycle, which keeps the buffer-full compare off the byte selects.
  localparam int EXTENDED_BYTES = STAGE_BYTES + 32;
  localparam int EXTENDED_SLICES = EXTENDED_BYTES / 8;
  localparam int SHIFT_SLICES = (SHIFT_BYTES + 3) / 4;

  logic [EXTENDED_BYTES-1:0][7:0]   held;
  logic [EXTENDED_BYTES-1:0][7:0]   placed;
  logic [STAGE_BYTES-1:0][7:0]      stage;
  logic [SHIFT_SLICES-1:0][6:0]     fill_copy;
  logic [5:0][SHIFT_BYTES-1:0][7:0] shift_level;

  assign shift_level[0] = {{(SHIFT_BYTES - GROUP_BYTES){8'h00}}, head_bytes};

  for (genvar k = 0; k < 5; k++) begin : g_level
    for (genvar m = 0; m < SHIFT_BYTES; m++) begin : g_byte
      if (m >= (1 << k)) begin : g_move
        assign shift_level[k+1][m] = fill_copy[m/4][k] ? shift_level[k][m - (1 << k)] : shift_level[k][m];
      end else begin : g_low
        // bytes below the shift only ever land below the fill, so they are left as they are
        assign shift_level[k+1][m] = shift_level[k][m];
      end
    end
  end

  for (genvar s = 0; s < SHIFT_SLICES; s++) begin : g_shift
    logic [6:0] fill_local;

    always_ff @(posedge clk) begin
      if (rst)
        fill_local <= '0;
      else
        fill_local <= fill_step(fill_local, head_len, head_valid, full);
    end

    assign fill_copy[s] = fill_local;
  end

  for (genvar s = 0; s < EXTENDED_SLICES; s++) begin : g_slice
    logic [6:0] fill_local;

    always_ff @(posedge clk) begin
      if (rst)
        fill_local <= '0;
      else
        fill_local <= fill_step(fill_local, head_len, head_valid, full);
    end

    if (s < SLICES) begin : g_stage
      logic shifted;

      always_ff @(posedge clk) begin
        if (rst)
          shifted <= 1'b0;
        else
          shifted <= (fill_local[6] | fill_local[5]) & ~full;
      end

      for (genvar b = 0; b < 8; b++) begin : g_byte
        assign stage[8*s + b] = shifted ? held[8*s + b + 32] : held[8*s + b];
      end
    end

    for (genvar b = 0; b < 8; b++) begin : g_byte
      localparam int J = 8 * s + b;
      localparam int COARSE_LOW = (J >= SHIFT_BYTES) ? (J - SHIFT_BYTES + 32) / 32 : 0;
      localparam int COARSE_HIGH = (J / 32 > 3) ? 3 : J / 32;

      logic [3:0][7:0] candidate;

      // a coarse step that cannot reach this byte takes the nearest one that can
      for (genvar c = 0; c < 4; c++) begin : g_coarse
        localparam int C = (c < COARSE_LOW) ? COARSE_LOW : ((c > COARSE_HIGH) ? COARSE_HIGH : c);
        assign candidate[c] = shift_level[5][J - 32 * C];
      end

      if (J < STAGE_BYTES) begin : g_kept
        assign placed[J] = (7'(J) < fill_local) ? stage[J] : candidate[fill_local[6:5]];
      end else begin : g_beyond
        assign placed[J] = candidate[fill_local[6:5]];
      end
    end
  end

  always_ff @(posedge clk) begin
    held <= placed;
  end

  // window write
  logic write_clk;
  logic window_clk;
  logic pos_clk;

  always_ff @(posedge clk) begin
    if (rst)
      wr_en <= 1'b0;
    else
      wr_en <= write;
  end

  wfe_clock_gate write_gate (
    .clk(clk),
    .enable(write),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_window <= window[8:0];
    wr_data <= stage[31:0];
  end

  wfe_clock_gate window_gate (
    .clk(clk),
    .enable(write | rst),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst)
      window <= '0;
    else
      window <= window + 10'd1;
  end

  // write position
  wfe_clock_gate pos_gate (
    .clk(clk),
    .enable(accept | rst),
    .test_enable(scan_en),
    .gated_clk(pos_clk)
  );

  always_ff @(posedge pos_clk) begin
    if (rst)
      wr_pos <= '0;
    else
      wr_pos <= wr_pos + {8'd0, head_len};
  end

  assign open_window = window;
  assign open_bytes = stage[31:0];

endmodule
