`timescale 1ns/1ps

module packer_tb;
  import wfe_pkg::*;

  localparam int GROUP_BYTES = 11 * LANES;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  grp_valid = 1'b0;
  wfe_lane_t [LANES-1:0] lanes = '0;
  logic [LANES-1:0][7:0] prefix_sum = '0;
  logic                  desc_room = 1'b1;
  logic                  advance;
  logic                  wr_en;
  logic [8:0]            wr_window;
  logic [255:0]          wr_data;
  logic [9:0]            free_window = '0;
  logic [14:0]           wr_pos;
  logic [9:0]            open_window;
  logic [255:0]          open_bytes;
  logic                  empty;

  wfe_packer dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .grp_valid(grp_valid),
    .lanes(lanes),
    .prefix_sum(prefix_sum),
    .desc_room(desc_room),
    .advance(advance),
    .wr_en(wr_en),
    .wr_window(wr_window),
    .wr_data(wr_data),
    .free_window(free_window),
    .wr_pos(wr_pos),
    .open_window(open_window),
    .open_bytes(open_bytes),
    .empty(empty)
  );

  always #0.5 clk = ~clk;

  // reference model
  byte unsigned stream[$];
  int           queue_len[$];
  int           placed;
  int           written;
  int           free_abs;
  logic         advance_model;
  logic         write_pending;
  int           write_window_pending;
  int           errors;
  int           holds;
  int           stalls;
  int           taken;
  int           cycles;
  int           full_cycles;
  int           writes;

  // stimulus state
  string        mode;
  int           length_mode;
  int           consumer_mode;
  int           stall_left;
  int           room_left;
  int           row_lengths[15];
  int           row_order[15];
  int           row_columns;
  int           field_index;
  int           batch_fields;
  logic         advance_last;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("packer_tb: cycle %0d: %s", cycles, what);
  endtask

  function automatic int random_length();
    case (length_mode)
      0: return $urandom_range(0, 11);
      1: return ($urandom_range(0, 3) == 0) ? $urandom_range(0, 11) : 11;
      2: return ($urandom_range(0, 4) == 0) ? $urandom_range(1, 11) : 0;
      default: return $urandom_range(2, 11);
    endcase
  endfunction

  task automatic shuffle_row();
    for (int i = row_columns - 1; i > 0; i--) begin
      int j;
      int t;
      j = $urandom_range(0, i);
      t = row_order[i];
      row_order[i] = row_order[j];
      row_order[j] = t;
    end
  endtask

  // loads the next group at the lanes' output, as the lane stage would
  task automatic next_group();
    int count;
    int sum;
    grp_valid = 1'b1;
    lanes = '0;
    if (mode == "r2") begin
      count = LANES;
    end else begin
      grp_valid = ($urandom_range(0, 9) != 0);
      count = ($urandom_range(0, 3) == 0) ? $urandom_range(1, LANES) : LANES;
    end
    sum = 0;
    for (int i = 0; i < LANES; i++) begin
      lanes[i].bytes = {$urandom(), $urandom(), $urandom()};
      if (i < count) begin
        int len;
        if (mode == "r2") begin
          len = row_lengths[row_order[field_index % row_columns]];
          field_index++;
          if (field_index == batch_fields) begin
            field_index = 0;
            if (length_mode == 1)
              shuffle_row();
          end
        end else begin
          len = random_length();
        end
        lanes[i].valid = 1'b1;
        lanes[i].len = 4'(len);
      end
      sum += lanes[i].len;
      prefix_sum[i] = 8'(sum);
    end
  endtask

  task automatic apply_reset();
    rst = 1'b1;
    grp_valid = 1'b0;
    lanes = '0;
    prefix_sum = '0;
    free_window = '0;
    desc_room = 1'b1;
    repeat (3) @(negedge clk);
    stream.delete();
    queue_len.delete();
    placed = 0;
    written = 0;
    free_abs = 0;
    advance_model = 1'b0;
    write_pending = 1'b0;
    holds = 0;
    stalls = 0;
    taken = 0;
    full_cycles = 0;
    writes = 0;
    stall_left = 0;
    room_left = 0;
    field_index = 0;
    advance_last = 1'b0;
    rst = 1'b0;
    advance_model = 1'b1;
  endtask

  // one cycle: check the outputs after the last edge, apply this cycle's inputs, advance the model
  task automatic step();
    int  fill;
    int  fill_eff;
    logic full;
    logic write;
    logic accept;
    @(negedge clk);
    cycles++;

    fill = placed - 32 * written;
    if (wr_pos !== 15'(placed))
      fail($sformatf("wr_pos %0d, expected %0d", wr_pos, placed % 32768));
    if (open_window !== 10'(written))
      fail($sformatf("open_window %0d, expected %0d", open_window, written % 1024));
    if (advance !== advance_model)
      fail($sformatf("advance %0b, expected %0b", advance, advance_model));
    if (empty !== (queue_len.size() == 0))
      fail($sformatf("empty %0b with %0d queued", empty, queue_len.size()));
    if (wr_en !== write_pending)
      fail($sformatf("wr_en %0b, expected %0b", wr_en, write_pending));
    if (write_pending) begin
      if (wr_window !== 9'(write_window_pending))
        fail($sformatf("wr_window %0d, expected %0d", wr_window, write_window_pending % 512));
      for (int i = 0; i < 32; i++)
        if (wr_data[8*i +: 8] !== stream[32 * write_window_pending + i])
          fail($sformatf("window %0d byte %0d: %02x, expected %02x", write_window_pending, i,
                         wr_data[8*i +: 8], stream[32 * write_window_pending + i]));
    end
    for (int i = 0; i < 32 && i < fill; i++)
      if (open_bytes[8*i +: 8] !== stream[32 * written + i])
        fail($sformatf("open byte %0d: %02x, expected %02x", i, open_bytes[8*i +: 8],
                       stream[32 * written + i]));

    // upstream moves only on advance
    if (advance_last)
      next_group();
    advance_last = advance;

    if (mode == "r2") begin
      desc_room = 1'b1;
    end else begin
      if (room_left > 0) begin
        room_left--;
        desc_room = 1'b0;
      end else begin
        desc_room = 1'b1;
        if ($urandom_range(0, 99) == 0)
          room_left = $urandom_range(1, 20);
      end
    end

    case (consumer_mode)
      0: free_abs = written;
      1: if (free_abs < written && $urandom_range(0, 1) == 0)
        free_abs++;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
        end else begin
          while (free_abs < written && $urandom_range(0, 3) != 0)
            free_abs++;
          if ($urandom_range(0, 499) == 0)
            stall_left = $urandom_range(500, 3000);
        end
      end
    endcase
    free_window = 10'(free_abs);

    // model of the coming edge
    full = (written - free_abs == 512);
    write = (fill >= 32) && !full;
    fill_eff = write ? fill - 32 : fill;
    accept = (queue_len.size() > 0) && (fill_eff + queue_len[0] <= STAGE_BYTES);
    if (queue_len.size() > 0 && !accept && !full)
      holds++;
    if (full)
      full_cycles++;
    if (!advance_model)
      stalls++;

    write_pending = write;
    write_window_pending = written;
    if (write) begin
      written++;
      writes++;
    end
    if (accept) begin
      placed += queue_len[0];
      void'(queue_len.pop_front());
    end

    if (grp_valid && advance_model) begin
      int sum;
      sum = 0;
      for (int i = 0; i < LANES; i++)
        for (int b = 0; b < int'(lanes[i].len); b++) begin
          stream.push_back(lanes[i].bytes[8*b +: 8]);
          sum++;
        end
      if (sum != int'(prefix_sum[LANES-1]))
        fail("stimulus prefix sum");
      queue_len.push_back(sum);
      taken++;
    end
    advance_model = desc_room && (queue_len.size() <= 1);
  endtask

  task automatic run(input string run_mode, input int lengths, input int consumer, input int length_cycles,
                     input logic check_holds);
    int start_errors;
    start_errors = errors;
    mode = run_mode;
    length_mode = lengths;
    consumer_mode = consumer;
    apply_reset();
    for (int i = 0; i < length_cycles; i++)
      step();
    $display("packer_tb: %s lengths %0d consumer %0d: %0d cycles, %0d groups, %0d bytes, %0d windows, %0d full, %0d holds, %0d stalls, %0d errors",
             run_mode, lengths, consumer, length_cycles, taken, stream.size(), writes, full_cycles, holds,
             stalls, errors - start_errors);
    if (check_holds && (holds != 0 || stalls != 0))
      fail($sformatf("%s: %0d holds and %0d stall cycles with room in the buffer", run_mode, holds, stalls));
  endtask

  initial begin
    int seed;
    errors = 0;
    cycles = 0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    // four 11-byte fields, one fixed64 and 2-byte fields: 23 bytes a cycle at four lanes, and
    // 15 columns above four lanes to stay below the 32 bytes a cycle that the output can take
    row_columns = (LANES <= 4) ? 12 : 15;
    for (int i = 0; i < row_columns; i++) begin
      row_lengths[i] = (i < 4) ? 11 : ((i == 4) ? 9 : 2);
      row_order[i] = i;
    end
    batch_fields = row_columns * 32;

    run("random", 0, 0, 20000, 1'b0);
    run("random", 0, 1, 20000, 1'b0);
    run("random", 1, 2, 60000, 1'b0);
    run("random", 2, 2, 40000, 1'b0);
    run("random", 3, 2, 60000, 1'b0);
    run("r2", 0, 0, 20000, 1'b1);
    run("r2", 1, 0, 20000, 1'b1);
    run("r2", 1, 2, 40000, 1'b0);

    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
