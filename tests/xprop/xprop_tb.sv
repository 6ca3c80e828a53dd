`timescale 1ns/1ps

module xprop_tb;

  localparam real RESET_NS = 50.0;
  localparam int CHECK_CYCLES = 2000;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [511:0] s_axis_tdata = 'x;
  logic [6:0]   s_axis_tuser = 'x;
  logic         s_axis_tlast = 1'bx;
  logic         s_axis_tvalid = 1'bx;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'bx;
  logic         ring_in_valid = 1'bx;
  logic [27:0]  ring_in_data = 'x;
  logic         ring_out_valid;
  logic [27:0]  ring_out_data;
  logic [2:0]   ring_node_id = 'x;
  // the test controls are mode straps, held at their functional values from power-up
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = 'x;
  logic [7:0]   scan_out;

  localparam int OUTPUTS = 5;
  string names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tkeep", "ring_out_valid"};
  int unknown_cycles [OUTPUTS] = '{0, 0, 0, 0, 0};
  int unknown_outputs = 0;
  string unknown_names = "";

  wfe dut (.*);

  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  always #5 ring_clk = ~ring_clk;

  task automatic check(int index, logic [31:0] value);
    if ($isunknown(value)) begin
      if (unknown_cycles[index] == 0) begin
        $display("%.3f ns: %s first unknown", $realtime, names[index]);
        unknown_outputs++;
      end
      unknown_cycles[index]++;
    end
  endtask

  // payloads stay unknown after reset, held only by their valid signals
  initial begin
    #(RESET_NS);
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_node_id = 3'd2;
    scan_in = '0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check(0, 32'(s_axis_tready));
      check(1, 32'(m_axis_tvalid));
      check(2, 32'(m_axis_tlast));
      check(3, m_axis_tkeep);
      check(4, 32'(ring_out_valid));
    end

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("%s unknown in %0d of %0d cycles", names[index], unknown_cycles[index], CHECK_CYCLES);
        unknown_names = {unknown_names, " ", names[index]};
      end
    end
    if (unknown_outputs == 0) begin
      $display("XPROP PASS no control output unknown in %0d cycles after reset", CHECK_CYCLES);
    end else begin
      $display("XPROP FAIL unknown after reset:%s", unknown_names);
    end
    $finish;
  end

endmodule
