--- a/tb/cpart_model.sv
+++ b/tb/cpart_model.sv
@@ -36,7 +36,7 @@
 
   localparam logic [31:0] CONFIG_RESET   = 32'h0000_1010;
   localparam logic [31:0] SEED_RESET     = 32'hFFFF_FFFF;
-  localparam logic [31:0] REVISION       = 32'h0000_0001;
+  localparam logic [31:0] REVISION       = 32'h0000_0002;
 
   // ------------------------------ types -----------------------------
 
@@ -140,6 +140,11 @@
     endcase
   endfunction
 
+  // A waiting configuration goes to the tiles ahead of the next page of kind 0 to 3
+  function automatic bit carries_config(logic [2:0] kind);
+    return kind <= KIND_FLUSH;
+  endfunction
+
   // A load page sets the size from the entries that it carried, not from its count
   function automatic int dictionary_size(logic [63:0] desc, int beat_count);
     longint count;
--- a/tb/cpart_tb.sv
+++ b/tb/cpart_tb.sv
@@ -23,6 +23,10 @@
   localparam real REG_PERIOD_NS    = 4.0;
   localparam real REG_PHASE_NS     = 1.337;
   localparam real FIGURE_LIMIT     = 7.6;
+  localparam int  PENDING_READS    = 4;
+  localparam int  PENDING_IDLE     = 40;
+  localparam int  SWEEP_EDGES      = 24;
+  localparam int  SWEEP_LEAD       = 6;
 
   // ----------------------------- ports ------------------------------
 
@@ -2948,6 +2952,156 @@
       bench_error($sformatf("register 0x%03h reads %0d while it counts, outside %0d to %0d", address, value, low, high));
   endtask
 
+  // --------------------- configuration beat -------------------------
+
+  task automatic release_flush_lines();
+    load_dictionary();
+    config_meets_page();
+    close_run();
+    check_counters("after the checks of config_pending");
+  endtask
+
+  task automatic expect_pending(bit expected, string what);
+    logic [31:0] value;
+    reg_read_value(REG_STATUS, value);
+    if (value[STATUS_PENDING] !== expected)
+      bench_error($sformatf("%s: config_pending reads %b, expected %0d", what, value[STATUS_PENDING], expected));
+  endtask
+
+  // A host polls STATUS after the page, so the page has a few reads to start in
+  task automatic wait_pending_clear(string what);
+    logic [31:0] value;
+    for (int i = 0; i < PENDING_READS; i++) begin
+      reg_read_value(REG_STATUS, value);
+      if (value[STATUS_PENDING] === 1'b0)
+        return;
+    end
+    bench_error($sformatf("%s: config_pending still set after %0d reads", what, PENDING_READS));
+  endtask
+
+  // One-beat page of any kind. The load rewrites the top four entries, so the size stays 512.
+  task automatic send_kind(logic [2:0] kind);
+    logic [63:0] entries[$];
+    case (kind)
+      KIND_DICT: begin
+        for (int i = 0; i < 4; i++)
+          entries.push_back({$urandom, $urandom});
+        send_dictionary(DICT_ENTRIES - 4, entries);
+      end
+      KIND_CODES, KIND_PLAIN: send_random_data(1);
+      KIND_FLUSH:             send_flush();
+      default:                send_reserved(kind, $urandom_range(1, 2));
+    endcase
+  endtask
+
+  function automatic string kind_name(logic [2:0] kind);
+    case (kind)
+      KIND_DICT:  return "load page";
+      KIND_CODES: return "page of codes";
+      KIND_PLAIN: return "page of plain values";
+      KIND_FLUSH: return "flush";
+      default:    return $sformatf("page of reserved kind %0d", kind);
+    endcase
+  endfunction
+
+  // A write of CONFIG or SEED waits, and a second write of CONFIG is raised while a load or flush is
+  // accepted at one edge of a range around the second write's own edge. The page that meets the second
+  // write carries the first, and the second needs a configuration beat of its own ahead of the next page
+  // of kind 0 to 3, which a page of every kind then tests. Tasks are called once, in loops, because the
+  // compiled bench holds a copy of a task for each call.
+  task automatic config_meets_page();
+    realtime     request;
+    realtime     accepted;
+    realtime     acknowledge;
+    realtime     offset;
+    logic [2:0]  kind;
+    logic [2:0]  next_kind;
+    logic [11:0] address;
+    logic [31:0] data;
+    logic [31:0] ignored;
+    logic [31:0] value;
+    bit          acknowledged;
+    bit          pending;
+    int          kept;
+    int          cleared;
+    int          later;
+    int          code_bits;
+
+    kept = 0;
+    cleared = 0;
+    later = 0;
+    for (int step = 0; step < 2 * SWEEP_EDGES; step++) begin
+      kind = (step % 2 == 0) ? KIND_FLUSH : KIND_DICT;
+      next_kind = 3'((step / 2 + step % 2) % 8);
+      offset = real'(step / 2 - SWEEP_LEAD) * clk_period_ns;
+      code_bits = (step % 4 < 2) ? 12 : 20;
+
+      // the first write, with no page behind it
+      idle(PENDING_IDLE);
+      address = (step % 3 == 0) ? REG_SEED : REG_CONFIG;
+      data = (address == REG_SEED) ? $urandom : {18'd0, 6'd16, 2'd0, 6'(code_bits)};
+      reg_write_value(address, data);
+      expect_pending(1, "after a write with no page behind it");
+
+      // the second write, and the page at the offset from its request
+      @(negedge reg_clk);
+      request = $realtime + 10 * REG_PERIOD_NS;
+      fork
+        begin
+          #(request + offset - $realtime);
+          send_kind(kind);
+          accepted = page_accept_time;
+        end
+        begin
+          #(request - $realtime);
+          reg_access(1'b1, REG_CONFIG, {18'd0, 6'd16, 2'd0, 6'(32 - code_bits)}, ignored, acknowledged);
+        end
+      join
+      acknowledge = ack_rise_time;
+      if (kind == KIND_FLUSH)
+        drain();
+
+      // A page accepted after the acknowledge carries the write. One accepted before may have met it, so the
+      // flag may stay set, but with no page behind it the flag then holds.
+      if (accepted > acknowledge + 0.001) begin
+        later++;
+        wait_pending_clear($sformatf("%s accepted %0.3f ns after the write's reg_ack, no page after it",
+                                     kind_name(kind), accepted - acknowledge));
+        pending = 0;
+      end else begin
+        idle(PENDING_IDLE);
+        reg_read_value(REG_STATUS, value);
+        pending = value[STATUS_PENDING];
+        kept += pending;
+        cleared += !pending;
+        idle(PENDING_IDLE);
+        expect_pending(pending, $sformatf("%s accepted %0.3f ns before the write's reg_ack, no page after it",
+                                          kind_name(kind), acknowledge - accepted));
+      end
+
+      // the next page of kind 0 to 3 takes the second write, and the data behind it use its values
+      send_kind(next_kind);
+      if (next_kind == KIND_FLUSH)
+        drain();
+      if (carries_config(next_kind)) begin
+        wait_pending_clear($sformatf("%s behind a write that met a page", kind_name(next_kind)));
+      end else begin
+        idle(PENDING_IDLE);
+        expect_pending(pending, $sformatf("%s behind a write that met a page", kind_name(next_kind)));
+      end
+      for (int i = 0; i < 3; i++)
+        send_random_data(2);
+      wait_pending_clear("data pages behind a write that met a page");
+
+      // The scoreboard takes at most four configurations in one flush interval
+      flush_and_drain();
+    end
+    $display("write against a load or flush: %0d pages before reg_ack left config_pending set, %0d cleared it, %0d after",
+             kept, cleared, later);
+    check_status("after writes against loads and flushes");
+    clear_status();
+  endtask
+
   // ============================= main ===============================
 
   initial begin
@@ -3048,7 +3202,7 @@
       "errors":       fork begin test_errors(); release_errors(); end join
       "long_pages":   fork test_long_pages(); join
       "wide_records": fork test_wide_records(); join
-      "flush_lines":  fork test_flush_lines(); join
+      "flush_lines":  fork begin test_flush_lines(); release_flush_lines(); end join
       default:        bench_error($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
