`timescale 1ns/1ps

module length_tb;
  import wfe_pkg::*;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  take;
  wfe_lane_t [LANES-1:0] lanes = '0;
  logic [3:0]            group_field = 4'd1;
  logic                  desc_room;
  logic                  desc_valid;
  wfe_desc_t             desc;
  logic                  desc_pop = 1'b0;
  logic                  empty;

  wfe_length dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .take(take),
    .lanes(lanes),
    .group_field(group_field),
    .desc_room(desc_room),
    .desc_valid(desc_valid),
    .desc(desc),
    .desc_pop(desc_pop),
    .empty(empty)
  );

  always #0.5 clk = ~clk;

  // lane groups to send and descriptors expected, in order
  wfe_lane_t [LANES-1:0] group_lanes[$];
  wfe_desc_t expected[$];
  int        position;
  int        errors;
  int        cycles;
  int        received;
  int        full_cycles;
  int        max_outstanding;

  // stimulus controls
  logic      grp_valid = 1'b0;
  logic      advance = 1'b0;
  int        bubble_pct;
  int        consumer_mode;
  int        stall_left;

  assign take = grp_valid & advance;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("length_tb: cycle %0d: %s", cycles, what);
  endtask

  function automatic wfe_desc_t make_desc(input int start, input int bytes, input logic group,
                                          input int group_start, input int group_bytes,
                                          input logic last, input logic [3:0] field);
    wfe_desc_t d;
    int        length;
    length = bytes + (group ? ((group_bytes >= 128) ? 3 : 2) : 0);
    d.start = 15'(start);
    d.stop = 15'(start + bytes);
    if (length >= 128) begin
      d.prefix = {8'(length >> 7), 1'b1, 7'(length)};
      d.prefix_len = 2'd2;
    end else begin
      d.prefix = {8'h00, 8'(length)};
      d.prefix_len = 2'd1;
    end
    d.has_group = group;
    d.group_pos = group ? 15'(group_start) : 15'd0;
    if (group_bytes >= 128) begin
      d.header = {8'(group_bytes >> 7), 1'b1, 7'(group_bytes), 1'b0, field, 3'b010};
      d.header_len = 2'd3;
    end else begin
      d.header = {8'h00, 8'(group_bytes), 1'b0, field, 3'b010};
      d.header_len = 2'd2;
    end
    if (!group) begin
      d.header = '0;
      d.header_len = '0;
    end
    d.batch_last = last;
    return d;
  endfunction

  // one batch in the row reader's lane grouping, with its expected descriptors
  task automatic add_batch(input int rows, input int columns, input logic group_enable,
                           input int first, input int last, input logic [3:0] field,
                           input int length_mode);
    int        clipped;
    logic      active;
    wfe_lane_t fields[$];
    int        lengths[$];

    clipped = (last < columns - 1) ? last : columns - 1;
    active = group_enable && (first <= clipped);
    for (int r = 0; r < rows; r++) begin
      int   start;
      int   bytes;
      int   group_start;
      int   group_bytes;
      start = position;
      bytes = 0;
      group_start = 0;
      group_bytes = 0;
      for (int c = 0; c < columns; c++) begin
        wfe_lane_t lane;
        int        len;
        case (length_mode)
          0: len = $urandom_range(2, 11);
          1: len = 11;
          2: len = $urandom_range(0, 11);
          3: len = 0;
          4: len = (active && c >= first && c <= clipped) ? 0 : $urandom_range(2, 11);
          default: len = ($urandom_range(0, 2) == 0) ? 0 : $urandom_range(1, 11);
        endcase
        lane = '0;
        lane.valid = 1'b1;
        lane.len = 4'(len);
        lane.bytes = {$urandom(), $urandom(), $urandom()};
        lane.row_first = (c == 0);
        lane.row_last = (c == columns - 1);
        lane.batch_last = (c == columns - 1) && (r == rows - 1);
        lane.in_group = active && (c >= first) && (c <= clipped);
        lane.group_first = active && (c == first);
        lane.group_last = active && (c == clipped);
        lane.is_zero = (len == 0);
        if (lane.group_first)
          group_start = position;
        if (lane.in_group)
          group_bytes += len;
        position += len;
        bytes += len;
        fields.push_back(lane);
      end
      expected.push_back(make_desc(start, bytes, active, group_start, group_bytes, r == rows - 1, field));
    end

    // lanes of a group: LANES consecutive fields, or one row when the row is narrower
    while (fields.size() > 0) begin
      wfe_lane_t [LANES-1:0] g;
      int        n;
      n = (columns >= LANES) ? LANES : columns;
      for (int i = 0; i < LANES; i++) begin
        g[i] = '0;
        g[i].bytes = {$urandom(), $urandom(), $urandom()};
        if (i < n && fields.size() > 0)
          g[i] = fields.pop_front();
      end
      group_lanes.push_back(g);
    end
  endtask

  // fields that carry no meaning without a group are not compared
  function automatic logic same(input wfe_desc_t got, input wfe_desc_t want);
    if (!want.has_group) begin
      got.group_pos = '0;
      got.header = '0;
      got.header_len = '0;
    end
    return got === want;
  endfunction

  // the packer side: advance is a register
  always @(posedge clk) begin
    if (rst)
      advance <= 1'b0;
    else
      advance <= desc_room;
  end

  int   pushed;
  int   popped;
  int   in_flight;
  int   presented;
  int   taken;
  logic take_decided;
  logic pop_decided;
  logic advance_before;
  logic open_model;

  task automatic run(input int bubbles, input int consumer);
    bubble_pct = bubbles;
    consumer_mode = consumer;
    while (taken < group_lanes.size() || received < expected.size()) begin
      int   outstanding;
      logic ends;
      logic room_model;
      @(negedge clk);
      cycles++;

      // the edge that has just passed
      popped += pop_decided;
      pushed += in_flight;
      in_flight = 0;
      if (take_decided) begin
        ends = 1'b0;
        for (int i = 0; i < LANES; i++) begin
          if (lanes[i].valid && lanes[i].row_first)
            open_model = 1'b1;
          if (lanes[i].valid && lanes[i].row_last) begin
            ends = 1'b1;
            open_model = 1'b0;
          end
        end
        in_flight = ends;
        taken++;
      end

      outstanding = pushed - popped;
      if (outstanding > max_outstanding)
        max_outstanding = outstanding;
      if (outstanding > 16)
        fail($sformatf("%0d descriptors queued", outstanding));
      if (outstanding == 16)
        full_cycles++;
      if (desc_valid !== (outstanding > 0))
        fail($sformatf("desc_valid %0b with %0d queued", desc_valid, outstanding));
      if (empty !== (!take_decided && outstanding == 0 && !open_model))
        fail($sformatf("empty %0b with %0d queued, record open %0b", empty, outstanding, open_model));

      // the lane stage moves when advance was high in the cycle before
      if (advance_before) begin
        if (presented < group_lanes.size() && $urandom_range(0, 99) >= bubble_pct) begin
          grp_valid = 1'b1;
          for (int i = 0; i < LANES; i++)
            lanes[i] = group_lanes[presented][i];
          presented++;
        end else begin
          grp_valid = 1'b0;
          for (int i = 0; i < LANES; i++)
            lanes[i] = '0;
          lanes[0].bytes = {$urandom(), $urandom(), $urandom()};
        end
      end
      advance_before = advance;

      // the aligner side, with random gaps and long stalls
      case (consumer_mode)
        0: desc_pop = 1'b1;
        1: desc_pop = ($urandom_range(0, 2) == 0);
        default: begin
          if (stall_left > 0) begin
            stall_left--;
            desc_pop = 1'b0;
          end else begin
            desc_pop = ($urandom_range(0, 3) != 0);
            if ($urandom_range(0, 199) == 0)
              stall_left = $urandom_range(50, 400);
          end
        end
      endcase
      #0.1;

      take_decided = take;
      pop_decided = desc_valid & desc_pop;
      if (pop_decided) begin
        if (received >= expected.size())
          fail("descriptor beyond the expected ones");
        else if (!same(desc, expected[received]))
          fail($sformatf("record %0d: descriptor %h, expected %h", received, desc, expected[received]));
        received++;
      end
      room_model = ((pushed + in_flight) - (popped + pop_decided) <= 14);
      if (desc_room !== room_model)
        fail($sformatf("desc_room %0b, expected %0b", desc_room, room_model));

      if (cycles > 5000000) begin
        fail("watchdog");
        break;
      end
    end
    repeat (3) @(negedge clk);
    if (empty !== 1'b1)
      fail("not empty after the last record");
  endtask

  task automatic reset_all();
    rst = 1'b1;
    grp_valid = 1'b0;
    lanes = '0;
    repeat (3) @(negedge clk);
    group_lanes.delete();
    expected.delete();
    position = 0;
    received = 0;
    pushed = 0;
    popped = 0;
    in_flight = 0;
    presented = 0;
    taken = 0;
    take_decided = 1'b0;
    pop_decided = 1'b0;
    advance_before = 1'b0;
    open_model = 1'b0;
    desc_pop = 1'b0;
    full_cycles = 0;
    max_outstanding = 0;
    stall_left = 0;
    rst = 1'b0;
  endtask

  task automatic report(input string name, input int start_errors);
    $display("length_tb: %s: %0d records, %0d data bytes, %0d cycles with 16 queued, %0d errors",
             name, expected.size(), position, full_cycles, errors - start_errors);
  endtask

  initial begin
    int seed;
    int start_errors;
    errors = 0;
    cycles = 0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // records with and without groups, all widths
    start_errors = errors;
    reset_all();
    group_field = 4'd7;
    for (int c = 1; c <= 15; c++) begin
      add_batch(32, c, 1'b0, 0, 0, 4'd7, 0);
      add_batch(9, c, 1'b1, c / 3, c / 2, 4'd7, 0);
    end
    run(20, 1);
    report("widths", start_errors);

    // one-column groups and groups of every column
    start_errors = errors;
    reset_all();
    group_field = 4'd9;
    for (int c = 1; c <= 15; c++) begin
      add_batch(8, 15, 1'b1, c - 1, c - 1, 4'd9, 0);
      add_batch(8, c, 1'b1, 0, 14, 4'd9, 2);
      add_batch(4, c, 1'b1, c - 1, c + 3, 4'd9, 0);
      add_batch(4, c, 1'b1, c, 14, 4'd9, 0);
    end
    run(10, 0);
    report("groups", start_errors);

    // the longest records, 168 bytes with a two-byte prefix
    start_errors = errors;
    reset_all();
    group_field = 4'd15;
    add_batch(32, 15, 1'b1, 0, 14, 4'd15, 1);
    add_batch(32, 15, 1'b1, 3, 14, 4'd15, 1);
    add_batch(32, 15, 1'b0, 0, 0, 4'd15, 1);
    add_batch(32, 12, 1'b1, 0, 11, 4'd15, 1);
    run(0, 0);
    report("longest", start_errors);

    // empty groups and empty records
    start_errors = errors;
    reset_all();
    group_field = 4'd4;
    for (int c = 1; c <= 15; c++) begin
      add_batch(6, c, 1'b1, 0, c / 2, 4'd4, 4);
      add_batch(6, c, 1'b0, 0, 0, 4'd4, 3);
      add_batch(6, c, 1'b1, c / 2, 14, 4'd4, 3);
      add_batch(6, c, 1'b1, 0, 14, 4'd4, 5);
    end
    run(20, 1);
    report("empty", start_errors);

    // descriptor queue full: the aligner stalls while short records arrive
    start_errors = errors;
    reset_all();
    group_field = 4'd2;
    for (int b = 0; b < 40; b++)
      add_batch(32, $urandom_range(1, 3), 1'b0, 0, 0, 4'd2, 0);
    for (int b = 0; b < 20; b++)
      add_batch(32, $urandom_range(1, 15), $urandom_range(0, 1), $urandom_range(0, 14),
                $urandom_range(0, 14), 4'd2, $urandom_range(0, 5));
    run(5, 2);
    report("queue full", start_errors);
    if (full_cycles == 0)
      fail("the descriptor queue never filled");

    // random batches
    start_errors = errors;
    reset_all();
    group_field = 4'd11;
    for (int b = 0; b < 200; b++)
      add_batch($urandom_range(1, 32), $urandom_range(1, 15), $urandom_range(0, 1), $urandom_range(0, 14),
                $urandom_range(0, 14), 4'd11, $urandom_range(0, 5));
    run(15, 2);
    report("random", start_errors);

    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
