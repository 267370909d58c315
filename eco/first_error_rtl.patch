--- a/rtl/top/ibwt_regs.v
+++ b/rtl/top/ibwt_regs.v
@@ -39,6 +39,7 @@
   localparam [5:0] WORD_PAGES_IN    = 6'd3;
   localparam [5:0] WORD_PAGES_OUT   = 6'd4;
   localparam [5:0] WORD_ERROR_PAGES = 6'd5;
+  localparam [5:0] WORD_FIRST_ERROR = 6'd6;
 
   // handshake
   wire request_sync;
@@ -135,6 +136,22 @@
     .value       (error_pages)
   );
 
+  // FIRST_ERROR, the number of the first flagged page while ERROR is clear
+  reg  [31:0] first_error;
+  wire        error_held;
+  wire        first_capture;
+
+  assign error_held    = ((error_bits & ~error_clear) != 3'd0);
+  assign first_capture = page_in && (page_in_flags != 3'd0) && !error_held;
+
+  always @(posedge clk_core) begin
+    if (core_reset) begin
+      first_error <= 32'd0;
+    end else if (first_capture) begin
+      first_error <= pages_in;
+    end
+  end
+
   // read mux
   reg [31:0] read_value;
 
@@ -146,6 +163,7 @@
       WORD_PAGES_IN:    read_value = pages_in;
       WORD_PAGES_OUT:   read_value = pages_out;
       WORD_ERROR_PAGES: read_value = error_pages;
+      WORD_FIRST_ERROR: read_value = first_error;
       default:          read_value = 32'd0;
     endcase
   end
