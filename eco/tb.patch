--- a/tb/cpart_model.sv
+++ b/tb/cpart_model.sv
@@ -22,6 +22,7 @@
   localparam int          STATUS_LENGTH  = 1;
   localparam int          STATUS_KIND    = 2;
   localparam int          STATUS_CONFIG  = 3;
+  localparam int          STATUS_FRAME   = 4;
   localparam int          STATUS_PENDING = 8;
 
   localparam logic [11:0] REG_ID         = 12'h000;
@@ -31,9 +32,11 @@
   localparam logic [11:0] REG_PAGES      = 12'h010;
   localparam logic [11:0] REG_BEATS      = 12'h014;
   localparam logic [11:0] REG_LINES      = 12'h018;
+  localparam logic [11:0] REG_REVISION   = 12'h01C;
 
   localparam logic [31:0] CONFIG_RESET   = 32'h0000_1010;
   localparam logic [31:0] SEED_RESET     = 32'hFFFF_FFFF;
+  localparam logic [31:0] REVISION       = 32'h0000_0001;
 
   // ------------------------------ types -----------------------------
 
@@ -137,6 +140,17 @@
     endcase
   endfunction
 
+  // A load page sets the size from the entries that it carried, not from its count
+  function automatic int dictionary_size(logic [63:0] desc, int beat_count);
+    longint count;
+    longint carried;
+    longint last;
+    count = longint'(desc[31:16]);
+    carried = (count < 4 * longint'(beat_count)) ? count : 4 * longint'(beat_count);
+    last = longint'(desc[63:32]) + carried;
+    return (last > DICT_ENTRIES) ? DICT_ENTRIES : int'(last);
+  endfunction
+
   // --------------------------- engine model -------------------------
 
   class cpart_model;
@@ -150,8 +164,11 @@
     int          unconfirmed_index[$];
     longint      unconfirmed_page[$];
 
-    // sticky flags that pages have raised since the last clear
-    logic [3:0]  status;
+    // sticky flags that pages and stray beats have raised since the last clear
+    logic [4:0]  status;
+
+    // page flag of the column port
+    bit          in_page;
 
     // result of the last page
     logic [2:0]  page_kind;
@@ -165,6 +182,7 @@
       this.partitions = partitions;
       dict_size = 0;
       status = '0;
+      in_page = 0;
       foreach (dict_known[i])
         dict_known[i] = 0;
     endfunction
@@ -177,6 +195,17 @@
       unconfirmed_page.delete();
       dict_size = 0;
       status = '0;
+      in_page = 0;
+    endfunction
+
+    // Takes one beat accepted at the column port; returns 1 for a beat that starts a page
+    function bit column_beat(bit first, bit last);
+      bit starts;
+      starts = first && !in_page;
+      if (!first && !in_page)
+        status[STATUS_FRAME] = 1;
+      in_page = (in_page || first) && !last;
+      return starts;
     endfunction
 
     // Pages before page_number number page_limit are known to be done in every tile
@@ -245,7 +274,7 @@
               unconfirmed_page.push_back(page_number);
             end
           end
-          dict_size = (first + count > DICT_ENTRIES) ? DICT_ENTRIES : int'(first + count);
+          dict_size = dictionary_size(desc, beat_count);
         end
 
         // codes and plain values
--- a/tb/cpart_tb.sv
+++ b/tb/cpart_tb.sv
@@ -252,6 +252,8 @@
         end else begin
           count_beats++;
           beats_total++;
+          if (model != null && model.column_beat(col_first, col_last))
+            count_pages++;
           if (col_first && page_open) begin
             if (!inner_first_sent)
               bench_error("bench stream starts a page inside another");
@@ -260,7 +262,6 @@
             page_desc = col_desc;
             page_beats.delete();
             page_start = $realtime;
-            count_pages++;
             pages_since_reset++;
           end
           if (page_open) begin
@@ -479,7 +480,9 @@
         sb.add_version(config_from_registers(mirror_config, mirror_seed), acknowledge);
       end
       REG_STATUS: begin
-        model.status = model.status & ~data[2:0];
+        model.status[2:0] = model.status[2:0] & ~data[2:0];
+        if (data[STATUS_FRAME])
+          model.status[STATUS_FRAME] = 0;
         if (data[STATUS_CONFIG])
           expect_config_error = 0;
       end
@@ -598,14 +601,14 @@
   endtask
 
   function automatic logic [31:0] expected_status();
-    return {28'd0, expect_config_error, model.status[2:0]};
+    return {27'd0, model.status[STATUS_FRAME], expect_config_error, model.status[2:0]};
   endfunction
 
   task automatic check_status(string what);
     logic [31:0] value;
     reg_read_value(REG_STATUS, value);
-    if (value[3:0] !== expected_status())
-      bench_error($sformatf("%s: STATUS errors 0x%0h, expected 0x%0h", what, value[3:0], expected_status()));
+    if (value[4:0] !== expected_status())
+      bench_error($sformatf("%s: STATUS errors 0x%0h, expected 0x%0h", what, value[4:0], expected_status()));
   endtask
 
   task automatic clear_status();
@@ -791,7 +794,7 @@
         if (first + i < DICT_ENTRIES)
           gen_known[first + i] = 1;
       end
-    gen_dict_size = (first + count > DICT_ENTRIES) ? DICT_ENTRIES : int'(first + count);
+    gen_dict_size = dictionary_size(desc, beat_count);
     send_page(desc, beats, gap_percent);
   endtask
 
@@ -1438,18 +1441,21 @@
     reg_expect(REG_PAGES, 32'd0, "PAGE_COUNT reset");
     reg_expect(REG_BEATS, 32'd0, "BEAT_COUNT reset");
     reg_expect(REG_LINES, 32'd0, "LINE_COUNT reset");
+    reg_expect(REG_REVISION, REVISION, "REVISION reset");
 
     // unlisted addresses and ignored address bits
-    reg_write_value(12'h01C, 32'hFFFF_FFFF);
+    reg_write_value(12'h024, 32'hFFFF_FFFF);
     reg_write_value(12'h800, 32'h1234_5678);
     reg_write_value(12'hFFC, 32'hFFFF_FFFF);
-    reg_expect(12'h01C, 32'd0, "unlisted 0x01C");
+    reg_expect(12'h024, 32'd0, "unlisted 0x024");
     reg_expect(12'h020, 32'd0, "unlisted 0x020");
     reg_expect(12'h800, 32'd0, "unlisted 0x800");
     reg_expect(12'hFFC, 32'd0, "unlisted 0xFFC");
     reg_expect(12'h104, 32'd0, "unlisted 0x104");
     reg_write_value(REG_ID, 32'h0);
     reg_expect(REG_ID, {16'h4350, 8'(partitions), 8'd8}, "ID after a write");
+    reg_write_value(REG_REVISION, 32'h0);
+    reg_expect(REG_REVISION, REVISION, "REVISION after a write");
     reg_expect(REG_CONFIG, CONFIG_RESET, "CONFIG after unlisted writes");
     reg_expect(REG_SEED, SEED_RESET, "SEED after unlisted writes");
     reg_expect(12'h005, CONFIG_RESET, "CONFIG at 0x005");
@@ -1503,10 +1509,11 @@
     values_with_code_error();
     send_values_short();
     send_reserved(5, 2);
+    send_strays(1);
     flush_and_drain();
     reg_write_value(REG_CONFIG, 32'h0000_0000);
     check_status("all error flags");
-    for (int bit_index = 0; bit_index < 4; bit_index++) begin
+    for (int bit_index = 0; bit_index <= STATUS_FRAME; bit_index++) begin
       reg_write_value(REG_STATUS, 32'(1) << bit_index);
       check_status($sformatf("after clearing bit %0d", bit_index));
     end
@@ -2539,6 +2546,408 @@
     close_run();
   endtask
 
+  // ------------------------ release changes -------------------------
+
+  // Each runs behind the test of the same theme, so the bench keeps its number of runs
+  task automatic release_dictionary();
+    load_dictionary();
+    early_loads();
+    close_run();
+  endtask
+
+  task automatic release_errors();
+    load_dictionary();
+    page_counts();
+    stray_beats();
+    clear_meets_stray();
+    close_run();
+    check_counters("after the checks of page framing");
+  endtask
+
+  task automatic release_core_reset();
+    load_dictionary();
+    reset_in_page_strays();
+    port_reset();
+    reg_expect(REG_REVISION, REVISION, "REVISION after a register port reset");
+    close_run();
+  endtask
+
+  task automatic release_backpressure();
+    load_dictionary();
+    counters_with_lines_stopped();
+    close_run();
+  endtask
+
+  task automatic revision_register();
+    reg_expect(REG_REVISION, REVISION, "REVISION");
+    reg_expect(12'h01F, REVISION, "REVISION at 0x01F");
+    reg_write_value(REG_REVISION, 32'hFFFF_FFFE);
+    reg_write_value(12'h01D, 32'h0000_0000);
+    reg_expect(REG_REVISION, REVISION, "REVISION after writes");
+    reg_expect(REG_CONFIG, mirror_config, "CONFIG after REVISION writes");
+    reg_expect(REG_SEED, mirror_seed, "SEED after REVISION writes");
+    reg_expect(12'h020, 32'd0, "unlisted 0x020 after REVISION writes");
+    check_status("after REVISION writes");
+  endtask
+
+  // Load pages that end before their count, each followed by codes around both the carried and the counted size.
+  // Each row holds the first index, the count and the beats. The last three pages carry their whole count.
+  task automatic early_loads();
+    longint      shapes[15][3];
+    logic [63:0] entries[$];
+    logic [31:0] values[$];
+    logic [63:0] desc;
+    longint      first;
+    int          counted;
+    int          carried;
+    int          low;
+
+    shapes = '{'{0, 20, 2}, '{100, 10, 1}, '{200, 7, 1}, '{128, 9, 2}, '{300, 30, 5}, '{500, 40, 2},
+               '{250, 13, 3}, '{420, 64, 1}, '{508, 9, 1}, '{510, 9, 1}, '{1020, 20, 1}, '{'hFFFF_FFF0, 40, 1},
+               '{64, 3, 1}, '{40, 6, 3}, '{16, 0, 1}};
+    foreach (shapes[i]) begin
+      first = shapes[i][0];
+      desc = make_desc(KIND_DICT, 1, int'(shapes[i][1]), 32'(first));
+      carried = dictionary_size(desc, int'(shapes[i][2]));
+      counted = (first + shapes[i][1] > DICT_ENTRIES) ? DICT_ENTRIES : int'(first + shapes[i][1]);
+
+      // codes queued ahead of the load see the full dictionary
+      values.delete();
+      for (int code = carried; code < counted + 2 && code < DICT_ENTRIES; code++)
+        values.push_back(32'(code));
+      line_ready_mode = READY_LOW;
+      send_values(KIND_CODES, 10, values);
+      send_values(KIND_CODES, 10, values);
+
+      entries.delete();
+      for (int j = 0; j < shapes[i][1]; j++)
+        entries.push_back({$urandom, $urandom});
+      send_dictionary(first, entries, 0, int'(shapes[i][2]));
+      line_ready_mode = READY_HIGH;
+
+      // the first value behind the load is at the carried size
+      low = (carried > 3) ? carried - 3 : 0;
+      values.delete();
+      values.push_back(32'(carried));
+      for (int code = low; code < counted + 2 && code < DICT_ENTRIES + 2; code++)
+        values.push_back(32'(code));
+      send_values(KIND_CODES, 10, values);
+      values.shuffle();
+      send_values(KIND_CODES, 10, values);
+      flush_and_drain();
+      check_status($sformatf("codes after a load of %0d entries from %0d in %0d beats",
+                             shapes[i][1], first, shapes[i][2]));
+      clear_status();
+      load_dictionary();
+    end
+  endtask
+
+  // PAGE_COUNT counts the beats that start a page, so a second col_first inside a page adds nothing
+  task automatic page_counts();
+    logic [31:0] values[$];
+    logic [63:0] entries[$];
+
+    flush_and_drain();
+    idle(50);
+    check_counters("before the page count checks");
+    for (int inner = 1; inner <= 3; inner++) begin
+      reg_write_value(REG_PAGES, 32'd0);
+      send_inner_first(inner);
+      send_inner_first(inner);
+      flush_and_drain();
+      idle(50);
+      check_counters($sformatf("after pages with col_first on beat %0d", inner));
+    end
+
+    // one-beat pages of every kind, back to back
+    for (int round = 0; round < 4; round++) begin
+      reg_write_value(REG_PAGES, 32'd0);
+      for (int i = 0; i < 6; i++) begin
+        values.delete();
+        for (int j = 0; j < $urandom_range(1, 8); j++)
+          values.push_back(random_value(32));
+        send_values(KIND_PLAIN, 32, values);
+      end
+      entries.delete();
+      for (int j = 0; j < 4; j++)
+        entries.push_back({$urandom, $urandom});
+      send_dictionary(4 * round, entries);
+      send_reserved(4 + round, 1);
+      send_inner_first(3);
+      send_random_data(1);
+      send_flush();
+      drain();
+      idle(50);
+      check_counters($sformatf("after one-beat pages, round %0d", round));
+      check_status("after one-beat pages");
+      clear_status();
+    end
+    load_dictionary(0, 32);
+  endtask
+
+  // Beats without col_first between pages
+  task automatic send_strays(int count);
+    for (int i = 0; i < count; i++)
+      drive_beat(1'b0, 1'($urandom), 64'd0, random_beat());
+    release_column();
+  endtask
+
+  task automatic stray_beats();
+    logic [31:0] values[$];
+    bit          done;
+
+    // gaps inside and between pages are no beats
+    clear_status();
+    for (int i = 0; i < 8; i++)
+      send_random_data(4, 0, 40);
+    flush_and_drain();
+    check_status("after pages with gaps");
+
+    // after a page of several beats, and after a one-beat page
+    send_random_data(4);
+    send_strays(1);
+    check_status("after one stray beat");
+    reg_write_value(REG_STATUS, 32'h0000_000F);
+    check_status("frame_error kept by the other clear bits");
+    reg_write_value(REG_STATUS, 32'h0000_0010);
+    check_status("frame_error cleared");
+    values.delete();
+    values.push_back(random_value(8));
+    send_values(KIND_PLAIN, 8, values);
+    send_strays(3);
+    for (int i = 0; i < 4; i++)
+      send_random_data();
+    flush_and_drain();
+    idle(50);
+    check_status("after stray beats behind a one-beat page");
+    check_counters("after stray beats");
+    reg_expect(REG_STATUS, 32'h0000_0010, "STATUS after stray beats");
+    clear_status();
+    reg_expect(REG_STATUS, 32'h0000_0000, "STATUS after its clear");
+
+    // a stray beat with col_last, a flush, then more strays among pages
+    send_strays(1);
+    send_flush();
+    clear_status();
+    check_status("frame_error cleared before a flush");
+    send_strays(2);
+    send_random_data(2);
+    send_strays(1);
+    flush_and_drain();
+    idle(50);
+    check_status("after strays around a flush");
+    check_counters("after strays around a flush");
+
+    // strays before, during and after a clear of frame_error, which they set again
+    done = 0;
+    fork
+      while (!done)
+        send_strays(1);
+      begin
+        idle(10);
+        reg_write_value(REG_STATUS, 32'h0000_0010);
+        idle(10);
+        done = 1;
+      end
+    join
+    check_status("after strays across a clear");
+    check_counters("after strays across a clear");
+    clear_status();
+  endtask
+
+  // Strays at every edge up to the edge at last_edge, with their accepting times
+  task automatic stray_stream(realtime last_edge, ref realtime accepted[$]);
+    accepted.delete();
+    forever begin
+      column_negedge();
+      if ($realtime + clk_high_ns > last_edge + 0.01)
+        break;
+      drive_beat(1'b0, 1'($urandom), 64'd0, random_beat());
+      accepted.push_back($realtime);
+    end
+    release_column();
+  endtask
+
+  // A stray beat that acts at the edge of a clearing write leaves frame_error set. That edge is found
+  // from a clear of BEAT_COUNT, which counts the beat of its own edge as 1, because a request raised at
+  // the same phase of both clocks is performed at the same clk edge. The phases repeat every repeat_ns.
+  task automatic clear_meets_stray();
+    realtime     accepted[$];
+    realtime     request;
+    realtime     aligned;
+    realtime     edge_delay;
+    realtime     repeat_ns;
+    longint      clk_ps;
+    longint      divisor;
+    longint      rest;
+    longint      remainder;
+    logic [31:0] value;
+    logic [31:0] ignored;
+    bit          acknowledged;
+    int          counted;
+
+    clk_ps = longint'(clk_period_ns * 1000.0);
+    divisor = longint'(REG_PERIOD_NS * 1000.0);
+    rest = clk_ps;
+    while (rest != 0) begin
+      remainder = divisor % rest;
+      divisor = rest;
+      rest = remainder;
+    end
+    repeat_ns = real'(clk_ps / divisor) * REG_PERIOD_NS;
+
+    clear_status();
+    for (int round = 0; round < 4; round++) begin
+
+      // edge of the clear from BEAT_COUNT
+      repeat ($urandom_range(1, 40)) @(negedge reg_clk);
+      request = $realtime + 10 * REG_PERIOD_NS;
+      fork
+        stray_stream(request + 30 * REG_PERIOD_NS, accepted);
+        begin
+          #(request - $realtime);
+          reg_access(1'b1, REG_BEATS, 32'd0, ignored, acknowledged);
+        end
+      join
+      idle(5);
+      reg_read_value(REG_BEATS, value);
+      count_beats = value;
+      counted = int'(value);
+      if (counted < 1 || counted >= accepted.size()) begin
+        bench_error($sformatf("BEAT_COUNT reads %0d after a clear among %0d stray beats", value, accepted.size()));
+        continue;
+      end
+      edge_delay = accepted[accepted.size() - counted] - request;
+
+      // last stray at the clear edge, then one edge before it
+      aligned = request;
+      for (int early = 0; early < 2; early++) begin
+        while (aligned < $realtime + 40 * clk_period_ns)
+          aligned += repeat_ns;
+        fork
+          begin
+            #(aligned - 20 * clk_period_ns - $realtime);
+            stray_stream(aligned + edge_delay - early * clk_period_ns, accepted);
+          end
+          begin
+            #(aligned - $realtime);
+            reg_access(1'b1, REG_STATUS, 32'h0000_0010, ignored, acknowledged);
+          end
+        join
+        if (accepted.size() == 0 || accepted[accepted.size() - 1] < aligned + edge_delay - early * clk_period_ns - 0.01)
+          bench_error("stray beats were held back before a clear of frame_error");
+        model.status[STATUS_FRAME] = (early == 0);
+        check_status($sformatf("clear of frame_error %0.3f ns before the last stray beat, round %0d",
+                               edge_delay - early * clk_period_ns, round));
+      end
+      $display("clear of frame_error meets the stray beat accepted %0.3f ns after the request", edge_delay);
+    end
+    clear_status();
+    check_counters("after the clears of frame_error");
+  endtask
+
+  // A core reset in a page; the source finishes that page, whose beats are discarded and raise frame_error
+  task automatic reset_in_page_strays();
+    logic [255:0] beats[$];
+    logic [63:0]  desc;
+    logic [31:0]  values[$];
+    logic [31:0]  first;
+
+    for (int held = 1; held < 8; held += 3) begin
+      values.delete();
+      for (int i = 0; i < 64; i++)
+        values.push_back($urandom);
+      take_rows(64, first);
+      desc = make_desc(KIND_PLAIN, 32, 64, first);
+      beats.delete();
+      for (int i = 0; i < 8; i++)
+        beats.push_back(random_beat());
+      pack_values(32, values, beats);
+      send_beats(desc, beats, 0, held, 0);
+      core_reset();
+      wait_ready();
+      reg_expect(REG_STATUS, 32'h0000_0000, "STATUS after a reset in a page");
+      reg_expect(REG_REVISION, REVISION, "REVISION after a core reset");
+      send_beats(desc, beats, held, 8, 0);
+      reg_expect(REG_STATUS, 32'h0000_0010, "STATUS after the rest of a page cut by a reset");
+      check_counters("after the rest of a page cut by a reset");
+      next_row = 0;
+      epoch_rows = 0;
+      row_window_bits = 16;
+      for (int i = 0; i < 4; i++)
+        send_random_data();
+      flush_and_drain();
+      idle(50);
+      check_status("after pages behind a page cut by a reset");
+      check_counters("after pages behind a page cut by a reset");
+      clear_status();
+    end
+    load_dictionary();
+  endtask
+
+  // Pages wait in dispatch and in the tiles while lines cannot leave, and the counters still count them at the port.
+  // Most pages have one beat, so that the beats held in the column input start pages.
+  task automatic counters_with_lines_stopped();
+    bit done;
+    int stalled;
+
+    line_ready_mode = READY_LOW;
+    done = 0;
+    fork
+      begin
+        for (int i = 0; i < 400; i++)
+          send_random_data((i % 8 == 7) ? 8 : 1, $urandom_range(1));
+        done = 1;
+      end
+      begin
+        for (int round = 0; round < 3; round++) begin
+          stalled = 0;
+          while (stalled < 400 && !done) begin
+            @(posedge clk);
+            stalled = (col_valid === 1'b1 && col_ready !== 1'b1) ? stalled + 1 : 0;
+          end
+          if (done)
+            bench_error("the column stream did not stall with line_ready low");
+          check_counters($sformatf("stream stalled behind stopped lines, round %0d", round));
+          ready_periodic(1, 40);
+          idle(300);
+          line_ready_mode = READY_LOW;
+        end
+        ready_periodic(1, 3);
+        for (int i = 0; i < 6; i++) begin
+          counter_bounds(REG_PAGES);
+          counter_bounds(REG_BEATS);
+        end
+        line_ready_mode = READY_HIGH;
+      end
+    join
+    flush_and_drain();
+    idle(50);
+    check_counters("after the stopped lines");
+  endtask
+
+  function automatic longint counter_value(logic [11:0] address);
+    case (address)
+      REG_PAGES: return count_pages;
+      REG_BEATS: return count_beats;
+      default:   return count_lines;
+    endcase
+  endfunction
+
+  // A counter read while it counts lies between its counts at the request and after the transfer
+  task automatic counter_bounds(logic [11:0] address);
+    logic [31:0] value;
+    longint      low;
+    longint      high;
+    bit          acknowledged;
+    @(negedge reg_clk);
+    low = counter_value(address);
+    reg_access(1'b0, address, 32'd0, value, acknowledged);
+    high = counter_value(address);
+    if (longint'(value) < low || longint'(value) > high)
+      bench_error($sformatf("register 0x%03h reads %0d while it counts, outside %0d to %0d", address, value, low, high));
+  endtask
+
   // ============================= main ===============================
 
   initial begin
@@ -2629,14 +3038,14 @@
     // holds one function a test and not a single one for all of them.
     case (test_name)
       "workload":     fork test_workload(); join
-      "backpressure": fork test_backpressure(); join
-      "dictionary":   fork test_dictionary(); join
-      "registers":    fork test_registers(); join
-      "core_reset":   fork test_core_reset(); join
+      "backpressure": fork begin test_backpressure(); release_backpressure(); end join
+      "dictionary":   fork begin test_dictionary(); release_dictionary(); end join
+      "registers":    fork begin test_registers(); revision_register(); end join
+      "core_reset":   fork begin test_core_reset(); release_core_reset(); end join
       "port_reset":   fork test_port_reset(); join
       "resets":       fork test_resets(); join
       "reset_edges":  fork test_reset_edges(); join
-      "errors":       fork test_errors(); join
+      "errors":       fork begin test_errors(); release_errors(); end join
       "long_pages":   fork test_long_pages(); join
       "wide_records": fork test_wide_records(); join
       "flush_lines":  fork test_flush_lines(); join
