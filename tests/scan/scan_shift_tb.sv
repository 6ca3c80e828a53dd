`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_CYCLES = 96;

  logic       clock = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  int length [CHAINS];
  int inverted [CHAINS];
  int longest = 0;
  int errors [CHAINS];
  int failures = 0;

  // shift mode: both clocks in one phase, every input but the scan ports held
  wfe dut (
    .clk            (clock),
    .rst_n          (1'b1),
    .ring_clk       (clock),
    .ring_rst_n     (1'b1),
    .s_axis_tdata   ('0),
    .s_axis_tuser   ('0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .m_axis_tdata   (),
    .m_axis_tkeep   (),
    .m_axis_tlast   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .ring_node_id   ('0),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #5 clock = ~clock;

  // walking one at a different cycle in each chain, then alternating bits, then a run of ones
  function automatic logic pattern(int chain, int cycle);
    if (cycle < 40) begin
      return cycle == 8 + 3 * chain;
    end
    if (cycle < 72) begin
      return ((cycle + chain) % 2) == 1;
    end
    if (cycle < 80) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        $display("SCAN FAIL no length or inversion given for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      errors[chain] = 0;
    end

    // scan_out is sampled and scan_in changed 1 ns after each falling edge
    for (int cycle = 0; cycle < longest + PATTERN_CYCLES; cycle++) begin
      @(negedge clock);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = cycle - length[chain];
        if (source >= 0 && source < PATTERN_CYCLES) begin
          expected = pattern(chain, source) ^ inverted[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d: cycle %0d, bit %0d shifted in, scan_out %b, expected %b",
                       chain, cycle, source, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < PATTERN_CYCLES ? pattern(chain, cycle) : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain], PATTERN_CYCLES);
      if (errors[chain] != 0) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d of %0d chains shift wrongly", failures, CHAINS);
    end
    $finish;
  end

endmodule
