`timescale 1ns/1ps

module reset_ports_tb;

  localparam int ROWS = 4;
  localparam int COLUMNS = 3;
  localparam int EDGES_IN_RESET = 8;

  int delays_ps [5] = '{60, 250, 470, 700, 880};

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  // 941 ps does not halve at 1 ps precision, so the high phase is 1 ps shorter
  initial forever begin
    #0.471 clk = 1;
    #0.470 clk = 0;
  end

  always #5.0 ring_clk = ~ring_clk;

  logic [511:0] s_axis_tdata = '0;
  logic [6:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 0;
  logic         s_axis_tvalid = 0;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 0;
  logic         ring_in_valid = 0;
  logic [27:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [27:0]  ring_out_data;
  logic [2:0]   ring_node_id = '0;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  wfe dut (.*);

  int failures = 0;
  int delay_ps;

  function automatic void fail(input string message);
    $display("RESET FAIL: delay %0d ps: %s", delay_ps, message);
    failures++;
  endfunction

  task automatic ring_write(input logic [5:0] address, input logic [15:0] data);
    int cycles = 0;
    @(negedge ring_clk);
    ring_in_data <= {1'b1, 3'd0, 2'd0, address, data};
    ring_in_valid <= 1;
    @(negedge ring_clk);
    ring_in_valid <= 0;
    do begin
      @(posedge ring_clk);
      cycles++;
    end while (!(ring_out_valid && ring_out_data[21:16] == address) && cycles < 100);
    if (!ring_out_valid || ring_out_data[23:22] != 2'd1) begin
      fail($sformatf("ring write to 0x%0h answered %b status %0d", address, ring_out_valid, ring_out_data[23:22]));
      $finish;
    end
  endtask

  // one beat a column, all rows in the first group, always into slot 0
  task automatic send_batch();
    for (int c = 0; c < COLUMNS; c++) begin
      for (int r = 0; r < 8; r++)
        s_axis_tdata[64*r +: 64] <= (r < ROWS) ? 64'(16 * r + c + 1) : 64'd0;
      s_axis_tuser <= {1'b0, 4'(c), 2'd0};
      s_axis_tlast <= c == COLUMNS - 1;
      s_axis_tvalid <= 1;
      @(posedge clk iff s_axis_tready);
      @(negedge clk);
    end
    s_axis_tvalid <= 0;
    s_axis_tlast <= 0;
  endtask

  // a batch held in slot 0 with the sink stalled, slot 1 open
  task automatic prime();
    ring_write(6'h01, {4'd0, 4'(COLUMNS), 2'd0, 6'(ROWS)});
    ring_write(6'h00, 16'h0001);
    @(negedge clk);
    send_batch();
    repeat (300) @(negedge clk);
    if (!(s_axis_tready && m_axis_tvalid)) begin
      fail($sformatf("engine not primed: s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
      $finish;
    end
  endtask

  // handshake watch, from the edge before the reset until its release
  logic watching = 0;
  realtime last_edge;
  int edges_low;
  int fall_edge [2];

  // the outputs are read before this edge's updates, as the neighbour's flops take them
  always @(posedge clk) begin
    last_edge = $realtime;
    if (watching && !rst_n) begin
      edges_low++;
      if (edges_low >= 3 && s_axis_tready)
        fail($sformatf("s_axis_tready high at %0.3f ns, clk edge %0d after rst_n fell", $realtime, edges_low));
      if (edges_low >= 3 && m_axis_tvalid)
        fail($sformatf("m_axis_tvalid high at %0.3f ns, clk edge %0d after rst_n fell", $realtime, edges_low));
    end
  end

  function automatic void moved(input int index, input string name, input logic value);
    if (!watching)
      return;
    if ($realtime != last_edge)
      fail($sformatf("%s went to %b at %0.3f ns, %0.0f ps after a clk edge, rst_n %b", name, value, $realtime,
                     ($realtime - last_edge) * 1000.0, rst_n));
    else if (!value && !rst_n && fall_edge[index] < 0)
      fall_edge[index] = edges_low;
  endfunction

  always @(s_axis_tready) moved(0, "s_axis_tready", s_axis_tready);
  always @(m_axis_tvalid) moved(1, "m_axis_tvalid", m_axis_tvalid);

  // rst_n falls between two clk edges, with the engine in mid-traffic
  task automatic reset_between_edges();
    int failures_before = failures;
    do
      @(posedge clk);
    while (!(s_axis_tready && m_axis_tvalid));
    edges_low = 0;
    fall_edge = '{-1, -1};
    watching = 1;
    #(real'(delay_ps) / 1000.0);
    rst_n = 0;
    repeat (EDGES_IN_RESET) @(posedge clk);
    #0.3;
    rst_n = 1;
    watching = 0;
    if (failures == failures_before)
      $display("delay %0d ps: s_axis_tready fell at clk edge %0d, m_axis_tvalid at clk edge %0d", delay_ps,
               fall_edge[0], fall_edge[1]);
    repeat (20) @(posedge ring_clk);
  endtask

  initial begin
    #50;
    rst_n = 1;
    ring_rst_n = 1;
    repeat (20) @(posedge ring_clk);

    foreach (delays_ps[i]) begin
      delay_ps = delays_ps[i];
      prime();
      reset_between_edges();
    end

    if (failures == 0)
      $display("RESET PASS: rst_n fell %0d, %0d, %0d, %0d and %0d ps after a clk edge; s_axis_tready and m_axis_tvalid moved only at clk edges and were low from the third edge",
               delays_ps[0], delays_ps[1], delays_ps[2], delays_ps[3], delays_ps[4]);
    else
      $display("RESET FAIL: %0d violations", failures);
    $finish;
  end

  initial begin
    #100_000;
    $display("RESET FAIL: watchdog");
    $finish;
  end

endmodule
