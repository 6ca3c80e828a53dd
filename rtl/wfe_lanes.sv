module wfe_lanes import wfe_pkg::*; (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        advance,
  input  logic                        grp_valid_in,
  input  wfe_field_t [LANES-1:0]      fields,
  input  logic [15*6-1:0]             desc_cfg,
  input  logic                        group_enable,
  input  logic [3:0]                  group_first,
  input  logic [3:0]                  group_last,
  input  logic [3:0]                  columns,
  output logic                        grp_valid,
  output wfe_lane_t [LANES-1:0]       lanes,
  output logic [LANES-1:0][7:0]       prefix_sum,
  output logic                        empty
);

  logic [LANES-1:0][3:0] length;
  logic [LANES-1:0][7:0] running_sum;
  logic                  first_valid;
  logic                  sum_gated_clk;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    wfe_lane u_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .advance      (advance),
      .field        (fields[i]),
      .desc_cfg     (desc_cfg),
      .group_enable (group_enable),
      .group_first  (group_first),
      .group_last   (group_last),
      .columns      (columns),
      .length       (length[i]),
      .lane         (lanes[i])
    );
  end

  // prefix sums of the first-stage lengths
  assign running_sum[0] = {4'd0, length[0]};

  for (genvar i = 1; i < LANES; i++) begin : g_sum
    assign running_sum[i] = running_sum[i - 1] + {4'd0, length[i]};
  end

  wfe_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (sum_gated_clk)
  );

  always_ff @(posedge sum_gated_clk) begin
    if (rst) begin
      prefix_sum <= '0;
    end else begin
      prefix_sum <= running_sum;
    end
  end

  // group valid through both stages
  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      grp_valid <= 1'b0;
    end else if (advance) begin
      first_valid <= grp_valid_in;
      grp_valid <= first_valid;
    end
  end

  assign empty = ~first_valid & ~grp_valid;

endmodule
