module wfe_ingest import wfe_pkg::*; (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [511:0]           s_axis_tdata,
  input  logic [6:0]             s_axis_tuser,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic                   enable,
  input  logic [5:0]             rows,
  input  logic [3:0]             columns,
  output logic                   bank_wen,
  // every bank has an address register of its own
  (* keep *) output logic [BANKS-1:0][6:0] bank_waddr,
  output logic [BANKS-1:0][63:0] bank_wdata,
  output logic [1:0]             slot_filled,
  input  logic [1:0]             slot_release,
  output logic                   error_set,
  output logic                   empty
);

  // batch state at the pins
  logic       accept;
  logic       slot_match;
  logic       batch_end;
  logic       expected_slot;
  logic       expected_next;
  logic       batch_open;
  logic       open_next;
  logic [1:0] slot_held;
  logic [1:0] held_next;

  // input register
  logic         input_valid;
  logic         input_gated_clk;
  logic [511:0] input_data;
  logic [3:0]   input_column;
  logic [1:0]   input_row_group;
  logic         input_slot;
  logic         input_slot_match;
  logic         input_end;
  logic         input_in_range;

  // decoded beat
  logic         decode_valid;
  logic         decode_write;
  logic         decode_end;
  logic         decode_gated_clk;
  logic [511:0] decode_data;
  logic [3:0]   decode_column;
  logic [7:0]   decode_rotate;
  logic [1:0]   decode_row_group;
  logic         decode_slot;

  // bank write registers
  logic         write_load;
  logic         write_gated_clk;
  logic         write_end;
  // the fill flags take their own copy of the slot, apart from the bank addresses
  (* keep *) logic write_slot;

  assign accept = s_axis_tvalid & s_axis_tready;
  assign slot_match = s_axis_tuser[6] == expected_slot;
  assign batch_end = accept & s_axis_tlast & slot_match;
  assign expected_next = expected_slot ^ batch_end;
  assign open_next = ~batch_end & (batch_open | (accept & slot_match));
  assign held_next[0] = (slot_held[0] | (batch_end & ~expected_slot)) & ~slot_release[0];
  assign held_next[1] = (slot_held[1] | (batch_end & expected_slot)) & ~slot_release[1];

  // tready looks one beat ahead: after a TLAST the next beat goes to the other slot
  always_ff @(posedge clk) begin
    if (rst) begin
      expected_slot <= 1'b0;
      batch_open <= 1'b0;
      slot_held <= 2'b00;
      s_axis_tready <= 1'b0;
    end else begin
      expected_slot <= expected_next;
      batch_open <= open_next;
      slot_held <= held_next;
      s_axis_tready <= ~held_next[expected_next] & (enable | open_next);
    end
  end

  // input register at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  wfe_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_gated_clk)
  );

  always_ff @(posedge input_gated_clk) begin
    input_data <= s_axis_tdata;
    input_column <= s_axis_tuser[5:2];
    input_row_group <= s_axis_tuser[1:0];
    input_slot <= s_axis_tuser[6];
    input_slot_match <= slot_match;
    input_end <= s_axis_tlast & slot_match;
  end

  // decode and range check
  assign input_in_range = input_slot_match & (input_column < columns) & ({1'b0, input_row_group, 3'b000} < rows);

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
      decode_write <= 1'b0;
      decode_end <= 1'b0;
    end else begin
      decode_valid <= input_valid;
      decode_write <= input_valid & input_in_range;
      decode_end <= input_valid & input_end;
    end
  end

  wfe_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (decode_gated_clk)
  );

  always_ff @(posedge decode_gated_clk) begin
    decode_data <= input_data;
    decode_column <= input_column;
    decode_rotate <= 8'b1 << input_column[2:0];
    decode_row_group <= input_row_group;
    decode_slot <= input_slot;
  end

  assign error_set = decode_valid & ~decode_write;

  // bank write registers
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_wen <= 1'b0;
      write_end <= 1'b0;
    end else begin
      bank_wen <= decode_write;
      write_end <= decode_end;
    end
  end

  assign write_load = decode_write | decode_end;

  wfe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_gated_clk)
  );

  always_ff @(posedge write_gated_clk) begin
    write_slot <= decode_slot;
  end

  // write rotator
  // bank b takes row 8g + ((b - column) mod 8). the column is kept one-hot so that the rotator
  // is an and-or tree.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [2:0]  row_low;
    logic [63:0] value;

    assign row_low = 3'(b) - decode_column[2:0];

    always_comb begin
      value = 64'd0;
      for (int k = 0; k < 8; k++) begin
        value = value | ({64{decode_rotate[k]}} & decode_data[64 * ((b - k + 8) % 8) +: 64]);
      end
    end

    always_ff @(posedge write_gated_clk) begin
      bank_waddr[b] <= {decode_slot, decode_row_group, row_low, decode_column[3]};
      bank_wdata[b] <= value;
    end
  end

  // a slot is ready for the reader once its TLAST beat has been written
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_filled <= 2'b00;
    end else begin
      slot_filled[0] <= (slot_filled[0] | (write_end & ~write_slot)) & ~slot_release[0];
      slot_filled[1] <= (slot_filled[1] | (write_end & write_slot)) & ~slot_release[1];
    end
  end

  assign empty = ~batch_open & ~input_valid & ~decode_valid & ~bank_wen & ~write_end & ~(|slot_held) & ~(|slot_filled);

endmodule
