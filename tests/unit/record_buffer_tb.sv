`timescale 1ns/1ps

module record_buffer_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         wr_en = 1'b0;
  logic [8:0]   wr_window = '0;
  logic [255:0] wr_data = '0;
  logic         rd_en = 1'b0;
  logic [8:0]   rd_window = '0;
  logic         rd_grant;
  logic [255:0] rd_data;

  wfe_record_buffer dut (
    .clk(clk),
    .rst(rst),
    .wr_en(wr_en),
    .wr_window(wr_window),
    .wr_data(wr_data),
    .rd_en(rd_en),
    .rd_window(rd_window),
    .rd_grant(rd_grant),
    .rd_data(rd_data)
  );

  always #0.5 clk = ~clk;

  logic [255:0] memory [512];
  logic [511:0] known;
  logic         read_pending;
  logic [255:0] read_expected;
  int           errors;
  int           reads;
  int           refused;
  int           writes;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("record_buffer_tb: %s", what);
  endtask

  function automatic logic [255:0] random_window();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom();
    return value;
  endfunction

  initial begin
    int seed;
    errors = 0;
    reads = 0;
    refused = 0;
    writes = 0;
    known = '0;
    read_pending = 1'b0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst = 1'b0;

    for (int cycle = 0; cycle < 200000; cycle++) begin
      logic granted;
      @(negedge clk);

      // data of the read granted in the cycle before
      if (read_pending && rd_data !== read_expected)
        fail($sformatf("read data %h, expected %h", rd_data, read_expected));
      read_pending = 1'b0;

      // mostly alternating writes, as the packer makes them, with random reads
      wr_en = ($urandom_range(0, 3) != 0);
      if ($urandom_range(0, 7) == 0)
        wr_window = 9'($urandom());
      else
        wr_window = wr_window + 9'd1;
      wr_data = random_window();
      rd_en = ($urandom_range(0, 2) != 0);
      rd_window = 9'($urandom());
      if ($urandom_range(0, 3) == 0)
        rd_window = wr_window;
      else if ($urandom_range(0, 3) == 0)
        rd_window = wr_window ^ 9'h1;
      #0.1;

      granted = rd_en && !(wr_en && (wr_window[0] == rd_window[0]));
      if (rd_grant !== granted)
        fail($sformatf("rd_grant %0b, expected %0b", rd_grant, granted));
      if (granted && known[rd_window]) begin
        read_pending = 1'b1;
        read_expected = memory[rd_window];
        reads++;
      end
      if (rd_en && !granted)
        refused++;
      if (wr_en) begin
        memory[wr_window] = wr_data;
        known[wr_window] = 1'b1;
        writes++;
      end
    end

    $display("record_buffer_tb: %0d writes, %0d checked reads, %0d reads refused, %0d errors",
             writes, reads, refused, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
