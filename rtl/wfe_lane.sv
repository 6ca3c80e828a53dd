module wfe_lane import wfe_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,
  input  wfe_field_t  field,
  input  logic [89:0] desc_cfg,
  input  logic        group_enable,
  input  logic [3:0]  group_first,
  input  logic [3:0]  group_last,
  input  logic [3:0]  columns,
  output logic [3:0]  length,
  output wfe_lane_t   lane
);

  // descriptor and group lookup
  logic [5:0] descriptor;
  logic       signed_value;
  logic       fixed;
  logic [3:0] group_limit;
  logic       group_active;
  logic       in_group;

  // value bytes
  logic [63:0] zigzag;
  logic [63:0] encoded;
  logic [9:1]  used_plain;
  logic [9:1]  used_zigzag;
  logic [9:1]  used;
  logic [3:0]  count;
  logic        load_first;
  logic        first_gated_clk;

  // first stage registers
  logic        first_valid;
  logic [63:0] first_value;
  logic [3:0]  first_field;
  logic        first_fixed;
  logic [3:0]  first_count;
  logic        first_is_zero;
  logic [5:0]  first_flags;

  // second stage
  logic [87:0] bytes;
  logic        load_second;
  logic        second_gated_clk;
  logic        control_gated_clk;
  logic [87:0] second_bytes;
  logic [3:0]  second_length;
  logic        second_valid;
  logic [6:0]  second_flags;

  always_comb begin
    descriptor = 6'd0;
    for (int c = 0; c < 15; c++) begin
      if (field.column == 4'(c)) begin
        descriptor = desc_cfg[6 * c +: 6];
      end
    end
  end

  assign signed_value = descriptor[5:4] == 2'd1;
  assign fixed = descriptor[5];

  assign group_limit = (group_last < columns - 4'd1) ? group_last : columns - 4'd1;
  assign group_active = group_enable & (group_first <= group_limit);
  assign in_group = group_active & (field.column >= group_first) & (field.column <= group_limit);

  // zigzag: (v << 1) ^ {64{v[63]}}
  assign zigzag = {field.value[62:0], 1'b0} ^ {64{field.value[63]}};
  assign encoded = signed_value ? zigzag : field.value;

  // byte count from both candidates in parallel, so the descriptor lookup only selects
  for (genvar k = 1; k <= 9; k++) begin : g_used
    assign used_plain[k] = |field.value[63:7 * k];
    assign used_zigzag[k] = field.value[63] ? ~&field.value[62:7 * k - 1] : |field.value[62:7 * k - 1];
  end

  assign used = signed_value ? used_zigzag : used_plain;

  always_comb begin
    count = 4'd1;
    for (int k = 1; k <= 9; k++) begin
      count = count + {3'd0, used[k]};
    end
    if (fixed) begin
      count = 4'd8;
    end
  end

  // first stage
  assign load_first = advance & field.valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end else if (advance) begin
      first_valid <= field.valid;
    end
  end

  wfe_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (load_first),
    .test_enable (scan_en),
    .gated_clk   (first_gated_clk)
  );

  always_ff @(posedge first_gated_clk) begin
    first_value <= encoded;
    first_field <= descriptor[3:0];
    first_fixed <= fixed;
    first_count <= count;
    first_is_zero <= ~|field.value;
    first_flags <= {field.row_first, field.row_last, field.batch_last, in_group,
                    in_group & (field.column == group_first), in_group & (field.column == group_limit)};
  end

  assign length = first_valid ? first_count + 4'd1 : 4'd0;

  // byte vector: tag, then seven-bit groups or eight fixed bytes
  assign bytes[7:0] = {1'b0, first_field, 2'b00, first_fixed};

  for (genvar k = 1; k <= 10; k++) begin : g_byte
    logic [7:0] varint_byte;
    logic [7:0] fixed_byte;

    if (k < 10) begin : g_group
      assign varint_byte = {4'(k) < first_count, first_value[7 * k - 1:7 * k - 7]};
    end else begin : g_top
      assign varint_byte = {7'd0, first_value[63]};
    end

    if (k <= 8) begin : g_fixed
      assign fixed_byte = first_value[8 * k - 1:8 * k - 8];
    end else begin : g_pad
      assign fixed_byte = 8'd0;
    end

    assign bytes[8 * k + 7:8 * k] = first_fixed ? fixed_byte : varint_byte;
  end

  // second stage
  assign load_second = advance & first_valid;

  wfe_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (control_gated_clk)
  );

  always_ff @(posedge control_gated_clk) begin
    if (rst) begin
      second_valid <= 1'b0;
      second_length <= 4'd0;
      second_flags <= 7'd0;
    end else begin
      second_valid <= first_valid;
      second_length <= length;
      second_flags <= {7{first_valid}} & {first_flags, first_is_zero};
    end
  end

  wfe_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (scan_en),
    .gated_clk   (second_gated_clk)
  );

  always_ff @(posedge second_gated_clk) begin
    second_bytes <= bytes;
  end

  assign lane = {second_valid, second_length, second_bytes, second_flags};

endmodule
