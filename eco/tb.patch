diff -ruN a/tb/wfe_model_pkg.sv b/tb/wfe_model_pkg.sv
--- a/tb/wfe_model_pkg.sv
+++ b/tb/wfe_model_pkg.sv
@@ -137,6 +137,7 @@
 
   class wfe_registers;
     bit enable;
+    bit omit_zero;
     int rows;
     int columns;
     bit group_enable;
@@ -154,6 +155,7 @@
 
     function void reset();
       enable = 0;
+      omit_zero = 0;
       rows = 32;
       columns = 15;
       group_enable = 0;
@@ -171,6 +173,7 @@
     function wfe_registers copy();
       wfe_registers other = new();
       other.enable = enable;
+      other.omit_zero = omit_zero;
       other.rows = rows;
       other.columns = columns;
       other.group_enable = group_enable;
@@ -194,6 +197,11 @@
              (address >= ADDRESS_DESC && address < ADDRESS_DESC + MAX_COLUMNS);
     endfunction
 
+    // a CTRL write that changes the omission bit follows the configuration rule
+    function bit needs_idle(input logic [5:0] address, input logic [15:0] data);
+      return is_configuration(address) || (address == ADDRESS_CTRL && data[1] != omit_zero);
+    endfunction
+
     function bit value_allowed(input logic [5:0] address, input logic [15:0] data);
       if (address == ADDRESS_BATCH)
         return data[5:0] >= 1 && data[5:0] <= 32 && data[11:8] != 0;
@@ -205,7 +213,7 @@
     function logic [1:0] write_status(input logic [5:0] address, input logic [15:0] data, input bit idle);
       if (!value_allowed(address, data))
         return RING_REFUSED;
-      if (is_configuration(address) && (enable || !idle))
+      if (needs_idle(address, data) && (enable || !idle))
         return RING_REFUSED;
       return RING_DONE;
     endfunction
@@ -217,6 +225,7 @@
         return status;
       if (address == ADDRESS_CTRL) begin
         enable = data[0];
+        omit_zero = data[1];
       end else if (address == ADDRESS_BATCH) begin
         rows = int'(data[5:0]);
         columns = int'(data[11:8]);
@@ -240,6 +249,7 @@
       data = '0;
       if (address == ADDRESS_CTRL) begin
         data[0] = enable;
+        data[1] = omit_zero;
       end else if (address == ADDRESS_BATCH) begin
         data[5:0] = 6'(rows);
         data[11:8] = 4'(columns);
@@ -398,7 +408,10 @@
     int header_at = -1;
 
     for (int c = 0; c < registers.columns; c++) begin
-      field = encode_field(registers.desc_field[c], registers.desc_encoding[c], values[c]);
+      if (registers.omit_zero && values[c] == 0)
+        field.delete();
+      else
+        field = encode_field(registers.desc_field[c], registers.desc_encoding[c], values[c]);
       if (grouped && c >= first && c <= last) begin
         group = {group, field};
         if (c == last) begin
diff -ruN a/tb/wfe_tb.sv b/tb/wfe_tb.sv
--- a/tb/wfe_tb.sv
+++ b/tb/wfe_tb.sv
@@ -199,6 +199,7 @@
     int profile_max[MAX_COLUMNS];
     int profile_long_percent[MAX_COLUMNS];
     bit special_values = 0;
+    int zero_percent = 0;
 
     // recorded port trace
 
@@ -282,6 +283,8 @@
 
     function logic [63:0] random_value(input int column);
       int length;
+      if (zero_percent > 0 && rng.chance(zero_percent))
+        return 64'd0;
       if (special_values)
         return special_value();
       if (rng.chance(profile_long_percent[column]))
@@ -787,7 +790,7 @@
 
       if (write) begin
         logic [1:0] want_status = registers.write_status(address, data, idle_known == 1);
-        if (idle_known == -1 && registers.is_configuration(address) && !registers.enable &&
+        if (idle_known == -1 && registers.needs_idle(address, data) && !registers.enable &&
             registers.value_allowed(address, data)) begin
           if (status != RING_DONE && status != RING_REFUSED)
             fail($sformatf("write to 0x%02h answered with status %0d", address, status));
@@ -887,13 +890,19 @@
 
     task stop_engine();
       if (enable_state != 0 || registers.enable)
-        write_register(ADDRESS_CTRL, 16'h0000);
+        write_register(ADDRESS_CTRL, {14'd0, registers.omit_zero, 1'b0});
       while (expected.size() > 0 || ingest.batch_open || !idle_sure())
         @(negedge pins.clk);
     endtask
 
     task start_engine();
-      write_register(ADDRESS_CTRL, 16'h0001);
+      write_register(ADDRESS_CTRL, {14'd0, registers.omit_zero, 1'b1});
+    endtask
+
+    task set_omission(input bit on);
+      stop_engine();
+      if (registers.omit_zero != on)
+        write_register(ADDRESS_CTRL, {14'd0, on, 1'b0});
     endtask
 
     task set_register(input logic [5:0] address, input logic [15:0] data);
@@ -973,14 +982,16 @@
 
     // tests
 
-    task test_workload();
+    task workload_part(input bit omission);
       int fields[MAX_COLUMNS];
       int encodings[MAX_COLUMNS];
       int first_batch = batches.size();
+      string prefix = omission ? "" : "base_";
       longint window_start;
       longint window_end;
       longint window_fields = 0;
       longint window_bytes = 0;
+      longint omitted = 0;
       int full_groups = 0;
       real rate;
 
@@ -993,9 +1004,12 @@
         else
           set_profile(c, 2, 6, 0);
       end
+      if (omission)
+        set_omission(1);
       configure(32, 15, 1, 8, 10, 12, fields, encodings);
       for (int c = 5; c < MAX_COLUMNS; c++)
         set_profile(c, 2, 2, 0);
+      first_input_cycle = -1;
 
       for (int b = 0; b < 40; b++) begin
         fill_values();
@@ -1003,18 +1017,33 @@
           for (int c = 5; c < MAX_COLUMNS; c++)
             if (rng.chance(15))
               batch_values[r][c] = value_for_length(encodings[c], rng.range(3, 6), rng.next());
+        // whole rows, the group's columns and single fields zero, about a quarter of the values
+        if (omission)
+          for (int r = 0; r < MAX_ROWS; r++) begin
+            int kind = rng.range(0, 9);
+            for (int c = 0; c < MAX_COLUMNS; c++)
+              if (kind == 0 || (kind == 1 && c >= 8 && c <= 10) || rng.chance(15))
+                batch_values[r][c] = 64'd0;
+          end
         // lane groups at their largest, 11 bytes in every lane
         for (int first = 0; first < 32 * 15; first += LANES) begin
           int bytes = 0;
           for (int f = first; f < first + LANES && f < 32 * 15; f++)
-            bytes += field_length(encodings[f % 15], batch_values[f / 15][f % 15]);
+            if (!omission || batch_values[f / 15][f % 15] != 0)
+              bytes += field_length(encodings[f % 15], batch_values[f / 15][f % 15]);
           if (bytes == 11 * LANES)
             full_groups++;
         end
+        if (b >= 2)
+          for (int r = 0; r < MAX_ROWS; r++)
+            for (int c = 0; c < MAX_COLUMNS; c++)
+              if (omission && batch_values[r][c] == 0)
+                omitted++;
         queue_batch(ORDER_COLUMNS);
       end
       wait_drained();
 
+      // omitted fields count as fields: the lanes take them like any other
       window_start = batches[first_batch + 2].first_byte_cycle;
       window_end = batches[first_batch + 39].last_byte_cycle;
       for (int b = first_batch + 2; b <= first_batch + 39; b++) begin
@@ -1022,19 +1051,26 @@
         window_bytes += batches[b].bytes;
       end
       rate = 100.0 * real'(window_fields) / (real'(LANES) * real'(window_end - window_start + 1));
-      $display("workload: %0d fields and %0d bytes in %0d cycles from batch 2 to batch 39, %0.1f bytes a cycle",
-               window_fields, window_bytes, window_end - window_start + 1,
+      $display("%sworkload: %0d fields and %0d bytes in %0d cycles from batch 2 to batch 39, %0.1f bytes a cycle",
+               prefix, window_fields, window_bytes, window_end - window_start + 1,
                real'(window_bytes) / real'(window_end - window_start + 1));
-      $display("workload: %0d lane groups of %0d bytes", full_groups, 11 * LANES);
-      $display("FIGURE field_rate_pct %0.1f", rate);
-      $display("FIGURE cycles %0d", batches[first_batch + 39].last_byte_cycle - first_input_cycle + 1);
-      $display("FIGURE steady_start_ns %0.1f", real'(window_start) * period_ns);
-      $display("FIGURE steady_end_ns %0.1f", real'(window_end) * period_ns);
+      if (omission)
+        $display("workload: %0d of the %0d fields omitted", omitted, window_fields);
+      $display("%sworkload: %0d lane groups of %0d bytes", prefix, full_groups, 11 * LANES);
+      $display("FIGURE %sfield_rate_pct %0.1f", prefix, rate);
+      $display("FIGURE %scycles %0d", prefix, batches[first_batch + 39].last_byte_cycle - first_input_cycle + 1);
+      $display("FIGURE %ssteady_start_ns %0.1f", prefix, real'(window_start) * period_ns);
+      $display("FIGURE %ssteady_end_ns %0.1f", prefix, real'(window_end) * period_ns);
       if (rate < 95.0)
         fail($sformatf("field rate %0.1f%% below 95%%", rate));
       check_register(ADDRESS_STATUS);
     endtask
 
+    task test_workload();
+      workload_part(0);
+      workload_part(1);
+    endtask
+
     task test_random();
       for (int epoch = 0; epoch < 14; epoch++) begin
         int rows = rng.chance(30) ? rng.range(1, 4) * 8 - rng.range(0, 1) : rng.range(1, 32);
@@ -1497,6 +1533,301 @@
       check_register(ADDRESS_STATUS);
     endtask
 
+    // zero-value omission
+
+    function void zero_fields(input int pattern, input int columns, input int group_first, input int group_last);
+      for (int r = 0; r < MAX_ROWS; r++)
+        for (int c = 0; c < columns; c++) begin
+          bit zero;
+          case (pattern)
+            0: zero = 1;
+            1: case (r % 4)
+                 0: zero = 1;
+                 1: zero = c >= group_first && c <= group_last;
+                 2: zero = c < group_first;
+                 default: zero = c == group_first || c == group_last || c == columns - 1;
+               endcase
+            default: zero = rng.chance(50);
+          endcase
+          if (zero)
+            batch_values[r][c] = 64'd0;
+        end
+    endfunction
+
+    task omission_case(input int rows, input int columns, input bit group_enable, input int group_first,
+                       input int group_last, input int pattern);
+      int fields[MAX_COLUMNS];
+      int encodings[MAX_COLUMNS];
+      for (int c = 0; c < MAX_COLUMNS; c++) begin
+        fields[c] = 1 + (c + rows) % 15;
+        encodings[c] = (c + columns) % 3;
+        set_profile(c, 2, 11, 20);
+      end
+      configure(rows, columns, group_enable, group_first, group_last, 1 + (rows + columns) % 15, fields, encodings);
+      for (int b = 0; b < 2; b++) begin
+        fill_values();
+        zero_fields(pattern, columns, group_first, group_last);
+        queue_batch(rng.range(0, 3));
+      end
+      wait_drained();
+    endtask
+
+    // unsigned fields whose sent bytes add up to total, at random columns, the others zero
+    function void row_of_length(input int row, input int columns, input int total);
+      int order[$];
+      int remaining = total;
+      for (int c = 0; c < columns; c++)
+        order.push_back(c);
+      for (int i = order.size() - 1; i > 0; i--) begin
+        int j = rng.range(0, i);
+        int swap = order[i];
+        order[i] = order[j];
+        order[j] = swap;
+      end
+      foreach (order[i]) begin
+        int length = (remaining >= 13) ? 11 : (remaining == 12) ? 6 : remaining;
+        if (length >= 2) begin
+          batch_values[row][order[i]] = value_for_length(ENCODING_UNSIGNED, length, rng.next());
+          remaining -= length;
+        end else begin
+          batch_values[row][order[i]] = 64'd0;
+        end
+      end
+    endfunction
+
+    task test_omission();
+      int fields[MAX_COLUMNS];
+      int encodings[MAX_COLUMNS];
+      int densities[6] = '{0, 5, 25, 50, 90, 100};
+      longint start;
+
+      // the bit while idle: written alone, with enable, and refused once enabled
+      wait_cycles(QUIET_CYCLES + 8);
+      check_register(ADDRESS_CTRL);
+      write_register(ADDRESS_CTRL, 16'h0002);
+      check_register(ADDRESS_CTRL);
+      write_register(ADDRESS_CTRL, 16'h0000);
+      write_register(ADDRESS_CTRL, 16'hFFFE);
+      check_register(ADDRESS_CTRL);
+      write_register(ADDRESS_CTRL, 16'h0001);
+      expect_write(ADDRESS_CTRL, 16'h0003, RING_REFUSED);
+      expect_write(ADDRESS_CTRL, 16'hFFFF, RING_REFUSED);
+      check_register(ADDRESS_CTRL);
+      write_register(ADDRESS_CTRL, 16'h0000);
+      write_register(ADDRESS_CTRL, 16'h0003);
+      check_register(ADDRESS_CTRL);
+      write_register(ADDRESS_CTRL, 16'h0002);
+      check_register(ADDRESS_CTRL);
+
+      // a group emptied at the end of a record, as the last traffic and before an all-zero batch, must leave
+      // within a bounded time: its header has no data byte behind it
+      for (int c = 0; c < MAX_COLUMNS; c++) begin
+        fields[c] = c + 1;
+        encodings[c] = ENCODING_UNSIGNED;
+      end
+      configure(2, 4, 1, 2, 3, 9, fields, encodings);
+      for (int follow = 0; follow < 2; follow++) begin
+        batch_values = '{default: '{default: 64'd0}};
+        batch_values[0][0] = 64'd5;
+        queue_batch(ORDER_COLUMNS);
+        if (follow == 1) begin
+          batch_values[0][0] = 64'd0;
+          queue_batch(ORDER_ROW_GROUPS);
+        end
+        wait_drained(60);
+        wait_quiet();
+        check_register(ADDRESS_STATUS);
+      end
+
+      // a record end and a batch end on omitted lanes
+      configure(2, 4, 0, 0, 0, 1, fields, encodings);
+      batch_values = '{default: '{default: 64'd1}};
+      batch_values[0] = '{default: 64'd0};
+      batch_values[0][0] = 64'd7;
+      queue_batch(ORDER_COLUMNS);
+      batch_values[1][3] = 64'd0;
+      queue_batch(ORDER_COLUMNS);
+      wait_drained(60);
+
+      // omitted zeros of every encoding, and values whose encoding has zero bytes
+      encodings[0] = ENCODING_UNSIGNED;
+      encodings[1] = ENCODING_SIGNED;
+      encodings[2] = ENCODING_FIXED64;
+      configure(4, 3, 0, 0, 0, 1, fields, encodings);
+      batch_values = '{default: '{default: 64'd0}};
+      batch_values[1] = '{64'd128, -64'sd1, 64'h8000_0000_0000_0000, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
+      batch_values[2] = '{64'd0, 64'h8000_0000_0000_0000, 64'd1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
+      batch_values[3] = '{64'd128, 64'd0, 64'd0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
+      queue_batch(ORDER_COLUMNS);
+      wait_drained(60);
+
+      // empty records and groups, groups behind omitted fields, and a zero last record
+      zero_percent = 0;
+      omission_case(32, 15, 0, 0, 0, 0);
+      omission_case(32, 15, 1, 4, 6, 0);
+      omission_case(1, 15, 1, 5, 9, 0);
+      omission_case(29, 15, 1, 3, 5, 1);
+      omission_case(32, 15, 1, 12, 14, 1);
+      omission_case(25, 12, 1, 0, 3, 1);
+      omission_case(20, 10, 1, 9, 9, 1);
+      omission_case(9, LANES, 0, 0, 0, 1);
+      omission_case(17, 9, 1, 2, 4, 2);
+      omission_case(32, 1, 0, 0, 0, 0);
+      omission_case(32, 1, 0, 0, 0, 2);
+      omission_case(32, LANES - 1, 1, 1, 1, 2);
+      omission_case(32, LANES + 1, 1, 0, LANES, 2);
+
+      // zeros of every encoding next to -1, 1 and the other boundary values
+      special_values = 1;
+      for (int c = 0; c < MAX_COLUMNS; c++) begin
+        fields[c] = c + 1;
+        encodings[c] = c % 3;
+      end
+      configure(32, 15, 1, 6, 9, 15, fields, encodings);
+      for (int b = 0; b < 2; b++) begin
+        fill_values();
+        queue_batch(ORDER_COLUMNS);
+      end
+      wait_drained();
+      special_values = 0;
+
+      // records and groups of 126 to 129 bytes, around the second prefix and header byte
+      for (int c = 0; c < MAX_COLUMNS; c++)
+        encodings[c] = ENCODING_UNSIGNED;
+      for (int grouped = 0; grouped < 2; grouped++) begin
+        configure(32, 15, grouped == 1, 0, 14, 9, fields, encodings);
+        fill_values();
+        for (int r = 0; r < MAX_ROWS; r++)
+          row_of_length(r, 15, 126 + r % 4);
+        queue_batch(ORDER_ROW_GROUPS);
+        wait_drained();
+      end
+
+      // one empty record a cycle on narrow rows
+      zero_percent = 100;
+      narrow_rate(1, 4);
+      narrow_rate(LANES - 1, 4);
+
+      // the bit in mid-batch: refused while enabled and while the batch drains, kept by the batch in flight
+      zero_percent = 40;
+      for (int c = 0; c < MAX_COLUMNS; c++) begin
+        fields[c] = 15 - c;
+        encodings[c] = (c + 2) % 3;
+        set_profile(c, 2, 8, 10);
+      end
+      configure(32, 15, 1, 4, 6, 3, fields, encodings);
+      input_valid_percent = 3;
+      fill_values();
+      queue_batch(ORDER_SHUFFLED);
+      wait_cycles(20);
+      expect_write(ADDRESS_CTRL, 16'h0001, RING_REFUSED);
+      expect_write(ADDRESS_CTRL, 16'h0000, RING_REFUSED);
+      check_register(ADDRESS_CTRL);
+      write_register(ADDRESS_CTRL, 16'h0002);
+      if (!ingest.batch_open)
+        fail("testbench: batch finished before the mid-batch writes");
+      output_blocked = 1;
+      while (ingest.batch_open)
+        @(negedge pins.clk);
+      input_valid_percent = 100;
+      wait_cycles(50);
+      expect_write(ADDRESS_CTRL, 16'h0000, RING_REFUSED);
+      expect_write(ADDRESS_CTRL, 16'h0001, RING_REFUSED);
+      check_register(ADDRESS_CTRL);
+      output_blocked = 0;
+      wait_quiet();
+
+      // cleared while idle: the next batch sends its zeros
+      write_register(ADDRESS_CTRL, 16'h0000);
+      check_register(ADDRESS_CTRL);
+      start_engine();
+      fill_values();
+      queue_batch(ORDER_COLUMNS);
+      wait_quiet();
+      expect_write(ADDRESS_CTRL, 16'h0003, RING_REFUSED);
+      stop_engine();
+      write_register(ADDRESS_CTRL, 16'h0003);
+      fill_values();
+      queue_batch(ORDER_REVERSED);
+      wait_drained();
+
+      // random shapes and zero densities with gaps on the input and stalls on the output
+      for (int epoch = 0; epoch < 12; epoch++) begin
+        int rows = rng.chance(30) ? rng.range(1, 4) * 8 - rng.range(0, 1) : rng.range(1, 32);
+        int columns = rng.chance(30) ? 15 : rng.range(1, 15);
+        int count = rng.range(2, 4);
+        zero_percent = densities[rng.range(0, 5)];
+        input_valid_percent = 100;
+        output_ready_percent = 100;
+        set_omission(epoch % 4 != 3);
+        configure_random(rows, columns);
+        input_valid_percent = rng.range(10, 100);
+        output_ready_percent = rng.range(10, 100);
+        for (int b = 0; b < count; b++) begin
+          fill_values();
+          queue_batch(rng.range(0, 3));
+        end
+        if (rng.chance(50)) begin
+          wait_cycles(rng.range(50, 300));
+          output_blocked = 1;
+          wait_cycles(rng.range(100, 600));
+          output_blocked = 0;
+        end
+        wait_drained();
+      end
+      input_valid_percent = 100;
+      output_ready_percent = 100;
+
+      // empty records with the output stopped fill the descriptor queue, not the buffer
+      zero_percent = 100;
+      for (int c = 0; c < MAX_COLUMNS; c++) begin
+        fields[c] = 5;
+        encodings[c] = ENCODING_UNSIGNED;
+      end
+      set_omission(1);
+      configure(32, 1, 0, 0, 0, 1, fields, encodings);
+      output_blocked = 1;
+      for (int b = 0; b < 12; b++) begin
+        fill_values();
+        queue_batch(ORDER_COLUMNS);
+      end
+      start = cycle;
+      while (cycle < start + 2000)
+        @(negedge pins.clk);
+      check_register(ADDRESS_STATUS);
+      output_blocked = 0;
+      wait_drained();
+
+      // a main reset in mid-traffic clears the bit
+      zero_percent = 30;
+      for (int c = 0; c < MAX_COLUMNS; c++)
+        set_profile(c, 2, 11, 10);
+      configure(24, 11, 1, 2, 5, 6, fields, encodings);
+      output_ready_percent = 70;
+      for (int b = 0; b < 3; b++) begin
+        fill_values();
+        queue_batch(ORDER_SHUFFLED);
+      end
+      wait_cycles(150);
+      main_reset_pulse();
+      wait_ring_cycles(6);
+      wait_cycles(QUIET_CYCLES + 4);
+      check_register(ADDRESS_CTRL);
+      configure(24, 11, 1, 2, 5, 6, fields, encodings);
+      for (int b = 0; b < 2; b++) begin
+        fill_values();
+        queue_batch(ORDER_SHUFFLED);
+      end
+      wait_drained();
+      set_omission(1);
+      start_engine();
+      fill_values();
+      queue_batch(ORDER_COLUMNS);
+      wait_drained();
+      check_register(ADDRESS_CTRL);
+      check_register(ADDRESS_STATUS);
+    endtask
+
     // a short mix of everything, for the cycle-exact port trace
     task test_mixed();
       beat_t beats[$];
@@ -1860,6 +2191,7 @@
         "ring": test_ring();
         "resets": test_resets();
         "mixed": test_mixed();
+        "omission": test_omission();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       wait_drained();
