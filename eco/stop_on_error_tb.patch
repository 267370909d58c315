--- a/tb/ibwt_tb.sv
+++ b/tb/ibwt_tb.sv
@@ -17,6 +17,8 @@
   localparam logic [7:0] ADDR_FIRST_ERROR = 8'h18;
 
   localparam logic [31:0] CTRL_RESET = 32'h0000_00F1;
+  localparam logic [31:0] CTRL_STOP = 32'h0000_00F3;
+  localparam logic [31:0] CTRL_STOPPED = 32'h0000_00F2;
 
   localparam int KIND_NORMAL = 0;
   localparam int KIND_SHORT = 1;
@@ -142,6 +144,10 @@
   int pages_sent;
   int flagged_sent;
   int first_error_page;
+  longint last_end_cycle;
+  longint tlast_cycle;
+  longint ready_high_cycle;
+  longint ready_low_cycle;
 
   // Stream controls
   int in_gap_percent;
@@ -249,6 +255,7 @@
   // Input driver
   bit driver_flushed;
   longint flush_cycle;
+  bit keep_input_at_reset;
 
   always @(posedge clk_core) begin
     core_cycle <= core_cycle + 1;
@@ -270,6 +277,7 @@
       if (input_page_end[0]) begin
         page_end_cycles.push_back(core_cycle + input_end_delay[0]);
         page_end_flagged.push_back(input_end_flagged[0]);
+        last_end_cycle = core_cycle + input_end_delay[0];
       end
       beats_accepted++;
       void'(input_data.pop_front());
@@ -280,7 +288,7 @@
       void'(input_end_flagged.pop_front());
     end
 
-    if (!rst_core_n && !driver_flushed) begin
+    if (!rst_core_n && !driver_flushed && !keep_input_at_reset) begin
       // The sender abandons its page at a core reset and starts again with a header.
       driver_flushed = 1'b1;
       flush_cycle = core_cycle;
@@ -308,6 +316,18 @@
     end
   end
 
+  // Last cycles of in_tready high and low, and of an accepted in_tlast
+  always @(posedge clk_core) begin
+    if (in_tready === 1'b1) begin
+      ready_high_cycle = core_cycle;
+    end else begin
+      ready_low_cycle = core_cycle;
+    end
+    if (checks_on && in_tvalid && in_tready && in_tlast) begin
+      tlast_cycle = core_cycle;
+    end
+  end
+
   // Output monitor
   always @(posedge clk_core) begin
     if (checks_on && out_tvalid && out_tready) begin
@@ -909,6 +929,185 @@
     reg_expect(ADDR_FIRST_ERROR, 32'(first_error_page), what);
   endtask
 
+  // After a stopping page the input must hold just the page queued behind it, no header may
+  // be taken, and in_tready must stay low from the cycle after the stopping page's last beat
+  // (its last pad cycle if short, its in_tlast if long). The pages taken before must leave.
+  task automatic expect_stopped(input int stop_index, input int headers_expected, input logic [31:0] ctrl, input string what);
+    int waited;
+    longint stop_end;
+    waited = 0;
+    while (page_end_cycles.size() <= stop_index || input_data.size() > PAGE_BEATS + 1 ||
+        core_cycle < page_end_cycles[stop_index] + 8) begin
+      @(posedge clk_core);
+      waited++;
+      if (waited > 20000) begin
+        fail($sformatf("%s: the stopping page was not taken in (%0d input beats due)", what, input_data.size()));
+        return;
+      end
+    end
+    wait_cycles(300);
+    if (headers_accepted != headers_expected) begin
+      fail($sformatf("%s: the header behind the stopping page was taken", what));
+    end
+    if (input_data.size() != PAGE_BEATS + 1) begin
+      fail($sformatf("%s: %0d input beats due after the stop, expected the %0d of the page behind", what, input_data.size(), PAGE_BEATS + 1));
+    end
+    stop_end = page_end_cycles[stop_index];
+    if (tlast_cycle > stop_end) begin
+      stop_end = tlast_cycle;
+    end
+    if (ready_high_cycle > stop_end) begin
+      fail($sformatf("%s: in_tready high %0d cycles after the stopping page's last beat", what, ready_high_cycle - stop_end));
+    end
+    reg_expect(ADDR_CTRL, ctrl, {what, ": CTRL after the stop"});
+
+    waited = 0;
+    while (expected_data.size() != PAGE_BEATS) begin
+      @(posedge clk_core);
+      waited++;
+      if (waited > 40000) begin
+        fail($sformatf("%s: pages taken before the stop did not leave (%0d beats due)", what, expected_data.size()));
+        return;
+      end
+    end
+    reg_expect(ADDR_STATUS, 32'h0, {what, ": stopped"});
+    reg_expect(ADDR_PAGES_IN, 32'(pages_sent - 1), {what, ": stopped"});
+    reg_expect(ADDR_PAGES_OUT, 32'(pages_sent - 1), {what, ": stopped"});
+    reg_expect(ADDR_ERROR_PAGES, 32'(flagged_sent), {what, ": stopped"});
+    reg_expect(ADDR_FIRST_ERROR, 32'(first_error_page), {what, ": stopped"});
+  endtask
+
+  task automatic enable_after_stop(input int headers_expected, input logic [31:0] ctrl, input string what);
+    reg_write(ADDR_CTRL, ctrl);
+    wait_input_taken(20000, {what, ": page behind after ENGINE_EN written 1"});
+    if (headers_accepted != headers_expected + 1) begin
+      fail($sformatf("%s: %0d headers taken after ENGINE_EN was written 1, expected %0d", what, headers_accepted, headers_expected + 1));
+    end
+    reg_expect(ADDR_CTRL, ctrl, {what, ": CTRL after ENGINE_EN written 1"});
+  endtask
+
+  task automatic check_map_stopped(input logic [31:0] error, input string what);
+    logic [7:0] address;
+    logic [31:0] expected;
+    for (int word = 0; word < 64; word++) begin
+      address = 8'(4 * word);
+      case (address)
+        ADDR_CTRL: expected = CTRL_STOPPED;
+        ADDR_ERROR: expected = error;
+        ADDR_PAGES_IN, ADDR_PAGES_OUT: expected = 32'(pages_sent - 1);
+        ADDR_ERROR_PAGES: expected = 32'(flagged_sent);
+        ADDR_FIRST_ERROR: expected = 32'(first_error_page);
+        default: expected = 32'h0;
+      endcase
+      reg_expect(address, expected, what);
+    end
+  endtask
+
+  // A flagged page with a good page right behind it, ERROR clear before it and STOP_ON_ERROR
+  // set. The good page waits until ENGINE_EN is written 1.
+  task automatic stop_page(input int kind, input int size, input bit origin_error, input logic [31:0] flags,
+      input bit every_word, input string what);
+    int stop_index;
+    int headers_expected;
+    wait_input_taken(20000, {what, ": pages before"});
+    reg_write(ADDR_ERROR, 32'h7);
+    stop_index = page_end_cycles.size();
+    headers_expected = headers_accepted + 1;
+    fill_page(-1);
+    random_origins();
+    if (origin_error) begin
+      page_origin[2] = page_origin[2] | 16'h1000;
+    end
+    first_error_page = pages_sent;
+    send_page(kind, size);
+    send_random_page(-1);
+    expect_stopped(stop_index, headers_expected, CTRL_STOPPED, what);
+    reg_expect(ADDR_ERROR, flags, {what, ": stopped"});
+    if (every_word) begin
+      check_map_stopped(flags, {what, ": every word"});
+    end
+    enable_after_stop(headers_expected, CTRL_STOP, what);
+  endtask
+
+  // A good page on an idle engine, and the header behind it held back for `gap` cycles after
+  // its last beat. Returns the cycles from that beat to the header, and the last cycle in
+  // between with in_tready low, counted from the same beat (0 for none).
+  task automatic good_page_gap(input int gap, input string what, output int delay, output int ready_low);
+    int end_index;
+    int headers_before;
+    int waited;
+    longint last_beat;
+    wait_drained(40000, {what, ": pages before"});
+    end_index = page_end_cycles.size();
+    headers_before = headers_accepted;
+    if (gap > 0) begin
+      input_stop_after = beats_accepted + PAGE_BEATS + 1;
+    end
+    send_random_page(-1);
+    send_random_page(-1);
+
+    // Release on a falling edge, where the bench's view of the last rising edge is settled
+    waited = 0;
+    while (page_end_cycles.size() <= end_index || core_cycle < page_end_cycles[end_index] + gap) begin
+      @(negedge clk_core);
+      waited++;
+      if (waited > 2000) begin
+        fail($sformatf("%s: the good page was not taken in", what));
+        return;
+      end
+    end
+    input_stop_after = -1;
+    while (headers_accepted < headers_before + 2) begin
+      @(negedge clk_core);
+      waited++;
+      if (waited > 2000) begin
+        fail($sformatf("%s: the header behind was not taken", what));
+        return;
+      end
+    end
+
+    last_beat = page_end_cycles[end_index];
+    delay = int'(header_cycles[header_cycles.size() - 1] - last_beat);
+    ready_low = (ready_low_cycle > last_beat) ? int'(ready_low_cycle - last_beat) : 0;
+  endtask
+
+  // Good pages with STOP_ON_ERROR clear and then set. With every other lane free, the header
+  // behind a good page is taken in the first cycle it is offered and in_tready stays high up
+  // to it. With the bit set it must be taken in the same cycle as with the bit clear, and
+  // ENGINE_EN must stay 1.
+  task automatic check_good_pages_with_stop();
+    int plain_delay [0:3];
+    int delay;
+    int ready_low;
+    string what;
+    configure_traffic(0, 100);
+    for (int stop = 0; stop < 2; stop++) begin
+      reg_write(ADDR_CTRL, (stop != 0) ? CTRL_STOP : CTRL_RESET);
+      for (int gap = 0; gap < 4; gap++) begin
+        what = $sformatf("good page with STOP_ON_ERROR %0d and the next header held back %0d cycle%s", stop, gap,
+            (gap == 1) ? "" : "s");
+        good_page_gap(gap, what, delay, ready_low);
+        if (stop == 0 && delay != gap + 1) begin
+          fail($sformatf("%s: the header was taken %0d cycles after the last beat, expected %0d", what, delay, gap + 1));
+        end
+        if (stop == 0) begin
+          plain_delay[gap] = delay;
+        end else if (delay != plain_delay[gap]) begin
+          fail($sformatf("%s: the header was taken %0d cycles after the last beat, %0d with the bit clear",
+              what, delay, plain_delay[gap]));
+        end
+        if (ready_low != 0) begin
+          fail($sformatf("%s: in_tready low %0d cycles after the last beat, before the header", what, ready_low));
+        end
+      end
+      wait_drained(40000, "good pages with STOP_ON_ERROR");
+      reg_expect(ADDR_CTRL, (stop != 0) ? CTRL_STOP : CTRL_RESET, "after good pages with STOP_ON_ERROR");
+      reg_expect(ADDR_ERROR, 32'h0, "after good pages with STOP_ON_ERROR");
+    end
+    reg_write(ADDR_CTRL, CTRL_RESET);
+    check_idle_registers("after good pages with STOP_ON_ERROR");
+  endtask
+
   // Core reset. A zero length gives a pulse that exactly one rising edge of clk_core sees.
   task automatic core_reset(input int low_cycles);
     @(posedge clk_core);
@@ -1211,6 +1410,25 @@
     reg_expect(ADDR_ERROR, 32'h0, "after clearing every bit");
     wait_drained(100000, "framing errors");
     check_idle_registers("after framing errors");
+
+    // Good pages with STOP_ON_ERROR
+    check_good_pages_with_stop();
+
+    // STOP_ON_ERROR with a good page right behind a flagged page of each kind
+    configure_traffic(0, 90);
+    send_random_page(-1);
+    reg_write(ADDR_CTRL, CTRL_STOP);
+    stop_page(KIND_SHORT, 101, 1'b0, 32'h1, 1'b1, "short page with STOP_ON_ERROR");
+    stop_page(KIND_SHORT, 1, 1'b0, 32'h1, 1'b0, "header-only page with STOP_ON_ERROR");
+    stop_page(KIND_SHORT, 256, 1'b0, 32'h1, 1'b0, "page short by one beat with STOP_ON_ERROR");
+    stop_page(KIND_LONG, 1, 1'b0, 32'h2, 1'b0, "page long by one beat with STOP_ON_ERROR");
+    stop_page(KIND_LONG, 40, 1'b0, 32'h2, 1'b0, "page long by 40 beats with STOP_ON_ERROR");
+    stop_page(KIND_NORMAL, 0, 1'b1, 32'h4, 1'b0, "header error with STOP_ON_ERROR");
+    stop_page(KIND_SHORT, 30, 1'b1, 32'h5, 1'b0, "short page with a header error and STOP_ON_ERROR");
+    reg_write(ADDR_CTRL, CTRL_RESET);
+    send_random_page(-1);
+    wait_drained(100000, "stops on framing errors");
+    check_idle_registers("after the stops on framing errors");
   endtask
 
   task automatic run_enables();
@@ -1220,6 +1438,8 @@
     longint stop_at;
     int waited;
     int headers_at_disable;
+    int stop_index;
+    int headers_expected;
 
     // ENGINE_EN falls in the middle of a page
     configure_traffic(0, 100);
@@ -1333,6 +1553,45 @@
     reg_write(ADDR_CTRL, CTRL_RESET);
     wait_drained(100000, "lane patterns");
     check_idle_registers("after enable changes");
+
+    // STOP_ON_ERROR set while a flagged page is part-way in
+    configure_traffic(0, 100);
+    reg_write(ADDR_ERROR, 32'h7);
+    stop_index = page_end_cycles.size();
+    headers_expected = headers_accepted + 1;
+    fill_page(0);
+    random_origins();
+    first_error_page = pages_sent;
+    send_page(KIND_SHORT, 150);
+    send_random_page(-1);
+    stop_at = beats_accepted + 60;
+    input_stop_after = stop_at;
+    wait_accepted(stop_at, 20000, "flagged page part-way in");
+    reg_write(ADDR_CTRL, CTRL_STOP);
+    input_stop_after = -1;
+    expect_stopped(stop_index, headers_expected, CTRL_STOPPED, "STOP_ON_ERROR set while a short page is part-way in");
+    enable_after_stop(headers_expected, CTRL_STOP, "STOP_ON_ERROR set while a short page is part-way in");
+
+    // ENGINE_EN written 0 before a stopping page ends stays 0
+    wait_input_taken(20000, "page before a long page");
+    reg_write(ADDR_ERROR, 32'h7);
+    stop_index = page_end_cycles.size();
+    headers_expected = headers_accepted + 1;
+    fill_page(1);
+    random_origins();
+    first_error_page = pages_sent;
+    send_page(KIND_LONG, 30);
+    send_random_page(-1);
+    stop_at = beats_accepted + 100;
+    input_stop_after = stop_at;
+    wait_accepted(stop_at, 20000, "long page part-way in");
+    reg_write(ADDR_CTRL, CTRL_STOPPED);
+    input_stop_after = -1;
+    expect_stopped(stop_index, headers_expected, CTRL_STOPPED, "ENGINE_EN written 0 before a stopping long page ended");
+    enable_after_stop(headers_expected, CTRL_RESET, "ENGINE_EN written 0 before a stopping long page ended");
+    reg_write(ADDR_ERROR, 32'h7);
+    wait_drained(40000, "pages after the stops");
+    check_idle_registers("after the stops with the engine enabled again");
   endtask
 
   // Exact cycles from a header taken to the page's last beat out, on one lane of an idle
@@ -1550,6 +1809,8 @@
   task automatic run_core_reset();
     logic [31:0] value;
     int waited;
+    int reset_lag;
+    bit reset_hit;
 
     // Registers away from their reset values, then traffic with an error page
     reg_write(ADDR_CTRL, 32'h0000_0071);
@@ -1561,6 +1822,17 @@
       send_random_page(-1);
     end
 
+    // STOP_ON_ERROR set once the short page is pushed, so that the reset finds it set
+    waited = 0;
+    while (headers_accepted < 2) begin
+      @(posedge clk_core);
+      waited++;
+      if (waited > 20000) begin
+        fail("the page after the short page was not taken");
+      end
+    end
+    reg_write(ADDR_CTRL, 32'h0000_0073);
+
     // Reset while a page is partly out and, where the traffic allows, the next one partly in
     waited = 0;
     while (!(pages_out >= 1 && out_beat_index > 60 && out_beat_index < 200 && out_tvalid && (waited > 30000 || (input_data.size() != 0 && !input_header[0])))) begin
@@ -1735,6 +2007,71 @@
     wait_drained(40000, "flagged page after the core resets");
     reg_expect(ADDR_ERROR, 32'h2, "flagged page after the core resets");
     check_idle_registers("flagged page after the core resets");
+
+    // Flagged pushes around the first cycle of a core reset, with STOP_ON_ERROR set. At an idle
+    // reset in_tready is high up to that first cycle, which gives its distance from the edge.
+    configure_traffic(0, 100);
+    core_reset(20);
+    reset_lag = int'(last_ready_in_lag);
+    while (core_reset_seen) begin
+      @(posedge clk_core);
+    end
+    if (reset_lag < 2) begin
+      fail($sformatf("in_tready last high %0d cycles after the edge of an idle core reset", reset_lag));
+    end
+    reset_hit = 1'b0;
+    for (int offset = -2; offset <= 1; offset++) begin
+      stop_reset_trial(offset, reset_lag, reset_hit);
+    end
+    if (!reset_hit) begin
+      fail("no flagged push fell in the first cycle of a core reset");
+    end
+  endtask
+
+  // A held page with a header error is released so that its order entry is pushed `offset`
+  // cycles after the first cycle of a core reset. The sender keeps its last beat through the
+  // reset edge, as it was offered before the design saw the reset.
+  task automatic stop_reset_trial(input int offset, input int lag, inout bit hit);
+    longint reset_edge;
+    longint release_cycle;
+    int push_offset;
+    string what;
+    what = $sformatf("flagged push %0d cycles after the first cycle of a core reset", offset);
+    reg_write(ADDR_CTRL, CTRL_STOP);
+    send_held_page();
+    keep_input_at_reset = 1'b1;
+    @(negedge clk_core);
+    reset_edge = core_cycle;
+    rst_core_n = 1'b0;
+    release_cycle = reset_edge + lag - 2 + offset;
+    while (core_cycle < release_cycle) begin
+      @(negedge clk_core);
+    end
+    input_stop_after = -1;
+    repeat (20) @(posedge clk_core);
+    #(period_ns * 0.3);
+    rst_core_n = 1'b1;
+    while (core_cycle < reset_low_edge + 6) begin
+      @(posedge clk_core);
+    end
+    core_resets++;
+    keep_input_at_reset = 1'b0;
+    if (input_data.size() != 0) begin
+      fail($sformatf("%s: the held last beat was not taken before the reset", what));
+    end
+    push_offset = int'(last_end_cycle + 1 - (reset_low_edge + lag));
+    $display("stop at a core reset: flagged push %0d cycles after the first reset cycle", push_offset);
+    if (push_offset == 0) begin
+      hit = 1'b1;
+    end
+    while (core_reset_seen) begin
+      @(posedge clk_core);
+    end
+    reg_expect(ADDR_CTRL, CTRL_RESET, what);
+    reg_expect(ADDR_ERROR, 32'h0, what);
+    send_random_page(-1);
+    wait_drained(20000, {what, ": page after the reset"});
+    check_idle_registers(what);
   endtask
 
   // Scan shift from scan_in with the clocks running. Outside the netlist's chains only the
@@ -1919,6 +2256,16 @@
       end
     end
 
+    // STOP_ON_ERROR written and read through register-port resets
+    register_reset_during(1'b1, ADDR_CTRL, 32'h0000_0073, 1, 1'b1);
+    reg_expect(ADDR_CTRL, 32'h0000_0073, "STOP_ON_ERROR written through a register-port reset");
+    register_reset_during(1'b0, ADDR_CTRL, 32'h0, 2, 1'b1);
+    if (held_result != 32'h0000_0073) begin
+      fail($sformatf("CTRL read through a register-port reset gives 0x%08x, expected 0x00000073", held_result));
+    end
+    register_reset_during(1'b0, ADDR_STATUS, 32'h0, 0, 1'b0);
+    reg_expect(ADDR_CTRL, 32'h0000_0073, "STOP_ON_ERROR after an abandoned read and a register-port reset");
+
     // Writes and a read of FIRST_ERROR cut or held by a register-port reset
     register_reset_during(1'b1, ADDR_FIRST_ERROR, 32'h0, 1, 1'b0);
     register_reset_during(1'b1, ADDR_FIRST_ERROR, 32'hFFFF_FFFF, 2, 1'b1);
@@ -1961,6 +2308,7 @@
   int aligned_delay;
   int aligned_offset;
   longint timed_edge_cycle;
+  bit timed_keep_queue;
 
   always @(posedge clk_core) begin
     core_edge_period = $realtime - core_edge_time;
@@ -2063,7 +2411,9 @@
     join
     wait_accepted(last_beat, 2000, "released last beat");
     offset = int'(page_end_cycles[page_end_cycles.size() - 1] - timed_edge_cycle);
-    wait_input_taken(20000, "timed page");
+    if (!timed_keep_queue) begin
+      wait_input_taken(20000, "timed page");
+    end
   endtask
 
   // PAGES_IN from before the push means the read fell in or before the push cycle.
@@ -2206,6 +2556,80 @@
     check_idle_registers("after the timed accesses");
   endtask
 
+  // A timed CTRL access on a new held page, with a good page queued right behind it
+  task automatic stop_timed_page(input bit write, input logic [31:0] data, input int lead,
+      output int stop_index, output int headers_expected, output logic [31:0] result);
+    int offset;
+    wait_input_taken(20000, "page before a timed stop");
+    stop_index = page_end_cycles.size();
+    headers_expected = headers_accepted + 1;
+    send_held_page();
+    send_random_page(-1);
+    timed_keep_queue = 1'b1;
+    timed_access(write, ADDR_CTRL, data, aligned_delay + lead, result, offset);
+    timed_keep_queue = 1'b0;
+    if (offset != aligned_offset + lead) begin
+      fail($sformatf("a held last beat was taken %0d cycles after the request edge, expected %0d", offset, aligned_offset + lead));
+    end
+  endtask
+
+  task automatic expect_running(input int headers_expected, input logic [31:0] ctrl, input string what);
+    wait_input_taken(20000, {what, ": page behind"});
+    if (headers_accepted != headers_expected + 1) begin
+      fail($sformatf("%s: %0d headers taken, expected %0d", what, headers_accepted, headers_expected + 1));
+    end
+    reg_expect(ADDR_CTRL, ctrl, what);
+  endtask
+
+  // CTRL accesses in the cycle of a flagged push and one cycle either side of it
+  task automatic check_stop_timing();
+    int stop_index;
+    int headers_expected;
+    logic [31:0] value;
+
+    configure_traffic(0, 100);
+    reg_write(ADDR_CTRL, CTRL_STOP);
+    stop_timed_page(1'b1, 32'h0000_0053, 0, stop_index, headers_expected, value);
+    expect_stopped(stop_index, headers_expected, 32'h0000_0052, "ENGINE_EN written 1 in the cycle of a stopping push");
+    enable_after_stop(headers_expected, CTRL_STOP, "ENGINE_EN written 1 in the cycle of a stopping push");
+
+    stop_timed_page(1'b1, CTRL_STOPPED, 0, stop_index, headers_expected, value);
+    expect_stopped(stop_index, headers_expected, CTRL_STOPPED, "ENGINE_EN written 0 in the cycle of a stopping push");
+    enable_after_stop(headers_expected, CTRL_STOP, "ENGINE_EN written 0 in the cycle of a stopping push");
+
+    // STOP_ON_ERROR cleared one cycle before the push, or in it, still stops
+    stop_timed_page(1'b1, CTRL_RESET, 1, stop_index, headers_expected, value);
+    expect_stopped(stop_index, headers_expected, 32'h0000_00F0, "STOP_ON_ERROR cleared one cycle before a flagged push");
+    enable_after_stop(headers_expected, CTRL_STOP, "STOP_ON_ERROR cleared one cycle before a flagged push");
+    stop_timed_page(1'b1, 32'h0000_0051, 0, stop_index, headers_expected, value);
+    expect_stopped(stop_index, headers_expected, 32'h0000_0050, "STOP_ON_ERROR cleared in the cycle of a flagged push");
+    enable_after_stop(headers_expected, CTRL_RESET, "STOP_ON_ERROR cleared in the cycle of a flagged push");
+
+    // STOP_ON_ERROR set one cycle before the push, or in it, does not stop
+    stop_timed_page(1'b1, CTRL_STOP, 1, stop_index, headers_expected, value);
+    expect_running(headers_expected, CTRL_STOP, "STOP_ON_ERROR set one cycle before a flagged push");
+    reg_write(ADDR_CTRL, CTRL_RESET);
+    stop_timed_page(1'b1, CTRL_STOP, 0, stop_index, headers_expected, value);
+    expect_running(headers_expected, CTRL_STOP, "STOP_ON_ERROR set in the cycle of a flagged push");
+
+    // Reads of CTRL in the push cycle (old values) and one cycle after it
+    stop_timed_page(1'b0, 32'h0, 0, stop_index, headers_expected, value);
+    if (value !== CTRL_STOP) begin
+      fail($sformatf("CTRL read in the cycle of a stopping push gives 0x%08x, expected the old 0x%08x", value, CTRL_STOP));
+    end
+    expect_stopped(stop_index, headers_expected, CTRL_STOPPED, "CTRL read in the cycle of a stopping push");
+    enable_after_stop(headers_expected, CTRL_STOP, "CTRL read in the cycle of a stopping push");
+    stop_timed_page(1'b0, 32'h0, -1, stop_index, headers_expected, value);
+    if (value !== CTRL_STOPPED) begin
+      fail($sformatf("CTRL read one cycle after a stopping push gives 0x%08x, expected 0x%08x", value, CTRL_STOPPED));
+    end
+    expect_stopped(stop_index, headers_expected, CTRL_STOPPED, "CTRL read one cycle after a stopping push");
+    enable_after_stop(headers_expected, CTRL_RESET, "CTRL read one cycle after a stopping push");
+
+    wait_drained(60000, "timed stops");
+    check_idle_registers("after the timed stops");
+  endtask
+
   task automatic run_registers();
     logic [31:0] value;
     logic [7:0] address;
@@ -2222,6 +2646,15 @@
     reg_expect(8'h03, CTRL_RESET, "byte offset ignored");
     reg_expect(8'h0D, 32'h0, "byte offset ignored");
 
+    // STOP_ON_ERROR reads in CTRL alone
+    reg_write(ADDR_CTRL, CTRL_STOP);
+    for (int word = 0; word < 64; word++) begin
+      address = 8'(4 * word);
+      reg_expect(address, (address == ADDR_CTRL) ? CTRL_STOP : 32'h0, "register map with STOP_ON_ERROR set");
+    end
+    reg_expect(8'h01, CTRL_STOP, "STOP_ON_ERROR read at byte offset 1");
+    reg_write(ADDR_CTRL, CTRL_RESET);
+
     // Writes that must be ignored or masked
     for (int word = 5; word < 64; word++) begin
       reg_write(8'(4 * word), 32'hFFFF_FFFF);
@@ -2234,11 +2667,11 @@
       reg_expect(8'(4 * word), 32'h0, "after writes to read-only and unmapped words");
     end
     reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
-    reg_expect(ADDR_CTRL, 32'h0000_00F1, "CTRL written with ones");
+    reg_expect(ADDR_CTRL, 32'h0000_00F3, "CTRL written with ones");
     reg_write(8'h02, 32'hA5A5_A5A5);
     reg_expect(ADDR_CTRL, 32'h0000_00A1, "CTRL written at byte offset 2");
     reg_write(ADDR_CTRL, 32'h5A5A_5A5A);
-    reg_expect(ADDR_CTRL, 32'h0000_0050, "CTRL written with 0x5a5a5a5a");
+    reg_expect(ADDR_CTRL, 32'h0000_0052, "CTRL written with 0x5a5a5a5a");
     reg_write(ADDR_CTRL, 32'h0);
     reg_expect(ADDR_CTRL, 32'h0, "CTRL written with zero");
     reg_write(ADDR_CTRL, CTRL_RESET);
@@ -2301,6 +2734,7 @@
     check_idle_registers("after the paused page");
 
     check_first_error_timing();
+    check_stop_timing();
   endtask
 
   // Main sequence
@@ -2343,6 +2777,12 @@
     pulse_pending = 1'b0;
     core_resets = 0;
     header_waiting_at_release = 1'b0;
+    last_end_cycle = -1;
+    tlast_cycle = -1;
+    ready_high_cycle = -1;
+    ready_low_cycle = -1;
+    keep_input_at_reset = 1'b0;
+    timed_keep_queue = 1'b0;
     reference_chosen = 1'b0;
     core_edge_time = 0.0;
     core_edge_period = period_ns;
