--- a/rtl/cpart_dispatch.sv
+++ b/rtl/cpart_dispatch.sv
@@ -173,7 +173,7 @@
   // A beat with col_first inside a page is taken as part of that page
   assign page_start = head_valid_q & head_first_q & (mode_q == MODE_IDLE);
 
-  assign send_config    = page_start & head_data_page_q & config_pending;
+  assign send_config    = page_start & (head_data_page_q | head_broadcast_q) & config_pending;
   assign start_data     = page_start & head_data_page_q & ~config_pending;
   assign start_reserved = page_start & ~head_data_page_q & ~head_broadcast_q;
 
@@ -182,7 +182,8 @@
     head_done = 1'b0;
     mode_next = mode_q;
 
-    // The data page waits in the head register behind its configuration beat
+    // A data, load or flush page waits in the head register behind its
+    // configuration beat
     if (send_config) begin
       send = {TILES{all_have_credit}};
     end else if (start_data) begin
--- a/rtl/cpart_regs.sv
+++ b/rtl/cpart_regs.sv
@@ -46,7 +46,7 @@
   localparam logic [9:0] WORD_REVISION = 10'h007;
 
   localparam logic [31:0] ID_VALUE       = {16'h4350, 8'(NUM_PARTITIONS), 8'd8};
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0001;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0002;
 
   logic write;
   logic write_config;
@@ -138,7 +138,7 @@
 
   // A new error in the cycle of a clearing write stays set. A taken write
   // in the cycle the configuration beat leaves keeps config_pending set,
-  // so the next data page carries the newer values.
+  // so the next page of kind 0 to 3 carries the newer values.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       code_error_seen_q   <= 1'b0;
