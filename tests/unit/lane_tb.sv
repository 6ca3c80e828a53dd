`timescale 1ns/1ps

module lane_tb;
  import wfe_pkg::*;

  localparam int ENCODING_UNSIGNED = 0;
  localparam int ENCODING_SIGNED = 1;
  localparam int ENCODING_FIXED = 2;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   advance = 1'b1;
  logic                   grp_valid_in = 1'b0;
  wfe_field_t [LANES-1:0] fields = '0;
  logic [15*6-1:0]        desc_cfg = '0;
  logic                   group_enable = 1'b0;
  logic [3:0]             group_first = 4'd0;
  logic [3:0]             group_last = 4'd0;
  logic [3:0]             columns = 4'd15;
  logic                   grp_valid;
  wfe_lane_t [LANES-1:0]  lanes;
  logic [LANES-1:0][7:0]  prefix_sum;
  logic                   empty;

  wfe_lanes dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .advance      (advance),
    .grp_valid_in (grp_valid_in),
    .fields       (fields),
    .desc_cfg     (desc_cfg),
    .group_enable (group_enable),
    .group_first  (group_first),
    .group_last   (group_last),
    .columns      (columns),
    .grp_valid    (grp_valid),
    .lanes        (lanes),
    .prefix_sum   (prefix_sum),
    .empty        (empty)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  int checked = 0;
  int stall_percent = 0;

  // expected lane outputs, one group per entry
  wfe_lane_t [LANES-1:0] expect_lanes[$];

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %s", message);
    end
  endtask

  // reference encoder, written from the record format rather than from the RTL
  function automatic void encode(input logic [63:0] value, input int encoding, input int field_number,
                                 output logic [87:0] bytes, output int length);
    logic [63:0] number;
    bytes = '0;
    if (encoding == ENCODING_FIXED) begin
      bytes[7:0] = 8'(field_number * 8 + 1);
      for (int k = 0; k < 8; k++) begin
        bytes[8 * (k + 1) +: 8] = value[8 * k +: 8];
      end
      length = 9;
    end else begin
      bytes[7:0] = 8'(field_number * 8);
      if (encoding == ENCODING_SIGNED) begin
        number = (value << 1) ^ 64'($signed(value) >>> 63);
      end else begin
        number = value;
      end
      length = 1;
      do begin
        logic [7:0] group;
        group = {1'b0, number[6:0]};
        number = number >> 7;
        if (number != 0) begin
          group[7] = 1'b1;
        end
        bytes[8 * length +: 8] = group;
        length++;
      end while (number != 0);
    end
  endfunction

  function automatic int descriptor_field(int column);
    return desc_cfg[6 * column +: 4];
  endfunction

  function automatic int descriptor_encoding(int column);
    return desc_cfg[6 * column + 4 +: 2];
  endfunction

  // advance changes on the falling edge, so it is stable around every rising edge
  always @(negedge clk) begin
    if (stall_percent > 0) begin
      advance <= ($urandom_range(99) >= stall_percent);
    end else begin
      advance <= 1'b1;
    end
  end

  // checker on the second-stage outputs
  always @(posedge clk) begin
    if (!rst && grp_valid && advance) begin
      wfe_lane_t [LANES-1:0] expected;
      int sum;
      if (expect_lanes.size() == 0) begin
        fail("group out with none expected");
      end else begin
        expected = expect_lanes.pop_front();
        sum = 0;
        for (int i = 0; i < LANES; i++) begin
          sum += expected[i].len;
          if (lanes[i].valid !== expected[i].valid || lanes[i].len !== expected[i].len) begin
            fail($sformatf("lane %0d valid %b len %0d, expected valid %b len %0d", i, lanes[i].valid, lanes[i].len,
                           expected[i].valid, expected[i].len));
          end
          if (expected[i].valid) begin
            for (int b = 0; b < expected[i].len; b++) begin
              if (lanes[i].bytes[8 * b +: 8] !== expected[i].bytes[8 * b +: 8]) begin
                fail($sformatf("lane %0d byte %0d is %h, expected %h", i, b, lanes[i].bytes[8 * b +: 8],
                               expected[i].bytes[8 * b +: 8]));
              end
            end
          end
          if ({lanes[i].row_first, lanes[i].row_last, lanes[i].batch_last, lanes[i].in_group, lanes[i].group_first,
               lanes[i].group_last, lanes[i].is_zero} !==
              {expected[i].row_first, expected[i].row_last, expected[i].batch_last, expected[i].in_group,
               expected[i].group_first, expected[i].group_last, expected[i].is_zero}) begin
            fail($sformatf("lane %0d flags wrong", i));
          end
          if (prefix_sum[i] !== 8'(sum)) begin
            fail($sformatf("prefix sum %0d is %0d, expected %0d", i, prefix_sum[i], sum));
          end
        end
        checked++;
      end
    end
  end

  // one group of fields in, its expectation queued
  task automatic send_group(input logic [63:0] values [LANES], input int first_column, input int count);
    wfe_lane_t [LANES-1:0] expected;
    int limit;
    logic active;
    limit = (group_last < columns - 1) ? int'(group_last) : int'(columns) - 1;
    active = group_enable && (group_first <= limit);
    expected = '0;
    for (int i = 0; i < LANES; i++) begin
      wfe_field_t field;
      field = '0;
      if (i < count) begin
        int column;
        logic [87:0] bytes;
        int length;
        column = (first_column + i) % int'(columns);
        field.valid = 1'b1;
        field.value = values[i];
        field.column = 4'(column);
        field.row_first = column == 0;
        field.row_last = column == columns - 1;
        field.batch_last = field.row_last && ($urandom_range(3) == 0);
        encode(values[i], descriptor_encoding(column), descriptor_field(column), bytes, length);
        expected[i].valid = 1'b1;
        expected[i].len = 4'(length);
        expected[i].bytes = bytes;
        expected[i].row_first = field.row_first;
        expected[i].row_last = field.row_last;
        expected[i].batch_last = field.batch_last;
        expected[i].in_group = active && column >= group_first && column <= limit;
        expected[i].group_first = expected[i].in_group && column == group_first;
        expected[i].group_last = expected[i].in_group && column == limit;
        expected[i].is_zero = values[i] == 64'd0;
      end
      fields[i] = field;
    end
    grp_valid_in = 1'b1;
    expect_lanes.push_back(expected);
    @(posedge clk);
    while (!advance) begin
      @(posedge clk);
    end
    @(negedge clk);
    grp_valid_in = 1'b0;
    fields = '0;
  endtask

  task automatic set_descriptor(int column, int field_number, int encoding);
    desc_cfg[6 * column +: 6] = {2'(encoding), 4'(field_number)};
  endtask

  task automatic drain();
    int timeout;
    timeout = 0;
    while (expect_lanes.size() != 0 && timeout < 1000) begin
      @(negedge clk);
      timeout++;
    end
    if (expect_lanes.size() != 0) begin
      fail("groups lost in the lanes");
    end
  endtask

  // fixed checks, each value alone in lane 0
  task automatic check_one(input logic [63:0] value, input int encoding, input logic [87:0] bytes, input int length);
    logic [63:0] values [LANES];
    logic [87:0] reference_bytes;
    int reference_length;
    for (int i = 0; i < LANES; i++) begin
      values[i] = 64'd0;
    end
    values[0] = value;
    set_descriptor(0, 5, encoding);
    encode(value, encoding, 5, reference_bytes, reference_length);
    if (reference_length != length) begin
      fail($sformatf("reference length %0d for %h, expected %0d", reference_length, value, length));
    end
    for (int b = 0; b < length; b++) begin
      if (reference_bytes[8 * b +: 8] != bytes[8 * b +: 8]) begin
        fail($sformatf("reference byte %0d for %h is %h, expected %h", b, value, reference_bytes[8 * b +: 8],
                       bytes[8 * b +: 8]));
      end
    end
    send_group(values, 0, 1);
  endtask

  initial begin
    logic [63:0] values [LANES];
    repeat (3) @(negedge clk);
    rst = 1'b0;
    columns = 4'd15;
    for (int c = 0; c < 15; c++) begin
      set_descriptor(c, c + 1, ENCODING_UNSIGNED);
    end

    // zigzag: -1 -> 1, -2 -> 3, 1 -> 2, -2^63 -> 2^64 - 1
    check_one(-64'sd1, ENCODING_SIGNED, {8'h01, 8'h28}, 2);
    check_one(-64'sd2, ENCODING_SIGNED, {8'h03, 8'h28}, 2);
    check_one(64'd1, ENCODING_SIGNED, {8'h02, 8'h28}, 2);
    check_one(64'h8000_0000_0000_0000, ENCODING_SIGNED, {8'h01, {9{8'hff}}, 8'h28}, 11);
    check_one(64'h7fff_ffff_ffff_ffff, ENCODING_SIGNED, {8'h01, {8{8'hff}}, 8'hfe, 8'h28}, 11);
    check_one(64'd0, ENCODING_SIGNED, {8'h00, 8'h28}, 2);

    // varint lengths on both sides of every seven-bit boundary
    check_one(64'd0, ENCODING_UNSIGNED, {8'h00, 8'h28}, 2);
    check_one(64'd127, ENCODING_UNSIGNED, {8'h7f, 8'h28}, 2);
    check_one(64'd128, ENCODING_UNSIGNED, {8'h01, 8'h80, 8'h28}, 3);
    check_one(64'd300, ENCODING_UNSIGNED, {8'h02, 8'hac, 8'h28}, 3);
    for (int k = 1; k <= 9; k++) begin
      logic [87:0] bytes;
      int length;
      values[0] = (64'd1 << (7 * k)) - 64'd1;
      encode(values[0], ENCODING_UNSIGNED, 5, bytes, length);
      if (length != k + 1) begin
        fail($sformatf("reference length %0d for 2^%0d - 1", length, 7 * k));
      end
      check_one(values[0], ENCODING_UNSIGNED, bytes, k + 1);
      values[0] = 64'd1 << (7 * k);
      encode(values[0], ENCODING_UNSIGNED, 5, bytes, length);
      if (length != k + 2) begin
        fail($sformatf("reference length %0d for 2^%0d", length, 7 * k));
      end
      check_one(values[0], ENCODING_UNSIGNED, bytes, k + 2);
    end
    check_one(64'hffff_ffff_ffff_ffff, ENCODING_UNSIGNED, {8'h01, {9{8'hff}}, 8'h28}, 11);

    // fixed64, little-endian
    check_one(64'h0123_4567_89ab_cdef, ENCODING_FIXED, {64'h0123_4567_89ab_cdef, 8'h29}, 9);
    check_one(64'd0, ENCODING_FIXED, {64'd0, 8'h29}, 9);
    check_one(64'hffff_ffff_ffff_ffff, ENCODING_FIXED, {64'hffff_ffff_ffff_ffff, 8'h29}, 9);
    drain();

    // mixed groups with random descriptors, group ranges, widths and stalls
    for (int pass = 0; pass < 4; pass++) begin
      stall_percent = (pass % 2 == 1) ? 35 : 0;
      for (int trial = 0; trial < 400; trial++) begin
        int first_column;
        int count;
        drain();
        columns = 4'($urandom_range(15, 1));
        group_enable = $urandom_range(1);
        group_first = 4'($urandom_range(15));
        group_last = 4'($urandom_range(15));
        for (int c = 0; c < 15; c++) begin
          set_descriptor(c, $urandom_range(15, 1), $urandom_range(2));
        end
        for (int g = 0; g < 8; g++) begin
          first_column = $urandom_range(int'(columns) - 1);
          count = $urandom_range(LANES, 1);
          for (int i = 0; i < LANES; i++) begin
            case ($urandom_range(4))
              0: values[i] = 64'd0;
              1: values[i] = 64'($urandom_range(255));
              2: values[i] = -64'($urandom_range(300));
              3: values[i] = 64'd1 << $urandom_range(63);
              default: values[i] = {$urandom(), $urandom()};
            endcase
          end
          send_group(values, first_column, count);
          if ($urandom_range(3) == 0) begin
            @(negedge clk);
          end
        end
      end
    end
    drain();
    repeat (4) @(negedge clk);
    if (!empty) begin
      fail("lanes not empty after the last group");
    end

    $display("lanes: %0d groups checked", checked);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
