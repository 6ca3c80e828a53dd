`timescale 1ns/1ps

module latency_tb;
  import wfe_pkg::*;

  int limit = 11;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  always #0.4705 clk = ~clk;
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
  logic         ring_in_valid = 0;
  logic [27:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [27:0]  ring_out_data;
  logic [7:0]   scan_out;

  wfe dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_node_id(3'd0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // one register access over the ring
  task automatic ring_access(input logic write, input logic [5:0] address, input logic [15:0] data);
    int waited;
    // inputs change on the falling edge, clear of the sampling edge
    @(negedge ring_clk);
    ring_in_data <= {write, 3'd0, 2'd0, address, data};
    ring_in_valid <= 1;
    @(negedge ring_clk);
    ring_in_valid <= 0;
    waited = 0;
    do begin
      @(posedge ring_clk);
      waited++;
    end while (!(ring_out_valid && ring_out_data[21:16] == address) && waited < 100);
    if (!ring_out_valid || ring_out_data[23:22] != 2'd1) begin
      $display("LATENCY FAIL: ring access to 0x%0h answered %b status %0d", address, ring_out_valid, ring_out_data[23:22]);
      $finish;
    end
  endtask

  // batches and their expected records
  typedef struct {
    int rows;
    int columns;
    logic [63:0] values [32][15];
  } batch_t;

  batch_t batches [$];
  int record_length [$];
  int record_batch [$];
  int record_row [$];

  function automatic int varint_size(input logic [63:0] value);
    int size = 1;
    for (int k = 1; k < 10; k++)
      if ((value >> (7 * k)) != 0)
        size = k + 1;
    return size;
  endfunction

  // unsigned varint value of exactly this many value bytes
  function automatic logic [63:0] value_of_size(input int bytes, input int seed);
    logic [63:0] value;
    if (bytes >= 10)
      value = 64'h8000_0000_0000_0000 | 64'(seed);
    else
      value = (64'd1 << (7 * (bytes - 1))) | 64'(seed & 3);
    return value;
  endfunction

  task automatic add_batch(input int rows, input int columns, input int field_bytes [15], input int first_row_bytes [15]);
    batch_t batch;
    batch.rows = rows;
    batch.columns = columns;
    for (int r = 0; r < rows; r++) begin
      int body = 0;
      for (int c = 0; c < columns; c++) begin
        int bytes = (r == 0 && first_row_bytes[c] != 0) ? first_row_bytes[c] : field_bytes[c];
        batch.values[r][c] = value_of_size(bytes - 1, r * 16 + c);
        body += 1 + varint_size(batch.values[r][c]);
      end
      record_length.push_back(varint_size(64'(body)) + body);
      record_batch.push_back(batches.size());
      record_row.push_back(r);
    end
    batches.push_back(batch);
  endtask

  // input side
  task automatic send_batch(input int index);
    batch_t batch = batches[index];
    int groups = (batch.rows + 7) / 8;
    for (int c = 0; c < batch.columns; c++) begin
      for (int g = 0; g < groups; g++) begin
        for (int i = 0; i < 8; i++)
          s_axis_tdata[64*i +: 64] <= (8 * g + i < batch.rows) ? batch.values[8 * g + i][c] : 64'd0;
        s_axis_tuser <= {1'(index % 2), 4'(c), 2'(g)};
        s_axis_tlast <= (c == batch.columns - 1) && (g == groups - 1);
        s_axis_tvalid <= 1;
        forever begin
          logic ready = s_axis_tready;
          @(negedge clk);
          if (ready)
            break;
        end
      end
    end
    s_axis_tvalid <= 0;
    s_axis_tlast <= 0;
  endtask

  // monitors
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  longint last_read [$];
  int reads_seen [2] = '{0, 0};
  int slot_batch [2] = '{0, 1};

  always @(posedge clk) begin
    if (rst_n && dut.bank_ren) begin
      logic slot;
      logic [4:0] row;
      logic half;
      int index;
      int halves;
      slot = dut.bank_raddr[6];
      row = dut.bank_raddr[5:1];
      half = dut.bank_raddr[0];
      index = slot_batch[slot];
      if (index < batches.size()) begin
        halves = (batches[index].columns > 8) ? 2 : 1;
        if (32'(half) == halves - 1) begin
          int record;
          record = 0;
          for (int k = 0; k < index; k++)
            record += batches[k].rows;
          record += 32'(row);
          while (last_read.size() <= record)
            last_read.push_back(-1);
          last_read[record] = cycle;
          if (32'(row) == batches[index].rows - 1)
            slot_batch[slot] += 2;
        end
      end
    end
  end

  longint first_byte [$];
  longint last_byte [$];
  longint bytes_out = 0;
  int worst = 0;
  int counted = 0;
  int missing = 0;

  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid) begin
      int count;
      longint start;
      count = $countones(m_axis_tkeep);
      start = 0;
      for (int k = 0; k < record_length.size(); k++) begin
        if (start >= bytes_out && start < bytes_out + count && first_byte.size() == k)
          first_byte.push_back(cycle);
        if (start + record_length[k] > bytes_out && start + record_length[k] <= bytes_out + count && last_byte.size() == k)
          last_byte.push_back(cycle);
        start += record_length[k];
      end
      bytes_out <= bytes_out + count;
    end
  end

  int fields_11 [15] = '{11, 11, 11, 11, 11, 11, 11, 11, 11, 11, 11, 11, 11, 11, 11};
  int none [15] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
  int pattern [15] = '{11, 7, 10, 11, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
  int record_28 [15] = '{7, 7, 7, 7, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
  int mixed [15] = '{2, 11, 3, 9, 2, 11, 5, 2, 11, 4, 2, 9, 3, 11, 2};

  initial begin
    void'($value$plusargs("limit=%d", limit));

    // 15 columns of 11-byte fields, one row at a time
    for (int k = 0; k < 6; k++)
      add_batch(1, 15, fields_11, none);
    // 11, 7, 10, 11 after a 28-byte record
    for (int k = 0; k < 4; k++)
      add_batch(2, 4, pattern, record_28);
    // longer records after short ones, so first windows fall on both pairs
    for (int k = 0; k < 4; k++)
      add_batch(3, 15, mixed, none);
    for (int columns = 9; columns <= 11; columns++)
      add_batch(2, columns, fields_11, none);

    #50;
    rst_n = 1;
    ring_rst_n = 1;
    repeat (20) @(posedge ring_clk);
    for (int c = 0; c < 15; c++)
      ring_access(1, 6'h10 + 6'(c), 16'(c + 1));
    ring_access(1, 6'h00, 16'h0001);

    for (int b = 0; b < batches.size(); b++) begin
      ring_access(1, 6'h00, 16'h0000);
      repeat (4) @(posedge ring_clk);
      // batch shape changes only while the engine is idle
      ring_access(1, 6'h01, {4'd0, 4'(batches[b].columns), 2'd0, 6'(batches[b].rows)});
      ring_access(1, 6'h00, 16'h0001);
      @(negedge clk);
      send_batch(b);
      repeat (200) @(posedge clk);
    end

    for (int k = 0; k < record_length.size(); k++) begin
      int latency;
      if (k >= first_byte.size() || k >= last_read.size() || last_read[k] < 0) begin
        $display("LATENCY FAIL: record %0d (batch %0d row %0d) not seen (%0d first bytes, %0d reads, %0d bytes out)", k, record_batch[k], record_row[k], first_byte.size(), last_read.size(), bytes_out);
        missing++;
        continue;
      end
      if (k > 0 && last_byte[k - 1] > last_read[k])
        continue;
      latency = int'(first_byte[k] - last_read[k]);
      counted++;
      if (latency > worst)
        worst = latency;
      if (latency > limit)
        $display("record %0d (batch %0d row %0d): %0d cycles", k, record_batch[k], record_row[k], latency);
    end
    $display("FIGURE first_byte_latency %0d", worst);
    $display("records counted %0d of %0d", counted, record_length.size());
    if (worst > limit || counted == 0 || missing != 0)
      $display("LATENCY FAIL: worst %0d cycles, limit %0d", worst, limit);
    else
      $display("LATENCY PASS");
    $finish;
  end

  initial begin
    #2_000_000;
    $display("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
