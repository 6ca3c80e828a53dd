module wfe_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,
  input  logic        main_rst_n,
  input  logic [2:0]  ring_node_id,
  input  logic        ring_in_valid,
  input  logic [27:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [27:0] ring_out_data,
  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [15:0] request_data,
  input  logic        acknowledge,
  input  logic [1:0]  response_status,
  input  logic [15:0] response_data
);

  localparam logic [1:0] STATUS_REQUEST = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;
  localparam logic [1:0] STATUS_UNAVAILABLE = 2'd3;

  // input register
  logic        in_valid;
  logic [27:0] in_frame;
  logic        in_gated_clk;

  // held frame and handshake
  logic        main_ready;
  logic        main_in_reset;
  logic        acknowledge_sync;
  logic        held;
  logic        answered;
  logic [25:0] held_frame;
  logic        held_gated_clk;
  logic [1:0]  answer_status;
  logic [15:0] answer_data;
  logic        answer_gated_clk;

  // per cycle decisions
  logic        for_this_node;
  logic        capture;
  logic        pass;
  logic [1:0]  pass_status;
  logic        finish;
  logic        send_held;
  logic        raise;
  logic [1:0]  held_status;
  logic [15:0] held_data;
  logic        out_load;
  logic [27:0] out_frame;
  logic        out_gated_clk;

  // crossings from the main domain
  // the ring reset leaves this synchroniser running, so that a request in the first cycle after a
  // ring reset sees the main domain's real state; it settles well within the minimum reset length
  wfe_sync #(
    .RESET_VALUE (1'b0)
  ) u_main_reset_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (main_rst_n),
    .q   (main_ready)
  );

  wfe_sync #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign main_in_reset = ~main_ready;

  // input register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  wfe_clock_gate u_in_gate (
    .clk         (ring_clk),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gated_clk   (in_gated_clk)
  );

  always_ff @(posedge in_gated_clk) begin
    in_frame <= ring_in_data;
  end

  // frame routing
  assign for_this_node = in_valid & (in_frame[26:24] == ring_node_id) & (in_frame[23:22] == STATUS_REQUEST);
  assign capture = for_this_node & ~main_in_reset & ~held;
  assign pass = in_valid & ~capture;

  always_comb begin
    if (!for_this_node) begin
      pass_status = in_frame[23:22];
    end else if (main_in_reset) begin
      pass_status = STATUS_UNAVAILABLE;
    end else begin
      pass_status = STATUS_REFUSED;
    end
  end

  // a new request waits for the acknowledge of the previous one to fall
  assign raise = ~main_in_reset & ~acknowledge_sync & ~answered & (capture | (held & ~request));
  assign finish = held & request & acknowledge_sync & ~main_in_reset;

  // a held frame that is ready in the same cycle as a passing frame waits a cycle
  assign send_held = held & (answered | main_in_reset) & ~pass;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      held <= 1'b0;
      answered <= 1'b0;
      request <= 1'b0;
    end else begin
      if (capture) begin
        held <= 1'b1;
      end else if (send_held) begin
        held <= 1'b0;
      end
      if (finish) begin
        answered <= 1'b1;
      end else if (send_held) begin
        answered <= 1'b0;
      end
      if (main_in_reset | finish) begin
        request <= 1'b0;
      end else if (raise) begin
        request <= 1'b1;
      end
    end
  end

  wfe_clock_gate u_held_gate (
    .clk         (ring_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (held_gated_clk)
  );

  always_ff @(posedge held_gated_clk) begin
    held_frame <= {in_frame[27:24], in_frame[21:0]};
  end

  assign request_write = held_frame[25];
  assign request_address = held_frame[21:16];
  assign request_data = held_frame[15:0];

  // the main side holds its answer while the acknowledge is high
  wfe_clock_gate u_answer_gate (
    .clk         (ring_clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (answer_gated_clk)
  );

  always_ff @(posedge answer_gated_clk) begin
    answer_status <= response_status;
    answer_data <= response_data;
  end

  // output register
  assign held_status = main_in_reset ? STATUS_UNAVAILABLE : answer_status;
  assign held_data = main_in_reset ? held_frame[15:0] : answer_data;
  assign out_load = pass | send_held;
  assign out_frame = pass ? {in_frame[27:24], pass_status, in_frame[21:0]} : {held_frame[25:22], held_status, held_frame[21:16], held_data};

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= out_load;
    end
  end

  wfe_clock_gate u_out_gate (
    .clk         (ring_clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    ring_out_data <= out_frame;
  end

endmodule
