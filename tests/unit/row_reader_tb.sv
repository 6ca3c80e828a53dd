`timescale 1ns/1ps

module row_reader_tb;
  import wfe_pkg::*;

  localparam int BATCHES = 3;
  localparam int LATENCY_LIMIT = 6;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   advance = 1'b1;
  logic [5:0]             rows = 6'd32;
  logic [3:0]             columns = 4'd15;
  logic [1:0]             slot_filled = 2'b00;
  logic [1:0]             slot_release;
  logic                   bank_ren;
  logic [6:0]             bank_raddr;
  logic [BANKS-1:0][63:0] bank_rdata;
  logic                   grp_valid;
  wfe_field_t [LANES-1:0] fields;
  logic                   empty;

  logic                   bank_wen = 1'b0;
  logic [BANKS-1:0][6:0]  bank_waddr = '0;
  logic [BANKS-1:0][63:0] bank_wdata = '0;

  wfe_row_reader dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .advance      (advance),
    .rows         (rows),
    .columns      (columns),
    .slot_filled  (slot_filled),
    .slot_release (slot_release),
    .bank_ren     (bank_ren),
    .bank_raddr   (bank_raddr),
    .bank_rdata   (bank_rdata),
    .grp_valid    (grp_valid),
    .fields       (fields),
    .empty        (empty)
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

  always #0.5 clk = ~clk;

  int errors = 0;
  int cycle = 0;
  bit checking = 1'b1;
  int pair_first = 0;
  int stall_percent = 0;
  int batch_serial = 0;

  // expected stream, one entry per field in reading order
  int  expect_batch[$];
  int  expect_row[$];
  int  expect_column[$];
  int  expect_rows[$];
  int  expect_columns[$];

  // per run figures
  int groups_seen;
  int first_group_cycle;
  int last_group_cycle;
  int bubbles;
  int worst_latency;
  int read_cycle [2][32][2];
  int current_read_slot;

  function automatic logic [63:0] field_value(int batch, int row, int column);
    logic [31:0] mix;
    mix = 32'(batch * 40503 + row * 977 + column * 131) ^ 32'h5a3c_96e1;
    return {16'(batch), 8'(row), 8'(column), mix};
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (stall_percent > 0) begin
      advance <= ($urandom_range(99) >= stall_percent);
    end else begin
      advance <= 1'b1;
    end
  end

  // bank reads seen by the macros, for the latency figure
  always @(posedge clk) begin
    if (!rst && bank_ren) begin
      read_cycle[bank_raddr[6]][bank_raddr[5:1]][bank_raddr[0]] <= cycle;
    end
  end

  // slot release back to the writer
  always @(posedge clk) begin
    if (!rst) begin
      for (int s = 0; s < 2; s++) begin
        if (slot_release[s]) begin
          if (!slot_filled[s]) begin
            fail($sformatf("release of slot %0d that is not filled", s));
          end
          slot_filled[s] <= 1'b0;
        end
      end
    end
  end

  // group checker
  always @(posedge clk) begin
    if (!rst && checking && grp_valid && advance) begin
      int count;
      int limit;
      int batch;
      int row;
      count = 0;
      for (int i = 0; i < LANES; i++) begin
        if (fields[i].valid) begin
          count = i + 1;
        end
      end
      for (int i = 0; i < count; i++) begin
        if (!fields[i].valid) begin
          fail("valid lanes are not contiguous from lane 0");
        end
      end
      if (count == 0) begin
        fail("group without a valid lane");
      end
      if (expect_batch.size() < count) begin
        fail("more fields than expected");
      end else begin
        // grouping rule
        batch = expect_batch[0];
        row = expect_row[0];
        if (expect_columns[0] >= LANES) begin
          limit = 0;
          for (int i = 0; i < LANES && i < expect_batch.size(); i++) begin
            if (expect_batch[i] == batch) begin
              limit = i + 1;
            end
          end
        end else begin
          if (expect_column[0] != 0) begin
            fail("narrow group does not start a row");
          end
          limit = expect_columns[0];
        end
        if (count != limit) begin
          fail($sformatf("group of %0d fields, expected %0d (batch %0d row %0d column %0d)", count, limit, batch,
                         row, expect_column[0]));
        end
        for (int i = 0; i < count; i++) begin
          logic [63:0] value;
          logic        row_last;
          logic        batch_last;
          value = field_value(expect_batch[0], expect_row[0], expect_column[0]);
          row_last = expect_column[0] == expect_columns[0] - 1;
          batch_last = row_last && expect_row[0] == expect_rows[0] - 1;
          if (fields[i].value !== value) begin
            fail($sformatf("lane %0d value %h, expected batch %0d row %0d column %0d", i, fields[i].value,
                           expect_batch[0], expect_row[0], expect_column[0]));
          end
          if (fields[i].column !== 4'(expect_column[0])) begin
            fail($sformatf("lane %0d column %0d, expected %0d", i, fields[i].column, expect_column[0]));
          end
          if (fields[i].row_first !== (expect_column[0] == 0)) begin
            fail($sformatf("lane %0d row_first wrong", i));
          end
          if (fields[i].row_last !== row_last) begin
            fail($sformatf("lane %0d row_last wrong", i));
          end
          if (fields[i].batch_last !== batch_last) begin
            fail($sformatf("lane %0d batch_last wrong", i));
          end
          if (row_last) begin
            int half;
            int latency;
            half = (expect_columns[0] > 8) ? 1 : 0;
            latency = cycle - read_cycle[expect_batch[0] % 2][expect_row[0]][half];
            if (stall_percent == 0 && latency > worst_latency) begin
              worst_latency = latency;
            end
          end
          void'(expect_batch.pop_front());
          void'(expect_row.pop_front());
          void'(expect_column.pop_front());
          void'(expect_rows.pop_front());
          void'(expect_columns.pop_front());
        end
      end
      if (groups_seen == 0) begin
        first_group_cycle = cycle;
      end else if (cycle != last_group_cycle + 1) begin
        bubbles = bubbles + cycle - last_group_cycle - 1;
      end
      groups_seen++;
      last_group_cycle = cycle;
    end
  end

  // a column beat writes every bank once, as the ingest unit does
  task automatic write_batch(int batch, int slot, int batch_rows, int batch_columns);
    for (int c = 0; c < batch_columns; c++) begin
      for (int g = 0; g < (batch_rows + 7) / 8; g++) begin
        @(negedge clk);
        bank_wen = 1'b1;
        for (int b = 0; b < BANKS; b++) begin
          int row;
          row = 8 * g + ((b - c + 16) % 8);
          bank_waddr[b] = {1'(slot), 5'(row), 1'(c / 8)};
          bank_wdata[b] = field_value(batch, row, c);
        end
      end
    end
    @(negedge clk);
    bank_wen = 1'b0;
  endtask

  task automatic queue_batch(int batch, int batch_rows, int batch_columns);
    for (int r = 0; r < batch_rows; r++) begin
      for (int c = 0; c < batch_columns; c++) begin
        expect_batch.push_back(batch);
        expect_row.push_back(r);
        expect_column.push_back(c);
        expect_rows.push_back(batch_rows);
        expect_columns.push_back(batch_columns);
      end
    end
  endtask

  task automatic wait_slot_free(int slot);
    while (slot_filled[slot]) begin
      @(negedge clk);
    end
  endtask

  // three batches: the first two are made ready together, the third as soon as a slot frees
  task automatic run_shape(int batch_rows, int batch_columns, int stalls, output int run_bubbles,
                           output int run_latency);
    int first_slot;
    int timeout;
    stall_percent = stalls;
    wait_until_empty();
    @(negedge clk);
    rows = 6'(batch_rows);
    columns = 4'(batch_columns);
    groups_seen = 0;
    bubbles = 0;
    worst_latency = 0;
    first_slot = batch_serial % 2;
    pair_first = batch_serial;
    pair_bubbles = 0;
    pair_groups = 0;
    write_batch(batch_serial, first_slot, batch_rows, batch_columns);
    write_batch(batch_serial + 1, 1 - first_slot, batch_rows, batch_columns);
    queue_batch(batch_serial, batch_rows, batch_columns);
    queue_batch(batch_serial + 1, batch_rows, batch_columns);
    @(negedge clk);
    slot_filled = 2'b11;
    wait_slot_free(first_slot);
    write_batch(batch_serial + 2, first_slot, batch_rows, batch_columns);
    queue_batch(batch_serial + 2, batch_rows, batch_columns);
    @(negedge clk);
    slot_filled[first_slot] = 1'b1;
    batch_serial = batch_serial + BATCHES;
    timeout = 0;
    while (expect_batch.size() != 0 && timeout < 20000) begin
      @(negedge clk);
      timeout++;
    end
    if (expect_batch.size() != 0) begin
      fail($sformatf("rows %0d columns %0d: %0d fields never arrived", batch_rows, batch_columns, expect_batch.size()));
      expect_batch.delete();
      expect_row.delete();
      expect_column.delete();
      expect_rows.delete();
      expect_columns.delete();
    end
    run_bubbles = bubbles;
    run_latency = worst_latency;
  endtask

  task automatic wait_until_empty();
    int timeout;
    timeout = 0;
    while ((!empty || slot_filled != 2'b00) && timeout < 1000) begin
      @(negedge clk);
      timeout++;
    end
    if (timeout >= 1000) begin
      fail("reader never became empty");
    end
  endtask

  // bubbles inside the first two batches are the reader's own; the third may wait for its data
  int full_rate_bubbles;
  int latency_worst;

  initial begin
    int run_bubbles;
    int run_latency;
    int first_two;
    full_rate_bubbles = 0;
    latency_worst = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    for (int c = 1; c <= 15; c++) begin
      for (int r = 1; r <= 32; r++) begin
        run_shape(r, c, 0, run_bubbles, run_latency);
        // at five and six lanes a row of 9 to 11 columns needs more than one read per group
        first_two = 0;
        if (c >= LANES && !(LANES > 4 && c >= 9 && c <= 11)) begin
          first_two = check_full_rate(r, c);
        end
        full_rate_bubbles += first_two;
        if (run_latency > latency_worst) begin
          latency_worst = run_latency;
        end
        if (run_latency > LATENCY_LIMIT) begin
          fail($sformatf("rows %0d columns %0d: last field waited %0d cycles after its read", r, c, run_latency));
        end
      end
    end

    // the same shapes with the pipeline held at random
    for (int c = 1; c <= 15; c++) begin
      for (int r = 1; r <= 32; r += 7) begin
        run_shape(r, c, 30, run_bubbles, run_latency);
      end
    end

    // reset in the middle of a batch, then a clean batch
    stall_percent = 0;
    checking = 1'b0;
    @(negedge clk);
    rows = 6'd32;
    columns = 4'd15;
    write_batch(batch_serial, batch_serial % 2, 32, 15);
    @(negedge clk);
    slot_filled[batch_serial % 2] = 1'b1;
    repeat (40) @(negedge clk);
    rst = 1'b1;
    slot_filled = 2'b00;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    checking = 1'b1;
    batch_serial = 0;
    @(negedge clk);
    if (!empty) begin
      fail("reader not empty after reset");
    end
    run_shape(5, 9, 0, run_bubbles, run_latency);

    $display("row reader: %0d bubbles at full rate, worst read to output %0d cycles", full_rate_bubbles,
             latency_worst);
    if (full_rate_bubbles != 0) begin
      fail("groups missed a cycle at a column count of at least LANES");
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  // the first two batches were ready together, so their groups must follow each other
  // without a gap; check_full_rate runs after them and reads the gap count kept below
  int pair_bubbles;
  int pair_groups;
  int pair_last;

  always @(posedge clk) begin
    if (!rst && grp_valid && advance && stall_percent == 0) begin
      if (fields[0].value[63:48] == 16'(pair_first) || fields[0].value[63:48] == 16'(pair_first + 1)) begin
        if (pair_groups != 0 && cycle != pair_last + 1) begin
          pair_bubbles = pair_bubbles + cycle - pair_last - 1;
        end
        pair_groups++;
        pair_last = cycle;
      end
    end
  end

  function automatic int check_full_rate(int batch_rows, int batch_columns);
    int result;
    result = pair_bubbles;
    if (pair_bubbles != 0) begin
      $display("rows %0d columns %0d: %0d bubbles in %0d groups", batch_rows, batch_columns, pair_bubbles, pair_groups);
    end
    pair_bubbles = 0;
    pair_groups = 0;
    return result;
  endfunction

  initial begin
    #2000000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
