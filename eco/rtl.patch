--- a/rtl/cpart.sv
+++ b/rtl/cpart.sv
@@ -66,6 +66,7 @@
   logic [255:0] beat_data;
   logic         beat_event;
   logic         page_event;
+  logic         stray_beat;
 
   cpart_col_in u_col_in (
     .clk        (clk),
@@ -85,7 +86,8 @@
     .beat_desc  (beat_desc),
     .beat_data  (beat_data),
     .beat_event (beat_event),
-    .page_event (page_event)
+    .page_event (page_event),
+    .stray_beat (stray_beat)
   );
 
   logic [7:0]   dispatch_valid;
@@ -594,6 +596,7 @@
     .tile_length_error (tile_length_error),
     .page_event        (page_event),
     .beat_event        (beat_event),
+    .stray_beat        (stray_beat),
     .line_event        (line_event)
   );
 
--- a/rtl/cpart_col_in.sv
+++ b/rtl/cpart_col_in.sv
@@ -24,7 +24,8 @@
   output logic [255:0] beat_data,
 
   output logic         beat_event,
-  output logic         page_event
+  output logic         page_event,
+  output logic         stray_beat
 );
 
   localparam int BEAT_BITS = 256 + 64 + 2;
@@ -100,6 +101,31 @@
   end
 
   // ------------------------------------------------------------------
+  // Page framing
+  // ------------------------------------------------------------------
+
+  // The page flag takes each accepted beat one cycle late, from the flags
+  // in the pin register, to keep it off the pin paths. The flag as it
+  // stands after the previous beat is rebuilt for the beat at the pins.
+  logic in_page_q;
+  logic in_page;
+  logic pin_first;
+  logic pin_last;
+
+  assign pin_first  = pin_beat_q[BEAT_BITS-1];
+  assign pin_last   = pin_beat_q[BEAT_BITS-2];
+  assign in_page    = beat_event ? ~pin_last & (pin_first | in_page_q) : in_page_q;
+  assign stray_beat = beat_event & ~pin_first & ~in_page_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      in_page_q <= 1'b0;
+    end else begin
+      in_page_q <= in_page;
+    end
+  end
+
+  // ------------------------------------------------------------------
   // Occupancy and ready
   // ------------------------------------------------------------------
 
@@ -140,7 +166,7 @@
       skid_read_q  <= skid_read_q ^ take_skid;
       skid_count_q <= skid_count_q + 2'(push) - 2'(take_skid);
       beat_event   <= col_valid & ready_q;
-      page_event   <= col_valid & ready_q & col_first;
+      page_event   <= col_valid & ready_q & col_first & ~in_page;
     end
   end
 
--- a/rtl/cpart_regs.sv
+++ b/rtl/cpart_regs.sv
@@ -28,6 +28,7 @@
 
   input  logic        page_event,
   input  logic        beat_event,
+  input  logic        stray_beat,
   input  logic        line_event
 );
 
@@ -35,15 +36,17 @@
   // Address decode
   // ------------------------------------------------------------------
 
-  localparam logic [9:0] WORD_ID     = 10'h000;
-  localparam logic [9:0] WORD_CONFIG = 10'h001;
-  localparam logic [9:0] WORD_SEED   = 10'h002;
-  localparam logic [9:0] WORD_STATUS = 10'h003;
-  localparam logic [9:0] WORD_PAGES  = 10'h004;
-  localparam logic [9:0] WORD_BEATS  = 10'h005;
-  localparam logic [9:0] WORD_LINES  = 10'h006;
+  localparam logic [9:0] WORD_ID       = 10'h000;
+  localparam logic [9:0] WORD_CONFIG   = 10'h001;
+  localparam logic [9:0] WORD_SEED     = 10'h002;
+  localparam logic [9:0] WORD_STATUS   = 10'h003;
+  localparam logic [9:0] WORD_PAGES    = 10'h004;
+  localparam logic [9:0] WORD_BEATS    = 10'h005;
+  localparam logic [9:0] WORD_LINES    = 10'h006;
+  localparam logic [9:0] WORD_REVISION = 10'h007;
 
-  localparam logic [31:0] ID_VALUE = {16'h4350, 8'(NUM_PARTITIONS), 8'd8};
+  localparam logic [31:0] ID_VALUE       = {16'h4350, 8'(NUM_PARTITIONS), 8'd8};
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0001;
 
   logic write;
   logic write_config;
@@ -125,10 +128,14 @@
   logic [3:0] error_q;
   logic [3:0] error_set;
   logic [3:0] error_clear;
+  logic       frame_error_q;
+  logic       frame_error_clear;
 
   assign error_set   = {write_config & ~config_valid, kind_error, length_error_seen_q, code_error_seen_q};
   assign error_clear = write_status ? access_wdata[3:0] : 4'd0;
 
+  assign frame_error_clear = write_status & access_wdata[4];
+
   // A new error in the cycle of a clearing write stays set. A taken write
   // in the cycle the configuration beat leaves keeps config_pending set,
   // so the next data page carries the newer values.
@@ -137,11 +144,13 @@
       code_error_seen_q   <= 1'b0;
       length_error_seen_q <= 1'b0;
       error_q             <= 4'd0;
+      frame_error_q       <= 1'b0;
       config_pending      <= 1'b0;
     end else begin
       code_error_seen_q   <= |tile_code_error;
       length_error_seen_q <= |tile_length_error;
       error_q             <= (error_q & ~error_clear) | error_set;
+      frame_error_q       <= (frame_error_q & ~frame_error_clear) | stray_beat;
       config_pending      <= take_config | write_seed | (config_pending & ~config_sent);
     end
   end
@@ -215,14 +224,15 @@
 
   always_comb begin
     case (access_word)
-      WORD_ID:     read_data = ID_VALUE;
-      WORD_CONFIG: read_data = {18'd0, config_row_bits, 2'd0, config_code_bits};
-      WORD_SEED:   read_data = config_seed;
-      WORD_STATUS: read_data = {23'd0, config_pending, 4'd0, error_q};
-      WORD_PAGES:  read_data = page_count_q;
-      WORD_BEATS:  read_data = beat_count_q;
-      WORD_LINES:  read_data = line_count_q;
-      default:     read_data = 32'd0;
+      WORD_ID:       read_data = ID_VALUE;
+      WORD_CONFIG:   read_data = {18'd0, config_row_bits, 2'd0, config_code_bits};
+      WORD_SEED:     read_data = config_seed;
+      WORD_STATUS:   read_data = {23'd0, config_pending, 3'd0, frame_error_q, error_q};
+      WORD_PAGES:    read_data = page_count_q;
+      WORD_BEATS:    read_data = beat_count_q;
+      WORD_LINES:    read_data = line_count_q;
+      WORD_REVISION: read_data = REVISION_VALUE;
+      default:       read_data = 32'd0;
     endcase
   end
 
--- a/rtl/cpart_unpack.sv
+++ b/rtl/cpart_unpack.sv
@@ -305,6 +305,7 @@
   logic        p_code_q;
   logic        p_load_q;
   logic        p_size_q;
+  logic        load_end_q;
   logic        p_flush_q;
   logic        p_config_q;
   logic [63:0] p_low_q;
@@ -349,6 +350,7 @@
       p_code_q   <= 1'b0;
       p_load_q   <= 1'b0;
       p_size_q   <= 1'b0;
+      load_end_q <= 1'b0;
       p_flush_q  <= 1'b0;
       p_config_q <= 1'b0;
     end else begin
@@ -356,6 +358,7 @@
       p_code_q   <= produce & (start ? (desc_kind == KIND_CODES) : code_page_q);
       p_load_q   <= load_emit;
       p_size_q   <= start_load;
+      load_end_q <= load_pop & head_last;
       p_flush_q  <= start_flush;
       p_config_q <= start_config;
     end
@@ -387,6 +390,7 @@
   logic [63:0] data_high;
   logic [32:0] size_sum;
   logic [9:0]  dict_size;
+  logic [9:0]  carried_size;
 
   assign value_mask = 32'hFFFF_FFFF >> (5'd31 - p_width_m1_q);
   assign value      = 32'(p_low_q >> p_shift_q) & value_mask;
@@ -407,6 +411,12 @@
   assign size_sum  = {1'b0, p_low_q[63:32]} + {17'd0, p_low_q[31:16]};
   assign dict_size = (size_sum > 33'd511) ? 10'd512 : size_sum[9:0];
 
+  // The size takes effect when the load page ends. A page that ends with
+  // entries still to come took two at every step, so its walker index is
+  // min(512, first + n). Otherwise it carried its whole count and the size
+  // taken from its descriptor stands.
+  assign carried_size = index_over_q ? 10'd512 : index_q;
+
   logic item_flag_clk;
   logic item_low_clk;
   logic item_high_clk;
@@ -435,7 +445,7 @@
 
   cpart_clock_gate u_item_size_gate (
     .clk         (clk),
-    .enable      (advance & p_size_q),
+    .enable      (advance & (p_size_q | (load_end_q & have_entries))),
     .test_enable (scan_en),
     .gated_clk   (item_size_clk)
   );
@@ -452,7 +462,7 @@
       item_value  <= p_value_q;
       item_code   <= p_code_q;
       item_load   <= p_load_q;
-      item_size   <= p_size_q;
+      item_size   <= load_end_q;
       item_flush  <= p_flush_q;
       item_config <= p_config_q;
     end
@@ -474,7 +484,7 @@
   end
 
   always_ff @(posedge item_size_clk) begin
-    item_dict_size <= dict_size;
+    item_dict_size <= p_size_q ? dict_size : carried_size;
   end
 
   assign item_data = {item_high_q, item_low_q};
