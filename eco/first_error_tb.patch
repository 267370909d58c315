--- a/tb/ibwt_tb.sv
+++ b/tb/ibwt_tb.sv
@@ -14,6 +14,7 @@
   localparam logic [7:0] ADDR_PAGES_IN = 8'h0C;
   localparam logic [7:0] ADDR_PAGES_OUT = 8'h10;
   localparam logic [7:0] ADDR_ERROR_PAGES = 8'h14;
+  localparam logic [7:0] ADDR_FIRST_ERROR = 8'h18;
 
   localparam logic [31:0] CTRL_RESET = 32'h0000_00F1;
 
@@ -140,6 +141,7 @@
   int page_serial;
   int pages_sent;
   int flagged_sent;
+  int first_error_page;
 
   // Stream controls
   int in_gap_percent;
@@ -370,6 +372,7 @@
     header_cycles.delete();
     pages_sent = 0;
     flagged_sent = 0;
+    first_error_page = 0;
     checks_on = 1'b1;
   endfunction
 
@@ -903,6 +906,7 @@
     reg_expect(ADDR_PAGES_IN, 32'(pages_sent), what);
     reg_expect(ADDR_PAGES_OUT, 32'(pages_sent), what);
     reg_expect(ADDR_ERROR_PAGES, 32'(flagged_sent), what);
+    reg_expect(ADDR_FIRST_ERROR, 32'(first_error_page), what);
   endtask
 
   // Core reset. A zero length gives a pulse that exactly one rising edge of clk_core sees.
@@ -1122,15 +1126,18 @@
     send_random_page(4);
     wait_input_taken(20000, "first page");
     reg_expect(ADDR_ERROR, 32'h0, "before any framing error");
+    reg_expect(ADDR_FIRST_ERROR, 32'h0, "before any framing error");
 
     // Short page ending on data beat 100, then a good page
     fill_page(0);
     random_origins();
+    first_error_page = pages_sent;
     send_page(KIND_SHORT, 101);
     send_random_page(0);
     wait_input_taken(20000, "short page");
     reg_expect(ADDR_ERROR, 32'h1, "after a short page");
     reg_expect(ADDR_ERROR_PAGES, 32'h1, "after a short page");
+    reg_expect(ADDR_FIRST_ERROR, 32'(first_error_page), "after a short page");
 
     // Write one to clear, and only the bits written
     reg_write(ADDR_ERROR, 32'h6);
@@ -1140,12 +1147,21 @@
     reg_write(ADDR_ERROR, 32'h1);
     reg_expect(ADDR_ERROR, 32'h0, "after clearing SHORT_PAGE");
 
+    // FIRST_ERROR keeps its page through the clear and ignores writes
+    reg_expect(ADDR_FIRST_ERROR, 32'(first_error_page), "after clearing SHORT_PAGE");
+    reg_write(ADDR_FIRST_ERROR, 32'hFFFF_FFFF);
+    reg_expect(ADDR_FIRST_ERROR, 32'(first_error_page), "after writing ones to FIRST_ERROR");
+    reg_write(ADDR_FIRST_ERROR, 32'h0);
+    reg_expect(ADDR_FIRST_ERROR, 32'(first_error_page), "after writing zero to FIRST_ERROR");
+
     // Header alone with in_tlast, then a long page and a good page right behind it
     random_origins();
+    first_error_page = pages_sent;
     send_page(KIND_SHORT, 1);
     send_random_page(1);
     wait_input_taken(20000, "header-only page");
     reg_expect(ADDR_ERROR, 32'h1, "after a header-only page");
+    reg_expect(ADDR_FIRST_ERROR, 32'(first_error_page), "after a header-only page with ERROR clear");
 
     fill_page(2);
     random_origins();
@@ -1153,6 +1169,7 @@
     send_random_page(3);
     wait_input_taken(20000, "long page");
     reg_expect(ADDR_ERROR, 32'h3, "after a long page");
+    reg_expect(ADDR_FIRST_ERROR, 32'(first_error_page), "after a long page with SHORT_PAGE set");
 
     // Long by more than a page
     send_random_page(0);
@@ -1189,6 +1206,7 @@
     wait_input_taken(30000, "header errors");
     reg_expect(ADDR_ERROR, 32'h5, "after header errors");
     reg_expect(ADDR_ERROR_PAGES, 32'(flagged_sent), "after header errors");
+    reg_expect(ADDR_FIRST_ERROR, 32'(first_error_page), "after header errors with SHORT_PAGE set");
     reg_write(ADDR_ERROR, 32'h7);
     reg_expect(ADDR_ERROR, 32'h0, "after clearing every bit");
     wait_drained(100000, "framing errors");
@@ -1238,6 +1256,7 @@
     // ENGINE_EN falls while the tail of a long page is dropped
     fill_page(1);
     random_origins();
+    first_error_page = pages_sent;
     send_page(KIND_LONG, 200);
     send_random_page(2);
     stop_at = beats_accepted + 257 + 50;
@@ -1258,6 +1277,7 @@
     end
     reg_write(ADDR_CTRL, CTRL_RESET);
     reg_write(ADDR_ERROR, 32'h7);
+    reg_expect(ADDR_FIRST_ERROR, 32'(first_error_page), "after a long page and the clear of ERROR");
     wait_drained(40000, "engine enabled after a long page");
 
     // Every lane off, engine on
@@ -1587,6 +1607,15 @@
         fail($sformatf("STATUS 0x%08x after page %0d of a reset, expected lanes 0 to %0d busy", value, page, page));
       end
     end
+
+    // A flagged page numbered from the reset, for the next reset to clear
+    fill_page(0);
+    random_origins();
+    first_error_page = pages_sent;
+    send_page(KIND_SHORT, 80);
+    wait_input_taken(5000, "flagged page after a core reset");
+    reg_expect(ADDR_FIRST_ERROR, 32'(first_error_page), "flagged page after a core reset");
+    reg_expect(ADDR_ERROR, 32'h1, "flagged page after a core reset");
     for (int page = 0; page < 4; page++) begin
       send_random_page(-1);
     end
@@ -1616,6 +1645,7 @@
       fail($sformatf("in_tready rose %0d cycles after rst_core_n rose", first_ready_after_reset));
     end
     $display("two-edge reset: in_tready rose %0d cycles after rst_core_n rose", first_ready_after_reset);
+    reg_expect(ADDR_FIRST_ERROR, 32'h0, "after a two-edge core reset");
 
     // A pulse seen by one edge may be ignored, but must never reset only part of the block.
     // CTRL tells afterwards which of the two happened.
@@ -1694,6 +1724,17 @@
     end
     wait_drained(80000, "after the core resets");
     check_idle_registers("after the core resets");
+
+    // First flagged page after the resets, behind a good one
+    send_random_page(-1);
+    fill_page(2);
+    random_origins();
+    first_error_page = pages_sent;
+    send_page(KIND_LONG, 20);
+    send_random_page(-1);
+    wait_drained(40000, "flagged page after the core resets");
+    reg_expect(ADDR_ERROR, 32'h2, "flagged page after the core resets");
+    check_idle_registers("flagged page after the core resets");
   endtask
 
   // Scan shift from scan_in with the clocks running. Outside the netlist's chains only the
@@ -1737,6 +1778,7 @@
     end
     reg_expect(ADDR_CTRL, CTRL_RESET, "after a shift and both resets");
     reg_expect(ADDR_ERROR, 32'h0, "after a shift and both resets");
+    reg_expect(ADDR_FIRST_ERROR, 32'h0, "after a shift and both resets");
     check_idle_registers("after a shift and both resets");
   endtask
 
@@ -1894,6 +1936,70 @@
     reset_request_watch = 1'b0;
   endtask
 
+  // A clear of SHORT_PAGE raised after rst_reg_n falls and held through the reset, while a
+  // short page is pushed. The clear acts once, after F1, so the page finds SHORT_PAGE set and
+  // FIRST_ERROR keeps its number.
+  task automatic clear_held_through_port_reset(input int raise_ps);
+    logic [31:0] value;
+    int page;
+    int waited;
+    string what;
+
+    wait_drained(40000, "pages before a clear held through a register-port reset");
+    reg_expect(ADDR_ERROR, 32'h1, "before a clear held through a register-port reset");
+    reg_expect(ADDR_FIRST_ERROR, 32'(first_error_page), "before a clear held through a register-port reset");
+    write_in_port_reset(ADDR_ERROR, 32'h1, raise_ps);
+
+    // Page with in_tlast on beat 2, pushed before rst_reg_n rises
+    repeat (3) @(posedge clk_reg);
+    fill_page(-1);
+    random_origins();
+    page = pages_sent;
+    send_page(KIND_SHORT, 2);
+    wait_input_taken(20000, "short page in a register-port reset");
+    release_port_reset(1);
+    reset_request_watch = 1'b0;
+    what = $sformatf("a clear of SHORT_PAGE raised %.1f ns after rst_reg_n fell and held through the reset, in which page %0d was pushed",
+        raise_ps / 1000.0, page);
+
+    waited = 0;
+    do begin
+      @(posedge clk_reg);
+      waited++;
+      if (waited > 17) begin
+        fail($sformatf("no reg_ack within 16 cycles after F1 for %s", what));
+      end
+    end while (!reg_ack);
+    reg_req <= 1'b0;
+    reg_we <= 1'($urandom);
+    reg_addr <= 8'($urandom);
+    reg_wdata <= $urandom;
+    waited = 0;
+    do begin
+      @(posedge clk_reg);
+      waited++;
+      if (waited > REG_TIMEOUT) begin
+        fail("reg_ack stayed high after reg_req fell");
+      end
+    end while (reg_ack);
+
+    reg_read(ADDR_ERROR, value);
+    if (value !== 32'h0) begin
+      fail($sformatf("ERROR reads 0x%08x after %s, expected 0x00000000", value, what));
+    end
+    reg_read(ADDR_FIRST_ERROR, value);
+    if (value !== 32'(first_error_page)) begin
+      fail($sformatf("FIRST_ERROR reads %0d after %s, expected %0d", value, what, first_error_page));
+    end
+
+    // SHORT_PAGE set again
+    fill_page(0);
+    random_origins();
+    first_error_page = pages_sent;
+    send_page(KIND_SHORT, 120);
+    wait_input_taken(20000, "short page after a clear held through a register-port reset");
+  endtask
+
   task automatic run_register_reset();
     logic [31:0] value;
     logic [31:0] written;
@@ -1903,7 +2009,17 @@
     int drop_ps;
     int edges;
 
+    // A flagged page first, so that FIRST_ERROR holds a number other than 0 through the resets
     configure_traffic(20, 80);
+    send_random_page(-1);
+    send_random_page(-1);
+    fill_page(0);
+    random_origins();
+    first_error_page = pages_sent;
+    send_page(KIND_SHORT, 150);
+    wait_input_taken(20000, "flagged page before register-port resets");
+    reg_expect(ADDR_FIRST_ERROR, 32'(first_error_page), "before register-port resets");
+
     for (int page = 0; page < 12; page++) begin
       send_random_page(-1);
     end
@@ -1940,8 +2056,17 @@
         fail($sformatf("a read held through a register-port reset gives 0x%08x, expected 0x%08x", held_result, written));
       end
     end
+
+    // Writes and a read of FIRST_ERROR cut or held by a register-port reset
+    register_reset_during(1'b1, ADDR_FIRST_ERROR, 32'h0, 1, 1'b0);
+    register_reset_during(1'b1, ADDR_FIRST_ERROR, 32'hFFFF_FFFF, 2, 1'b1);
+    register_reset_during(1'b0, ADDR_FIRST_ERROR, 32'h0, 0, 1'b1);
+    if (held_result != 32'(first_error_page)) begin
+      fail($sformatf("FIRST_ERROR read through a register-port reset gives 0x%08x, expected 0x%08x", held_result, first_error_page));
+    end
     reg_write(ADDR_CTRL, CTRL_RESET);
     wait_drained(150000, "traffic under register-port resets");
+    reg_expect(ADDR_ERROR, 32'h1, "after register-port resets");
     check_idle_registers("after register-port resets");
 
     // Writes raised just after rst_reg_n falls and dropped before it rises, on an idle block
@@ -1971,6 +2096,293 @@
     send_random_page(-1);
     wait_drained(40000, "page after writes in register-port resets");
     check_idle_registers("after writes in register-port resets");
+
+    // Clears of SHORT_PAGE held through register-port resets
+    for (int trial = 0; trial < 4; trial++) begin
+      if (trial < 2) begin
+        raise_ps = trial[0] ? 2300 : 300;
+      end else begin
+        raise_ps = $urandom_range(2300, 300);
+      end
+      clear_held_through_port_reset(raise_ps);
+    end
+    wait_drained(40000, "pages after clears held through register-port resets");
+    reg_expect(ADDR_ERROR, 32'h1, "after clears held through register-port resets");
+    check_idle_registers("after clears held through register-port resets");
+  endtask
+
+  // FIRST_ERROR during traffic. It reads 0 until the first flagged page is pushed and that
+  // page's number from then on, because ERROR is not cleared in between.
+  task automatic check_first_error_in_flight();
+    logic [31:0] value;
+    bit none_yet;
+    bit pushed;
+    reg_read(ADDR_FIRST_ERROR, value);
+    none_yet = ends_until(reg_ack_cycle, 1'b1) == 0;
+    pushed = ends_until(reg_request_cycle - 8, 1'b1) != 0;
+    if (!(value === 32'h0 && !pushed) && !(value === 32'(first_error_page) && !none_yet)) begin
+      fail($sformatf("FIRST_ERROR reads 0x%08x during traffic, expected %s", value,
+          none_yet ? "0" : (pushed ? $sformatf("%0d", first_error_page) : $sformatf("0 or %0d", first_error_page))));
+    end
+  endtask
+
+  // Accesses lined up with a page end. A request raised at a clk_reg edge of one fixed phase
+  // to clk_core is performed a fixed number of core cycles after that edge. The last beat of
+  // a page with a header error is held back and released a chosen number of cycles after
+  // the edge, which moves the push of the page's order entry against the access one cycle at
+  // a time. A PAGES_IN read finds the release that puts both in one cycle.
+  localparam real REG_PERIOD_NS = 10.0;
+
+  real core_edge_time;
+  real core_edge_period;
+  real reference_phase;
+  bit reference_chosen;
+  int aligned_delay;
+  int aligned_offset;
+  longint timed_edge_cycle;
+
+  always @(posedge clk_core) begin
+    core_edge_period = $realtime - core_edge_time;
+    core_edge_time = $realtime;
+  end
+
+  // The edge and the next few clk_reg edges must keep well away from clk_core edges, where
+  // the order of the two clocks in a time step would decide the cycle.
+  function automatic bit phase_clear(input real phase);
+    real later;
+    for (int step = 0; step < 4; step++) begin
+      later = phase + step * REG_PERIOD_NS;
+      later = later - core_edge_period * $floor(later / core_edge_period);
+      if (later < 0.1 * core_edge_period || later > 0.9 * core_edge_period) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  task automatic wait_reference_edge();
+    real phase;
+    int waited;
+    waited = 0;
+    forever begin
+      @(posedge clk_reg);
+      phase = $realtime - core_edge_time;
+      if (!reference_chosen && phase_clear(phase)) begin
+        reference_phase = phase;
+        reference_chosen = 1'b1;
+        $display("timed access: clk_reg edges %.3f ns after a clk_core edge", phase);
+        return;
+      end
+      if (reference_chosen && phase > reference_phase - 0.005 && phase < reference_phase + 0.005) begin
+        return;
+      end
+      waited++;
+      if (waited > 2000) begin
+        fail("no clk_reg edge at the reference phase within 2000 cycles");
+        return;
+      end
+    end
+  endtask
+
+  // Queue a page with a header error and let in all but its last beat
+  task automatic send_held_page();
+    wait_input_taken(20000, "page before a held page");
+    fill_page(-1);
+    random_origins();
+    page_origin[1] = page_origin[1] | 16'h0800;
+    input_stop_after = beats_accepted + PAGE_BEATS;
+    send_page(KIND_NORMAL, 0);
+    wait_accepted(input_stop_after, 20000, "held page");
+  endtask
+
+  // One access from a reference edge, with the held last beat released `delay` cycles after
+  // it. Gives the read data and the cycles from the edge to the cycle the last beat was taken.
+  task automatic timed_access(input bit write, input logic [7:0] address, input logic [31:0] data, input int delay,
+      output logic [31:0] result, output int offset);
+    longint last_beat;
+    int waited;
+    wait (!host_busy);
+    last_beat = input_stop_after + 1;
+    wait_reference_edge();
+    if (reg_ack) begin
+      fail("reg_ack high at a timed request");
+    end
+    reg_we <= write;
+    reg_addr <= address;
+    reg_wdata <= data;
+    reg_req <= 1'b1;
+    timed_edge_cycle = core_cycle;
+    fork
+      begin
+        do begin
+          @(negedge clk_core);
+        end while (core_cycle < timed_edge_cycle + delay);
+        input_stop_after = -1;
+      end
+      begin
+        waited = 0;
+        do begin
+          @(posedge clk_reg);
+          waited++;
+          if (waited > REG_TIMEOUT) begin
+            fail($sformatf("no reg_ack for a timed access to 0x%02x", address));
+          end
+        end while (!reg_ack);
+        result = reg_rdata;
+        reg_req <= 1'b0;
+        waited = 0;
+        do begin
+          @(posedge clk_reg);
+          waited++;
+          if (waited > REG_TIMEOUT) begin
+            fail("reg_ack stayed high after a timed access");
+          end
+        end while (reg_ack);
+      end
+    join
+    wait_accepted(last_beat, 2000, "released last beat");
+    offset = int'(page_end_cycles[page_end_cycles.size() - 1] - timed_edge_cycle);
+    wait_input_taken(20000, "timed page");
+  endtask
+
+  // PAGES_IN from before the push means the read fell in or before the push cycle.
+  task automatic align_read(input int delay, output bit early, output int offset);
+    logic [31:0] value;
+    int page;
+    page = pages_sent;
+    send_held_page();
+    timed_access(1'b0, ADDR_PAGES_IN, 32'h0, delay, value, offset);
+    if (value != 32'(page) && value != 32'(page + 1)) begin
+      fail($sformatf("PAGES_IN reads %0d around the push of page %0d", value, page));
+    end
+    early = value == 32'(page);
+  endtask
+
+  task automatic align_page_end();
+    int low;
+    int high;
+    int middle;
+    int offset_low;
+    int offset_high;
+    int offset;
+    bit early;
+
+    // An access is acknowledged within 8 clk_reg cycles of the first edge that sees the
+    // request, so it is performed before this many core cycles have passed.
+    low = 0;
+    high = int'(10.0 * REG_PERIOD_NS / core_edge_period) + 8;
+    align_read(low, early, offset_low);
+    if (early) begin
+      fail($sformatf("a PAGES_IN read missed a push %0d cycles after its request edge", offset_low));
+    end
+    align_read(high, early, offset_high);
+    if (!early) begin
+      fail($sformatf("a PAGES_IN read saw a push %0d cycles after its request edge", offset_high));
+    end
+    while (high - low > 1 && !failed) begin
+      middle = (low + high) / 2;
+      align_read(middle, early, offset);
+      if (early) begin
+        high = middle;
+        offset_high = offset;
+      end else begin
+        low = middle;
+        offset_low = offset;
+      end
+    end
+    if (offset_high != offset_low + 1) begin
+      fail($sformatf("page ends %0d and %0d cycles after the request edge bound the access, not one cycle apart", offset_low, offset_high));
+    end
+    aligned_delay = high;
+    aligned_offset = offset_high;
+    $display("timed access: a last beat taken %0d cycles after the request edge is pushed in the access cycle", aligned_offset);
+  endtask
+
+  // A timed access on a new held page, `lead` cycles before the push (0: same cycle, -1: one
+  // cycle after it). Gives the page's number and the read data.
+  task automatic timed_page(input bit write, input logic [7:0] address, input logic [31:0] data, input int lead,
+      output int page, output logic [31:0] result);
+    int offset;
+    page = pages_sent;
+    send_held_page();
+    timed_access(write, address, data, aligned_delay + lead, result, offset);
+    if (offset != aligned_offset + lead) begin
+      fail($sformatf("a held last beat was taken %0d cycles after the request edge, expected %0d", offset, aligned_offset + lead));
+    end
+  endtask
+
+  task automatic check_first_error_timing();
+    logic [31:0] value;
+    int page;
+    int held_page;
+
+    configure_traffic(0, 100);
+    reg_write(ADDR_ERROR, 32'h7);
+    reg_expect(ADDR_ERROR, 32'h0, "before the timed accesses");
+    fill_page(0);
+    random_origins();
+    first_error_page = pages_sent;
+    send_page(KIND_LONG, 10);
+    wait_input_taken(20000, "flagged page before the timed accesses");
+    reg_expect(ADDR_FIRST_ERROR, 32'(first_error_page), "before the timed accesses");
+
+    // Alignment, with ERROR set all along
+    align_page_end();
+    reg_expect(ADDR_ERROR, 32'h6, "after the alignment pages");
+    reg_expect(ADDR_FIRST_ERROR, 32'(first_error_page), "after the alignment pages, with ERROR set");
+
+    // Read in the cycle of a capture, then one cycle after one. Each timed write below also
+    // shows in ERROR on which side of the push it fell.
+    reg_write(ADDR_ERROR, 32'h6);
+    timed_page(1'b0, ADDR_FIRST_ERROR, 32'h0, 0, page, value);
+    if (value != 32'(first_error_page)) begin
+      fail($sformatf("FIRST_ERROR read in the cycle that it takes page %0d gives 0x%08x, expected the old 0x%08x", page, value, first_error_page));
+    end
+    first_error_page = page;
+    reg_expect(ADDR_FIRST_ERROR, 32'(first_error_page), "after a read in the cycle of the capture");
+    reg_write(ADDR_ERROR, 32'h4);
+    timed_page(1'b0, ADDR_FIRST_ERROR, 32'h0, -1, page, value);
+    if (value != 32'(page)) begin
+      fail($sformatf("FIRST_ERROR read one cycle after it takes page %0d gives 0x%08x", page, value));
+    end
+    first_error_page = page;
+
+    // Write that clears the last set bit in the cycle of a push: ERROR keeps the new header
+    // error and FIRST_ERROR takes the page
+    timed_page(1'b1, ADDR_ERROR, 32'h4, 0, page, value);
+    reg_expect(ADDR_ERROR, 32'h4, "HEADER_ERROR cleared in the cycle of a new header error");
+    reg_expect(ADDR_FIRST_ERROR, 32'(page), "ERROR's last bit cleared in the cycle of a flagged push");
+    first_error_page = page;
+
+    // Write that clears one of two set bits in the cycle of a push
+    fill_page(1);
+    random_origins();
+    send_page(KIND_SHORT, 60);
+    wait_input_taken(20000, "short page before the timed accesses");
+    reg_expect(ADDR_ERROR, 32'h5, "short page with HEADER_ERROR set");
+    timed_page(1'b1, ADDR_ERROR, 32'h4, 0, page, value);
+    reg_expect(ADDR_ERROR, 32'h5, "HEADER_ERROR cleared in the cycle of a new header error, SHORT_PAGE set");
+    reg_expect(ADDR_FIRST_ERROR, 32'(first_error_page), "one of two ERROR bits cleared in the cycle of a flagged push");
+
+    // Write that clears every bit one cycle after a push
+    timed_page(1'b1, ADDR_ERROR, 32'h5, -1, page, value);
+    reg_expect(ADDR_ERROR, 32'h0, "ERROR cleared one cycle after a header error");
+    reg_expect(ADDR_FIRST_ERROR, 32'(first_error_page), "ERROR cleared one cycle after a flagged push");
+
+    // Last bit of another kind cleared in the cycle of a push
+    fill_page(1);
+    random_origins();
+    held_page = pages_sent;
+    send_page(KIND_SHORT, 2);
+    wait_input_taken(20000, "header-only page before the timed accesses");
+    reg_expect(ADDR_FIRST_ERROR, 32'(held_page), "header-only page with ERROR clear");
+    timed_page(1'b1, ADDR_ERROR, 32'h1, 0, page, value);
+    reg_expect(ADDR_ERROR, 32'h4, "SHORT_PAGE cleared in the cycle of a header error");
+    reg_expect(ADDR_FIRST_ERROR, 32'(page), "SHORT_PAGE cleared in the cycle of a flagged push");
+    first_error_page = page;
+
+    wait_drained(60000, "timed pages");
+    check_idle_registers("after the timed accesses");
   endtask
 
   task automatic run_registers();
@@ -2012,11 +2424,15 @@
 
     // Counters and STATUS while pages flow, with errors among them
     configure_traffic(25, 75);
+    first_error_page = -1;
     for (int page = 0; page < 14; page++) begin
       if (page == 3 || page == 9) begin
         send_random_page(0);
         fill_page(1);
         random_origins();
+        if (first_error_page < 0) begin
+          first_error_page = pages_sent;
+        end
         send_page(KIND_SHORT, 200);
       end else if (page == 6) begin
         send_random_page(4);
@@ -2031,10 +2447,14 @@
     end
     while (expected_data.size() != 0) begin
       check_counters_in_flight();
+      check_first_error_in_flight();
     end
     wait_drained(1000, "register traffic");
     reg_expect(ADDR_ERROR, 32'h7, "after errors of each kind");
     check_idle_registers("after register traffic");
+    reg_write(ADDR_FIRST_ERROR, 32'hFFFF_FFFF);
+    reg_write(8'h1A, 32'h0);
+    reg_expect(8'h1B, 32'(first_error_page), "FIRST_ERROR written, read at byte offset 3");
 
     // Input paused in mid-page and output held, so STATUS is steady
     configure_traffic(0, 100);
@@ -2058,6 +2478,8 @@
     ready_mode = READY_RANDOM;
     wait_drained(40000, "paused page");
     check_idle_registers("after the paused page");
+
+    check_first_error_timing();
   endtask
 
   // Main sequence
@@ -2087,6 +2509,7 @@
     page_serial = 0;
     pages_sent = 0;
     flagged_sent = 0;
+    first_error_page = 0;
     in_gap_percent = 0;
     input_stop_after = -1;
     ready_mode = READY_LOW;
@@ -2099,6 +2522,9 @@
     pulse_pending = 1'b0;
     core_resets = 0;
     header_waiting_at_release = 1'b0;
+    reference_chosen = 1'b0;
+    core_edge_time = 0.0;
+    core_edge_period = period_ns;
     driver_flushed = 1'b0;
     flush_cycle = -1;
     reg_checks_on = 1'b0;
