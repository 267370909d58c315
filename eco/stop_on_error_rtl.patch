--- a/rtl/top/ibwt_regs.v
+++ b/rtl/top/ibwt_regs.v
@@ -21,6 +21,7 @@
   output reg  [31:0] core_rdata,
 
   output reg         engine_en,
+  output reg         stop_on_error,
   output reg  [3:0]  lane_en,
   output reg  [3:0]  lane_en_pin,
   input  wire [3:0]  lane_busy_pin,
@@ -81,13 +82,41 @@
   end
 
   // CTRL
+  wire ctrl_write;
+  reg  stop_armed;
+  wire stop_clear;
+
+  assign ctrl_write = write_access && request_word == WORD_CTRL;
+
+  // A flagged push clears ENGINE_EN if STOP_ON_ERROR was set in the cycle
+  // before, which is the value the distributor stopped its input on. Taking
+  // the bit from that cycle keeps a CTRL write in between from leaving the
+  // input blocked with ENGINE_EN still set. stop_armed needs no reset,
+  // because stop_clear is held off during a reset and every reset lasts long
+  // enough for it to take the cleared bit.
+  always @(posedge clk_core) begin
+    stop_armed <= stop_on_error;
+  end
+
+  assign stop_clear = stop_armed && page_in && (page_in_flags != 3'd0) && !core_reset;
+
+  // The stop wins over a CTRL write in the same cycle. ENGINE_EN keeps its
+  // load enable, as in the routed top, with the stop added to it.
   always @(posedge clk_core) begin
     if (core_reset) begin
       engine_en <= 1'b1;
-      lane_en   <= 4'hf;
-    end else if (write_access && request_word == WORD_CTRL) begin
-      engine_en <= request_data[0];
-      lane_en   <= request_data[7:4];
+    end else if (ctrl_write || stop_clear) begin
+      engine_en <= request_data[0] && !stop_clear;
+    end
+  end
+
+  always @(posedge clk_core) begin
+    if (core_reset) begin
+      stop_on_error <= 1'b0;
+      lane_en       <= 4'hf;
+    end else if (ctrl_write) begin
+      stop_on_error <= request_data[1];
+      lane_en       <= request_data[7:4];
     end
   end
 
@@ -157,7 +186,7 @@
 
   always @(*) begin
     case (request_word)
-      WORD_CTRL:        read_value = {24'd0, lane_en, 3'd0, engine_en};
+      WORD_CTRL:        read_value = {24'd0, lane_en, 2'd0, stop_on_error, engine_en};
       WORD_STATUS:      read_value = {11'd0, order_count, 6'd0, output_busy, input_busy, 4'd0, lane_busy};
       WORD_ERROR:       read_value = {29'd0, error_bits};
       WORD_PAGES_IN:    read_value = pages_in;
--- a/rtl/top/ibwt_distributor.v
+++ b/rtl/top/ibwt_distributor.v
@@ -16,6 +16,7 @@
   output reg          in_tready,
 
   input  wire         engine_en,
+  input  wire         stop_on_error,
   input  wire [3:0]   lane_en,
 
   input  wire [3:0]   pg_ready_pin,
@@ -97,7 +98,10 @@
     end
   end
 
-  wire can_start = engine_en && lane_found;
+  wire stop_block;
+  wire can_start;
+
+  assign can_start = engine_en && !stop_block && lane_found;
 
   // The lane choice is registered together with in_tready, so a header is
   // always sent to the lane that was open when in_tready was raised.
@@ -245,6 +249,26 @@
     end
   end
 
+  // stop on error
+  // With STOP_ON_ERROR set, no header is taken after a flagged page, from its
+  // last cycle until ENGINE_EN has fallen. In the last cycle the stop comes
+  // from the state and the header error flag alone. That is enough because
+  // can_start is read only in a page's last cycle, and it keeps in_tvalid off
+  // the path to in_tready. In the push cycle the armed copy of the bit
+  // decides, as in the register block, and from the next cycle ENGINE_EN is
+  // low.
+  reg  stop_armed;
+  wire stop_last;
+  wire stop_push;
+
+  always @(posedge clk_core) begin
+    stop_armed <= stop_on_error;
+  end
+
+  assign stop_last  = stop_on_error && ((state == STATE_PAD) || (state == STATE_PAGE && header_error));
+  assign stop_push  = stop_armed && order_push && (order_flags != 3'd0);
+  assign stop_block = stop_last || stop_push;
+
   assign order_push  = beat_valid && beat_last;
   assign order_lane  = beat_lane;
   assign order_flags = {header_error, long_page, short_page};
--- a/rtl/top/ibwt_top.v
+++ b/rtl/top/ibwt_top.v
@@ -47,6 +47,7 @@
 
   // distributor
   wire         engine_en;
+  wire         stop_on_error;
   wire [3:0]   lane_en;
   wire [3:0]   pg_ready;
   wire [3:0]   pg_valid;
@@ -58,23 +59,24 @@
   wire         input_busy;
 
   ibwt_distributor u_dist (
-    .clk_core     (clk_core),
-    .core_reset   (core_reset),
-    .test_mode    (test_mode),
-    .in_tvalid    (in_tvalid),
-    .in_tlast     (in_tlast),
-    .in_tdata     (in_tdata),
-    .in_tready    (in_tready),
-    .engine_en    (engine_en),
-    .lane_en      (lane_en),
-    .pg_ready_pin (pg_ready),
-    .pg_valid     (pg_valid),
-    .pg_last      (pg_last),
-    .pg_data      (pg_data),
-    .order_push   (order_push),
-    .order_lane   (order_lane),
-    .order_flags  (order_flags),
-    .input_busy   (input_busy)
+    .clk_core      (clk_core),
+    .core_reset    (core_reset),
+    .test_mode     (test_mode),
+    .in_tvalid     (in_tvalid),
+    .in_tlast      (in_tlast),
+    .in_tdata      (in_tdata),
+    .in_tready     (in_tready),
+    .engine_en     (engine_en),
+    .stop_on_error (stop_on_error),
+    .lane_en       (lane_en),
+    .pg_ready_pin  (pg_ready),
+    .pg_valid      (pg_valid),
+    .pg_last       (pg_last),
+    .pg_data       (pg_data),
+    .order_push    (order_push),
+    .order_lane    (order_lane),
+    .order_flags   (order_flags),
+    .input_busy    (input_busy)
   );
 
   // page order
@@ -339,6 +341,7 @@
     .core_ack      (core_ack),
     .core_rdata    (core_rdata),
     .engine_en     (engine_en),
+    .stop_on_error (stop_on_error),
     .lane_en       (lane_en),
     .lane_en_pin   (lane_en_pin),
     .lane_busy_pin (lane_busy),
