package wfe_model_pkg;

  typedef byte unsigned byte_queue_t[$];

  localparam int MAX_ROWS = 32;
  localparam int MAX_COLUMNS = 15;
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 128;

  localparam int ENCODING_UNSIGNED = 0;
  localparam int ENCODING_SIGNED = 1;
  localparam int ENCODING_FIXED64 = 2;

  localparam logic [5:0] ADDRESS_CTRL = 6'h00;
  localparam logic [5:0] ADDRESS_BATCH = 6'h01;
  localparam logic [5:0] ADDRESS_GROUP = 6'h02;
  localparam logic [5:0] ADDRESS_STATUS = 6'h03;
  localparam logic [5:0] ADDRESS_DESC = 6'h10;

  localparam logic [1:0] RING_REQUEST = 2'd0;
  localparam logic [1:0] RING_DONE = 2'd1;
  localparam logic [1:0] RING_REFUSED = 2'd2;
  localparam logic [1:0] RING_UNAVAILABLE = 2'd3;

  // value coding

  function automatic logic [63:0] zigzag(input logic [63:0] value);
    return (value << 1) ^ {64{value[63]}};
  endfunction

  function automatic logic [63:0] unzigzag(input logic [63:0] code);
    return (code >> 1) ^ {64{code[0]}};
  endfunction

  function automatic int varint_size(input logic [63:0] value);
    int size = 1;
    while (value > 64'd127) begin
      value = value >> 7;
      size++;
    end
    return size;
  endfunction

  function automatic void append_varint(ref byte_queue_t out, input logic [63:0] value);
    while (value > 64'd127) begin
      out.push_back({1'b1, value[6:0]});
      value = value >> 7;
    end
    out.push_back({1'b0, value[6:0]});
  endfunction

  function automatic byte unsigned field_tag(input int field, input int encoding);
    logic [7:0] tag;
    tag = {field[4:0], 3'd0};
    if (encoding == ENCODING_FIXED64)
      tag[2:0] = 3'd1;
    return tag;
  endfunction

  function automatic byte_queue_t encode_field(input int field, input int encoding, input logic [63:0] value);
    byte_queue_t out;
    out.push_back(field_tag(field, encoding));
    if (encoding == ENCODING_FIXED64) begin
      for (int i = 0; i < 8; i++)
        out.push_back(value[8*i +: 8]);
    end else if (encoding == ENCODING_SIGNED) begin
      append_varint(out, zigzag(value));
    end else begin
      append_varint(out, value);
    end
    return out;
  endfunction

  function automatic int field_length(input int encoding, input logic [63:0] value);
    if (encoding == ENCODING_FIXED64)
      return 9;
    if (encoding == ENCODING_SIGNED)
      return 1 + varint_size(zigzag(value));
    return 1 + varint_size(value);
  endfunction

  // a value whose field takes exactly length bytes (2 to 11, 9 only for fixed64)
  function automatic logic [63:0] value_for_length(input int encoding, input int length, input logic [63:0] noise);
    int digits;
    logic [63:0] low;
    logic [63:0] span;
    logic [63:0] code;
    if (encoding == ENCODING_FIXED64)
      return noise;
    digits = length - 1;
    if (digits < 1)
      digits = 1;
    if (digits > 10)
      digits = 10;
    low = (digits == 1) ? 64'd0 : (64'd1 << (7 * (digits - 1)));
    span = (digits == 10) ? (64'hFFFF_FFFF_FFFF_FFFF - low) : ((64'd1 << (7 * digits)) - low - 1);
    code = (span == 64'hFFFF_FFFF_FFFF_FFFF) ? noise : low + (noise % (span + 1));
    if (encoding == ENCODING_SIGNED)
      return unzigzag(code);
    return code;
  endfunction

  // pseudo-random source, identical on every simulator

  class wfe_random;
    logic [63:0] state;

    function new(input logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    // uniform in low..high
    function int range(input int low, input int high);
      logic [63:0] draw;
      if (high <= low)
        return low;
      draw = next();
      return low + int'(draw[62:0] % 63'(high - low + 1));
    endfunction

    function bit chance(input int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // register file

  class wfe_registers;
    bit enable;
    int rows;
    int columns;
    bit group_enable;
    int group_first;
    int group_last;
    int group_field;
    int desc_field[MAX_COLUMNS];
    int desc_encoding[MAX_COLUMNS];
    bit input_error;
    int batches_completed;

    function new();
      reset();
    endfunction

    function void reset();
      enable = 0;
      rows = 32;
      columns = 15;
      group_enable = 0;
      group_first = 0;
      group_last = 0;
      group_field = 0;
      for (int c = 0; c < MAX_COLUMNS; c++) begin
        desc_field[c] = c + 1;
        desc_encoding[c] = ENCODING_UNSIGNED;
      end
      input_error = 0;
      batches_completed = 0;
    endfunction

    function wfe_registers copy();
      wfe_registers other = new();
      other.enable = enable;
      other.rows = rows;
      other.columns = columns;
      other.group_enable = group_enable;
      other.group_first = group_first;
      other.group_last = group_last;
      other.group_field = group_field;
      other.desc_field = desc_field;
      other.desc_encoding = desc_encoding;
      other.input_error = input_error;
      other.batches_completed = batches_completed;
      return other;
    endfunction

    function bit is_assigned(input logic [5:0] address);
      return address <= ADDRESS_STATUS || (address >= ADDRESS_DESC && address < ADDRESS_DESC + MAX_COLUMNS);
    endfunction

    // written only while the engine is stopped and drained
    function bit is_configuration(input logic [5:0] address);
      return address == ADDRESS_BATCH || address == ADDRESS_GROUP ||
             (address >= ADDRESS_DESC && address < ADDRESS_DESC + MAX_COLUMNS);
    endfunction

    function bit value_allowed(input logic [5:0] address, input logic [15:0] data);
      if (address == ADDRESS_BATCH)
        return data[5:0] >= 1 && data[5:0] <= 32 && data[11:8] != 0;
      if (address >= ADDRESS_DESC && address < ADDRESS_DESC + MAX_COLUMNS)
        return data[5:4] != 2'd3;
      return is_assigned(address);
    endfunction

    function logic [1:0] write_status(input logic [5:0] address, input logic [15:0] data, input bit idle);
      if (!value_allowed(address, data))
        return RING_REFUSED;
      if (is_configuration(address) && (enable || !idle))
        return RING_REFUSED;
      return RING_DONE;
    endfunction

    function logic [1:0] write(input logic [5:0] address, input logic [15:0] data, input bit idle);
      logic [1:0] status;
      status = write_status(address, data, idle);
      if (status != RING_DONE)
        return status;
      if (address == ADDRESS_CTRL) begin
        enable = data[0];
      end else if (address == ADDRESS_BATCH) begin
        rows = int'(data[5:0]);
        columns = int'(data[11:8]);
      end else if (address == ADDRESS_GROUP) begin
        group_enable = data[0];
        group_first = int'(data[7:4]);
        group_last = int'(data[11:8]);
        group_field = int'(data[15:12]);
      end else if (address == ADDRESS_STATUS) begin
        if (data[1])
          input_error = 0;
      end else begin
        desc_field[address - ADDRESS_DESC] = int'(data[3:0]);
        desc_encoding[address - ADDRESS_DESC] = int'(data[5:4]);
      end
      return status;
    endfunction

    function logic [15:0] read(input logic [5:0] address, input bit idle);
      logic [15:0] data;
      data = '0;
      if (address == ADDRESS_CTRL) begin
        data[0] = enable;
      end else if (address == ADDRESS_BATCH) begin
        data[5:0] = 6'(rows);
        data[11:8] = 4'(columns);
      end else if (address == ADDRESS_GROUP) begin
        data[0] = group_enable;
        data[7:4] = 4'(group_first);
        data[11:8] = 4'(group_last);
        data[15:12] = 4'(group_field);
      end else if (address == ADDRESS_STATUS) begin
        data[0] = idle;
        data[1] = input_error;
        data[15:8] = 8'(batches_completed);
      end else if (address >= ADDRESS_DESC && address < ADDRESS_DESC + MAX_COLUMNS) begin
        data[3:0] = 4'(desc_field[address - ADDRESS_DESC]);
        data[5:4] = 2'(desc_encoding[address - ADDRESS_DESC]);
      end
      return data;
    endfunction

    function int group_end();
      return (group_last < columns - 1) ? group_last : columns - 1;
    endfunction

    function bit group_active();
      return group_enable && group_first <= group_end();
    endfunction
  endclass

  // ring frames

  function automatic logic [27:0] ring_frame(input bit write, input logic [2:0] node, input logic [1:0] status,
                                             input logic [5:0] address, input logic [15:0] data);
    return {write, node, status, address, data};
  endfunction

  function automatic bit ring_is_request(input logic [27:0] frame, input logic [2:0] node);
    return frame[26:24] == node && frame[23:22] == RING_REQUEST;
  endfunction

  // the frame that a served request returns with; a write also updates the registers
  function automatic logic [27:0] ring_serve(input logic [27:0] frame, wfe_registers registers, input bit idle);
    logic [1:0] status;
    logic [15:0] data;
    if (frame[27]) begin
      status = registers.write(frame[21:16], frame[15:0], idle);
      data = frame[15:0];
    end else begin
      status = RING_DONE;
      data = registers.read(frame[21:16], idle);
    end
    return {frame[27:24], status, frame[21:16], data};
  endfunction

  // column banks

  class wfe_banks;
    logic [63:0] word[BANKS][BANK_WORDS];
    bit known[BANKS][BANK_WORDS];

    function new();
      forget();
    endfunction

    // contents are undefined after power-up and after a reset that cut a write short
    function void forget();
      for (int b = 0; b < BANKS; b++)
        for (int a = 0; a < BANK_WORDS; a++) begin
          word[b][a] = '0;
          known[b][a] = 0;
        end
    endfunction

    static function int bank_of(input int row, input int column);
      return (row + column) % BANKS;
    endfunction

    static function int address_of(input int slot, input int row, input int column);
      return (slot % 2) * 64 + (row % 32) * 2 + ((column >> 3) & 1);
    endfunction

    function void write_beat(input int slot, input int column, input int row_group, input logic [511:0] data);
      for (int i = 0; i < 8; i++) begin
        int row = 8 * row_group + i;
        int bank = bank_of(row, column);
        int address = address_of(slot, row, column);
        word[bank][address] = data[64*i +: 64];
        known[bank][address] = 1;
      end
    endfunction

    function bit read(input int slot, input int row, input int column, output logic [63:0] value);
      int bank = bank_of(row, column);
      int address = address_of(slot, row, column);
      value = word[bank][address];
      return known[bank][address];
    endfunction
  endclass

  // slot sequence, range check and error flag of ingest

  class wfe_ingest;
    int expected_slot;
    bit batch_open;

    function new();
      reset();
    endfunction

    function void reset();
      expected_slot = 0;
      batch_open = 0;
    endfunction

    static function bit in_range(wfe_registers registers, input logic [6:0] user);
      int column = int'(user[5:2]);
      int row_group = int'(user[1:0]);
      return column < registers.columns && row_group < (registers.rows + 7) / 8;
    endfunction

    // returns 1 when the beat ends a batch, with that batch's slot
    function bit accept(wfe_registers registers, wfe_banks banks, input logic [511:0] data, input logic [6:0] user,
                        input bit last, output int slot);
      bit own_slot = int'(user[6]) == expected_slot;
      slot = expected_slot;
      if (own_slot && in_range(registers, user))
        banks.write_beat(expected_slot, int'(user[5:2]), int'(user[1:0]), data);
      else
        registers.input_error = 1;
      if (!own_slot)
        return 0;
      batch_open = !last;
      if (last)
        expected_slot = 1 - expected_slot;
      return last;
    endfunction
  endclass

  // records

  class wfe_record;
    byte unsigned bytes[$];
    int prefix_length;
    int header_start;
    int header_length;
  endclass

  function automatic wfe_record encode_record(wfe_registers registers, input logic [63:0] values[MAX_COLUMNS]);
    wfe_record record = new();
    byte_queue_t body;
    byte_queue_t group;
    byte_queue_t field;
    byte_queue_t header;
    bit grouped = registers.group_active();
    int first = registers.group_first;
    int last = registers.group_end();
    int header_at = -1;

    for (int c = 0; c < registers.columns; c++) begin
      field = encode_field(registers.desc_field[c], registers.desc_encoding[c], values[c]);
      if (grouped && c >= first && c <= last) begin
        group = {group, field};
        if (c == last) begin
          header_at = body.size();
          header.push_back({registers.group_field[4:0], 3'd2});
          append_varint(header, 64'(group.size()));
          body = {body, header, group};
        end
      end else begin
        body = {body, field};
      end
    end

    append_varint(record.bytes, 64'(body.size()));
    record.prefix_length = record.bytes.size();
    record.header_start = (header_at < 0) ? -1 : header_at + record.prefix_length;
    record.header_length = header.size();
    record.bytes = {record.bytes, body};
    return record;
  endfunction

  // every record of the batch in a slot, with unknown set when a field reads a bank word never written
  function automatic void encode_batch(wfe_registers registers, wfe_banks banks, input int slot,
                                       ref wfe_record records[$], output bit unknown);
    logic [63:0] values[MAX_COLUMNS];
    unknown = 0;
    records.delete();
    for (int r = 0; r < registers.rows; r++) begin
      for (int c = 0; c < MAX_COLUMNS; c++)
        values[c] = '0;
      for (int c = 0; c < registers.columns; c++)
        if (!banks.read(slot, r, c, values[c]))
          unknown = 1;
      records.push_back(encode_record(registers, values));
    end
  endfunction

  // expected output stream, one entry per byte

  typedef struct {
    byte unsigned value;
    bit record_start;
    bit header_start;
    bit batch_end;
    int item_length;
    int batch;
    int record;
    int offset;
  } stream_byte_t;

  function automatic void append_batch(ref stream_byte_t stream[$], ref wfe_record records[$], input int batch);
    stream_byte_t entry;
    for (int r = 0; r < records.size(); r++) begin
      for (int i = 0; i < records[r].bytes.size(); i++) begin
        entry.value = records[r].bytes[i];
        entry.record_start = i == 0;
        entry.header_start = i == records[r].header_start;
        entry.batch_end = r == records.size() - 1 && i == records[r].bytes.size() - 1;
        entry.item_length = entry.record_start ? records[r].prefix_length :
                            entry.header_start ? records[r].header_length : 0;
        entry.batch = batch;
        entry.record = r;
        entry.offset = i;
        stream.push_back(entry);
      end
    end
  endfunction

endpackage
