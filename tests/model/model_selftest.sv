module model_selftest;
  import wfe_model_pkg::*;

  int errors = 0;

  function automatic void expect_equal(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      $display("mismatch: %s got 0x%0h, expected 0x%0h", what, got, want);
      errors++;
    end
  endfunction

  function automatic void expect_bytes(input string what, input byte_queue_t got, input byte_queue_t want);
    if (got.size() != want.size()) begin
      $display("mismatch: %s has %0d bytes, expected %0d", what, got.size(), want.size());
      errors++;
      return;
    end
    for (int i = 0; i < want.size(); i++)
      if (got[i] != want[i]) begin
        $display("mismatch: %s byte %0d is 0x%02h, expected 0x%02h", what, i, got[i], want[i]);
        errors++;
      end
  endfunction

  initial begin
    wfe_registers registers;
    wfe_banks banks;
    wfe_record record;
    wfe_record records[$];
    logic [63:0] values[MAX_COLUMNS];
    logic [63:0] value;
    byte_queue_t encoded;
    bit unknown;

    // zigzag check values
    expect_equal("zigzag(-1)", zigzag(-64'sd1), 64'd1);
    expect_equal("zigzag(-2)", zigzag(-64'sd2), 64'd3);
    expect_equal("zigzag(1)", zigzag(64'd1), 64'd2);
    expect_equal("zigzag(0)", zigzag(64'd0), 64'd0);
    expect_equal("zigzag(-2^63)", zigzag(64'h8000_0000_0000_0000), 64'hFFFF_FFFF_FFFF_FFFF);
    expect_equal("zigzag(2^63-1)", zigzag(64'h7FFF_FFFF_FFFF_FFFF), 64'hFFFF_FFFF_FFFF_FFFE);
    expect_equal("unzigzag(3)", unzigzag(64'd3), -64'sd2);

    // varint length at every 7-bit boundary
    for (int k = 1; k <= 9; k++) begin
      value = 64'd1 << (7 * k);
      expect_equal($sformatf("varint_size(2^%0d - 1)", 7 * k), varint_size(value - 1), k);
      expect_equal($sformatf("varint_size(2^%0d)", 7 * k), varint_size(value), k + 1);
      encoded.delete();
      append_varint(encoded, value - 1);
      expect_equal($sformatf("bytes of 2^%0d - 1", 7 * k), encoded.size(), k);
    end
    expect_equal("varint_size(0)", varint_size(64'd0), 1);
    expect_equal("varint_size(2^64 - 1)", varint_size(64'hFFFF_FFFF_FFFF_FFFF), 10);
    encoded.delete();
    append_varint(encoded, 64'd300);
    expect_bytes("varint(300)", encoded, '{8'hAC, 8'h02});
    encoded.delete();
    append_varint(encoded, 64'hFFFF_FFFF_FFFF_FFFF);
    expect_bytes("varint(2^64 - 1)", encoded,
                 '{8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'h01});

    // fields
    expect_bytes("signed -1 as field 1", encode_field(1, ENCODING_SIGNED, -64'sd1), '{8'h08, 8'h01});
    expect_bytes("unsigned 150 as field 1", encode_field(1, ENCODING_UNSIGNED, 64'd150), '{8'h08, 8'h96, 8'h01});
    expect_bytes("fixed64 as field 15", encode_field(15, ENCODING_FIXED64, 64'h0102_0304_0506_0708),
                 '{8'h79, 8'h08, 8'h07, 8'h06, 8'h05, 8'h04, 8'h03, 8'h02, 8'h01});
    for (int length = 2; length <= 11; length++) begin
      value = value_for_length(ENCODING_UNSIGNED, length, 64'h1234_5678_9ABC_DEF1 * length);
      expect_equal($sformatf("unsigned field of %0d bytes", length), field_length(ENCODING_UNSIGNED, value), length);
      value = value_for_length(ENCODING_SIGNED, length, 64'h0FED_CBA9_8765_4321 * length);
      expect_equal($sformatf("signed field of %0d bytes", length), field_length(ENCODING_SIGNED, value), length);
    end

    // three columns with columns 1 and 2 grouped as field 4, from 150 unsigned (08 96 01), -2 signed (10 03)
    // and 1 fixed64 (19 01 00 00 00 00 00 00 00)
    registers = new();
    registers.columns = 3;
    registers.desc_encoding[1] = ENCODING_SIGNED;
    registers.desc_encoding[2] = ENCODING_FIXED64;
    registers.group_enable = 1;
    registers.group_first = 1;
    registers.group_last = 2;
    registers.group_field = 4;
    values = '{default: 64'd0};
    values[0] = 64'd150;
    values[1] = -64'sd2;
    values[2] = 64'd1;
    record = encode_record(registers, values);
    expect_bytes("record with a group", record.bytes,
                 '{8'h10, 8'h08, 8'h96, 8'h01, 8'h22, 8'h0B, 8'h10, 8'h03,
                   8'h19, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    expect_equal("prefix length", record.prefix_length, 1);
    expect_equal("header start", record.header_start, 4);
    expect_equal("header length", record.header_length, 2);

    // group clipped to the batch, with the last column beyond C-1 and then the first
    registers.group_last = 9;
    record = encode_record(registers, values);
    expect_equal("clipped group header start", record.header_start, 4);
    registers.group_first = 3;
    record = encode_record(registers, values);
    expect_equal("group past the last column", record.header_start, -1);
    expect_equal("record without group", record.bytes.size(), 1 + 3 + 2 + 9);

    // longest record: 15 fields of 11 bytes in one group, 3-byte header, 168 bytes behind a 2-byte prefix
    registers = new();
    registers.group_enable = 1;
    registers.group_first = 0;
    registers.group_last = 14;
    registers.group_field = 9;
    values = '{default: 64'hFFFF_FFFF_FFFF_FFFF};
    record = encode_record(registers, values);
    expect_equal("longest record size", record.bytes.size(), 170);
    expect_equal("longest record prefix length", record.prefix_length, 2);
    expect_equal("longest record prefix byte 0", record.bytes[0], 8'hA8);
    expect_equal("longest record prefix byte 1", record.bytes[1], 8'h01);
    expect_equal("longest record header start", record.header_start, 2);
    expect_equal("longest record header tag", record.bytes[2], 8'h4A);
    expect_equal("longest record header length byte 0", record.bytes[3], 8'hA5);
    expect_equal("longest record header length byte 1", record.bytes[4], 8'h01);
    expect_equal("longest record first field tag", record.bytes[5], 8'h08);

    // registers
    registers = new();
    expect_equal("BATCH after reset", registers.read(ADDRESS_BATCH, 1), 16'h0F20);
    expect_equal("DESC 4 after reset", registers.read(ADDRESS_DESC + 4, 1), 16'h0005);
    expect_equal("STATUS after reset", registers.read(ADDRESS_STATUS, 1), 16'h0001);
    expect_equal("BATCH rows 0 refused", registers.write(ADDRESS_BATCH, 16'h0F00, 1), RING_REFUSED);
    expect_equal("BATCH rows 33 refused", registers.write(ADDRESS_BATCH, 16'h0F21, 1), RING_REFUSED);
    expect_equal("BATCH columns 0 refused", registers.write(ADDRESS_BATCH, 16'h0020, 1), RING_REFUSED);
    expect_equal("BATCH 1 by 1 done", registers.write(ADDRESS_BATCH, 16'hF101, 1), RING_DONE);
    expect_equal("BATCH read", registers.read(ADDRESS_BATCH, 1), 16'h0101);
    expect_equal("DESC encoding 3 refused", registers.write(ADDRESS_DESC, 16'h0031, 1), RING_REFUSED);
    expect_equal("CTRL write", registers.write(ADDRESS_CTRL, 16'hFFFF, 1), RING_DONE);
    expect_equal("CTRL read", registers.read(ADDRESS_CTRL, 1), 16'h0001);
    expect_equal("GROUP refused while enabled", registers.write(ADDRESS_GROUP, 16'h1231, 1), RING_REFUSED);
    expect_equal("unassigned write refused", registers.write(6'h1F, 16'h0001, 1), RING_REFUSED);
    expect_equal("unassigned read", registers.read(6'h3F, 1), 16'h0000);
    void'(registers.write(ADDRESS_CTRL, 16'h0000, 1));
    expect_equal("GROUP refused while busy", registers.write(ADDRESS_GROUP, 16'h1231, 0), RING_REFUSED);
    expect_equal("ring read", ring_serve(ring_frame(0, 3'd2, RING_REQUEST, ADDRESS_BATCH, 16'h0), registers, 1),
                 ring_frame(0, 3'd2, RING_DONE, ADDRESS_BATCH, 16'h0101));

    // one column beat and one half-row read touch every bank once
    banks = new();
    for (int k = 0; k < MAX_ROWS; k++) begin
      bit beat_used[BANKS];
      bit read_used[BANKS];
      beat_used = '{default: 0};
      read_used = '{default: 0};
      for (int i = 0; i < 8; i++) begin
        beat_used[wfe_banks::bank_of(8 * (k % 4) + i, k % MAX_COLUMNS)] = 1;
        read_used[wfe_banks::bank_of(k, 8 * (k % 2) + i)] = 1;
      end
      foreach (beat_used[b])
        if (!beat_used[b] || !read_used[b]) begin
          $display("mismatch: bank %0d not touched exactly once (case %0d)", b, k);
          errors++;
        end
    end
    registers = new();
    registers.rows = 9;
    registers.columns = 2;
    for (int c = 0; c < 2; c++)
      for (int g = 0; g < 2; g++)
        banks.write_beat(1, c, g, {8{64'd100 * c + 64'd8 * g}} +
                                  {64'd7, 64'd6, 64'd5, 64'd4, 64'd3, 64'd2, 64'd1, 64'd0});
    encode_batch(registers, banks, 1, records, unknown);
    expect_equal("banks fully written", unknown, 0);
    expect_equal("rows encoded", records.size(), 9);
    expect_bytes("row 8", records[8].bytes, '{8'h04, 8'h08, 8'h08, 8'h10, 8'h6C});
    encode_batch(registers, banks, 0, records, unknown);
    expect_equal("other slot never written", unknown, 1);

    if (errors == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL (%0d mismatches)", errors);
    $finish;
  end

endmodule
