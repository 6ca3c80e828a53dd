module wfe_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         request,
  input  logic         request_write,
  input  logic [5:0]   request_address,
  input  logic [15:0]  request_data,
  output logic         acknowledge,
  output logic [1:0]   response_status,
  output logic [15:0]  response_data,
  input  logic         idle,
  input  logic         error_set,
  input  logic         batch_sent,
  output logic         enable,
  output logic [5:0]   rows,
  output logic [3:0]   columns,
  output logic         group_enable,
  output logic [3:0]   group_first,
  output logic [3:0]   group_last,
  output logic [3:0]   group_field,
  output logic [89:0]  desc_cfg
);

  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;

  // request handshake
  logic        request_sync;
  logic        request_seen;
  logic        request_rise;
  logic        pending;
  logic        capture_gated_clk;
  logic        frame_write;
  logic [5:0]  frame_address;
  logic [15:0] frame_data;

  // access decode
  logic        address_ctrl;
  logic        address_batch;
  logic        address_group;
  logic        address_status;
  logic        address_desc;
  logic [3:0]  desc_index;
  logic        config_open;
  logic        batch_ok;
  logic        desc_ok;
  logic        write_ctrl;
  logic        write_batch;
  logic        write_group;
  logic        write_status;
  logic        accepted;
  logic [15:0] read_value;
  logic        response_gated_clk;

  // registers
  logic        input_error;
  logic [7:0]  batches;
  logic        batch_gated_clk;
  logic        group_gated_clk;
  logic        count_gated_clk;
  logic [5:0]  desc_table [15];

  // the synchroniser resets to 1, so a request still high from before a reset is not served
  wfe_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b1;
      pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_sync;
      pending <= request_rise;
      if (pending) begin
        acknowledge <= request_sync;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign request_rise = request_sync & ~request_seen;

  // the ring holds the frame stable while its request is high
  wfe_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (request_rise),
    .test_enable (scan_en),
    .gated_clk   (capture_gated_clk)
  );

  always_ff @(posedge capture_gated_clk) begin
    frame_write <= request_write;
    frame_address <= request_address;
    frame_data <= request_data;
  end

  // decode
  assign address_ctrl = frame_address == 6'h00;
  assign address_batch = frame_address == 6'h01;
  assign address_group = frame_address == 6'h02;
  assign address_status = frame_address == 6'h03;
  assign address_desc = (frame_address[5:4] == 2'b01) & (frame_address[3:0] != 4'hf);
  assign desc_index = frame_address[3:0];

  assign config_open = ~enable & idle;
  assign batch_ok = (frame_data[5:0] != 6'd0) & (frame_data[5:0] <= 6'd32) & (frame_data[11:8] != 4'd0);
  assign desc_ok = frame_data[5:4] != 2'b11;

  assign write_ctrl = pending & frame_write & address_ctrl;
  assign write_batch = pending & frame_write & address_batch & config_open & batch_ok;
  assign write_group = pending & frame_write & address_group & config_open;
  assign write_status = pending & frame_write & address_status;

  always_comb begin
    if (frame_write) begin
      accepted = address_ctrl | address_status | (config_open & ((address_batch & batch_ok) | address_group | (address_desc & desc_ok)));
    end else begin
      accepted = 1'b1;
    end
  end

  always_comb begin
    read_value = 16'd0;
    if (address_ctrl) begin
      read_value = {15'd0, enable};
    end
    if (address_batch) begin
      read_value = {4'd0, columns, 2'd0, rows};
    end
    if (address_group) begin
      read_value = {group_field, group_last, group_first, 3'd0, group_enable};
    end
    if (address_status) begin
      read_value = {batches, 6'd0, input_error, idle};
    end
    if (address_desc) begin
      read_value = {10'd0, desc_cfg[6 * desc_index +: 6]};
    end
  end

  wfe_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (pending),
    .test_enable (scan_en),
    .gated_clk   (response_gated_clk)
  );

  always_ff @(posedge response_gated_clk) begin
    response_status <= accepted ? STATUS_DONE : STATUS_REFUSED;
    response_data <= frame_write ? frame_data : read_value;
  end

  // CTRL and STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      input_error <= 1'b0;
    end else begin
      if (write_ctrl) begin
        enable <= frame_data[0];
      end
      if (error_set) begin
        input_error <= 1'b1;
      end else if (write_status & frame_data[1]) begin
        input_error <= 1'b0;
      end
    end
  end

  wfe_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (batch_sent | rst),
    .test_enable (scan_en),
    .gated_clk   (count_gated_clk)
  );

  always_ff @(posedge count_gated_clk) begin
    if (rst) begin
      batches <= 8'd0;
    end else begin
      batches <= batches + 8'd1;
    end
  end

  // BATCH
  wfe_clock_gate u_batch_gate (
    .clk         (clk),
    .enable      (write_batch | rst),
    .test_enable (scan_en),
    .gated_clk   (batch_gated_clk)
  );

  always_ff @(posedge batch_gated_clk) begin
    if (rst) begin
      rows <= 6'd32;
      columns <= 4'd15;
    end else begin
      rows <= frame_data[5:0];
      columns <= frame_data[11:8];
    end
  end

  // GROUP
  wfe_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (write_group | rst),
    .test_enable (scan_en),
    .gated_clk   (group_gated_clk)
  );

  always_ff @(posedge group_gated_clk) begin
    if (rst) begin
      group_enable <= 1'b0;
      group_first <= 4'd0;
      group_last <= 4'd0;
      group_field <= 4'd0;
    end else begin
      group_enable <= frame_data[0];
      group_first <= frame_data[7:4];
      group_last <= frame_data[11:8];
      group_field <= frame_data[15:12];
    end
  end

  // DESC c, six bits each
  for (genvar c = 0; c < 15; c++) begin : g_desc
    always_ff @(posedge clk) begin
      if (rst) begin
        desc_table[c] <= {2'd0, 4'(c + 1)};
      end else if (pending & frame_write & address_desc & config_open & desc_ok & (desc_index == 4'(c))) begin
        desc_table[c] <= frame_data[5:0];
      end
    end

    assign desc_cfg[6 * c +: 6] = desc_table[c];
  end

endmodule
