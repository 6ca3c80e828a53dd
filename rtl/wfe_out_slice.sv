module wfe_out_slice (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [31:0]  beat_keep,
  input  logic         beat_last,
  output logic         slice_room,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         batch_sent,
  output logic         empty
);

  logic         out_valid;
  logic [255:0] out_data;
  logic [31:0]  out_keep;
  logic         out_last;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic         skid_last;

  logic         pop;
  logic         out_load;
  logic         skid_load;
  logic         out_valid_next;
  logic         skid_valid_next;

  assign pop = out_valid & m_axis_tready;
  assign out_load = (~out_valid | pop) & (skid_valid | beat_valid);
  assign skid_load = beat_valid & out_valid & (~pop | skid_valid);
  assign out_valid_next = (out_valid & ~pop) | skid_valid | beat_valid;
  assign skid_valid_next = out_valid & (pop ? skid_valid & beat_valid : skid_valid | beat_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      slice_room <= 1'b1;
      batch_sent <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
      slice_room <= ~skid_valid_next;
      batch_sent <= pop & out_last;
    end
  end

  // output register, loaded from the skid entry first to keep the order
  logic out_clk;

  wfe_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load | rst),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_keep <= '0;
      out_last <= 1'b0;
    end else begin
      out_keep <= skid_valid ? skid_keep : beat_keep;
      out_last <= skid_valid ? skid_last : beat_last;
    end
    out_data <= skid_valid ? skid_data : beat_data;
  end

  // skid entry
  logic skid_clk;

  wfe_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_keep <= beat_keep;
    skid_last <= beat_last;
  end

  assign m_axis_tdata = out_data;
  assign m_axis_tkeep = out_keep;
  assign m_axis_tlast = out_last;
  assign m_axis_tvalid = out_valid;

  assign empty = ~out_valid & ~skid_valid;

endmodule
