module wfe import wfe_pkg::*; (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [511:0] s_axis_tdata,
  input  logic [6:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic         ring_in_valid,
  input  logic [27:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [27:0]  ring_out_data,
  input  logic [2:0]   ring_node_id,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic main_rst_n_synchronised;
  logic ring_rst_n_synchronised;
  logic rst_n_sync;
  logic ring_rst_n_sync;
  logic rst;
  logic ring_rst;

  // configuration
  logic        enable;
  logic [5:0]  rows;
  logic [3:0]  columns;
  logic        group_enable;
  logic [3:0]  group_first;
  logic [3:0]  group_last;
  logic [3:0]  group_field;
  logic [89:0] desc_cfg;
  logic        idle;
  logic        error_set;
  logic        batch_sent;

  // ring to registers
  logic        request;
  logic        request_write;
  logic [5:0]  request_address;
  logic [15:0] request_data;
  logic        acknowledge;
  logic [1:0]  response_status;
  logic [15:0] response_data;

  // column banks
  logic                   bank_wen;
  logic [BANKS-1:0][6:0]  bank_waddr;
  logic [BANKS-1:0][63:0] bank_wdata;
  logic                   bank_ren;
  logic [6:0]             bank_raddr;
  logic [BANKS-1:0][63:0] bank_rdata;
  logic [1:0]             slot_filled;
  logic [1:0]             slot_release;

  // lane groups
  logic                   advance;
  logic                   take;
  logic                   reader_valid;
  wfe_field_t [LANES-1:0] fields;
  logic                   grp_valid;
  wfe_lane_t [LANES-1:0]  lanes;
  logic [LANES-1:0][7:0]  prefix_sum;

  // packer, length tracker and record buffer
  logic         desc_room;
  logic         desc_valid;
  wfe_desc_t    desc;
  logic         desc_pop;
  logic         wr_en;
  logic [8:0]   wr_window;
  logic [255:0] wr_data;
  logic [9:0]   free_window;
  logic [14:0]  wr_pos;
  logic [9:0]   open_window;
  logic [255:0] open_bytes;
  logic         rd_en;
  logic [8:0]   rd_window;
  logic         rd_grant;
  logic [255:0] rd_data;

  // output
  logic         slice_room;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [31:0]  beat_keep;
  logic         beat_last;

  // unit states for STATUS.idle
  logic ingest_empty;
  logic reader_empty;
  logic lanes_empty;
  logic packer_empty;
  logic length_empty;
  logic aligner_empty;
  logic slice_empty;

  // the stream handshakes are gated with the main reset, so it asserts at a clk edge
  wfe_reset_sync #(
    .CLOCKED_ASSERT (1'b1)
  ) u_main_reset (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (main_rst_n_synchronised)
  );

  wfe_reset_sync u_ring_reset (
    .clk    (ring_clk),
    .arst_n (ring_rst_n),
    .rst_n  (ring_rst_n_synchronised)
  );

  // the pins drive the resets in test mode so that capture is controllable
  assign rst_n_sync = test_mode ? rst_n : main_rst_n_synchronised;
  assign ring_rst_n_sync = test_mode ? ring_rst_n : ring_rst_n_synchronised;

  assign rst = ~rst_n_sync;
  assign ring_rst = ~ring_rst_n_sync;

  // stream handshakes closed by the synchronised main reset in every mode, so that they change only at clk edges
  logic ingest_ready;
  logic slice_valid;
  assign s_axis_tready = ingest_ready & main_rst_n_synchronised;
  assign m_axis_tvalid = slice_valid & main_rst_n_synchronised;

  // register ring
  wfe_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .scan_en         (scan_en),
    .main_rst_n      (rst_n_sync),
    .ring_node_id    (ring_node_id),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_status (response_status),
    .response_data   (response_data)
  );

  wfe_regs u_regs (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_status (response_status),
    .response_data   (response_data),
    .idle            (idle),
    .error_set       (error_set),
    .batch_sent      (batch_sent),
    .enable          (enable),
    .rows            (rows),
    .columns         (columns),
    .group_enable    (group_enable),
    .group_first     (group_first),
    .group_last      (group_last),
    .group_field     (group_field),
    .desc_cfg        (desc_cfg)
  );

  assign idle = ingest_empty & reader_empty & lanes_empty & packer_empty & length_empty & aligner_empty & slice_empty;

  // input stream and column banks
  wfe_ingest u_ingest (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (ingest_ready),
    .enable        (enable),
    .rows          (rows),
    .columns       (columns),
    .bank_wen      (bank_wen),
    .bank_waddr    (bank_waddr),
    .bank_wdata    (bank_wdata),
    .slot_filled   (slot_filled),
    .slot_release  (slot_release),
    .error_set     (error_set),
    .empty         (ingest_empty)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    wfe_bank u_bank (
      .clk   (clk),
      .wen   (bank_wen),
      .waddr (bank_waddr[b]),
      .wdata (bank_wdata[b]),
      .ren   (bank_ren),
      .raddr (bank_raddr),
      .rdata (bank_rdata[b])
    );
  end

  wfe_row_reader u_reader (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .advance      (advance),
    .rows         (rows),
    .columns      (columns),
    .slot_filled  (slot_filled),
    .slot_release (slot_release),
    .bank_ren     (bank_ren),
    .bank_raddr   (bank_raddr),
    .bank_rdata   (bank_rdata),
    .grp_valid    (reader_valid),
    .fields       (fields),
    .empty        (reader_empty)
  );

  // encode lanes
  wfe_lanes u_lanes (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .advance      (advance),
    .grp_valid_in (reader_valid),
    .fields       (fields),
    .desc_cfg     (desc_cfg),
    .group_enable (group_enable),
    .group_first  (group_first),
    .group_last   (group_last),
    .columns      (columns),
    .grp_valid    (grp_valid),
    .lanes        (lanes),
    .prefix_sum   (prefix_sum),
    .empty        (lanes_empty)
  );

  assign take = grp_valid & advance;

  // packer, length tracker and record buffer
  wfe_packer u_packer (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .grp_valid   (grp_valid),
    .lanes       (lanes),
    .prefix_sum  (prefix_sum),
    .desc_room   (desc_room),
    .advance     (advance),
    .wr_en       (wr_en),
    .wr_window   (wr_window),
    .wr_data     (wr_data),
    .free_window (free_window),
    .wr_pos      (wr_pos),
    .open_window (open_window),
    .open_bytes  (open_bytes),
    .empty       (packer_empty)
  );

  wfe_length u_length (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .take        (take),
    .lanes       (lanes),
    .group_field (group_field),
    .desc_room   (desc_room),
    .desc_valid  (desc_valid),
    .desc        (desc),
    .desc_pop    (desc_pop),
    .empty       (length_empty)
  );

  wfe_record_buffer u_record_buffer (
    .clk       (clk),
    .rst       (rst),
    .wr_en     (wr_en),
    .wr_window (wr_window),
    .wr_data   (wr_data),
    .rd_en     (rd_en),
    .rd_window (rd_window),
    .rd_grant  (rd_grant),
    .rd_data   (rd_data)
  );

  // output aligner and slice
  wfe_aligner u_aligner (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .desc_valid  (desc_valid),
    .desc        (desc),
    .desc_pop    (desc_pop),
    .wr_pos      (wr_pos),
    .open_window (open_window),
    .open_bytes  (open_bytes),
    .rd_en       (rd_en),
    .rd_window   (rd_window),
    .rd_grant    (rd_grant),
    .rd_data     (rd_data),
    .free_window (free_window),
    .slice_room  (slice_room),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_keep   (beat_keep),
    .beat_last   (beat_last),
    .empty       (aligner_empty)
  );

  wfe_out_slice u_out_slice (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_last     (beat_last),
    .slice_room    (slice_room),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (slice_valid),
    .m_axis_tready (m_axis_tready),
    .batch_sent    (batch_sent),
    .empty         (slice_empty)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
