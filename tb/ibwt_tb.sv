// Self-checking testbench of ibwt_top, driven through the top's ports only
`timescale 1ns/1ps

module ibwt_tb;

  localparam int PAGE_BEATS = 256;
  localparam int PAGE_BYTES = 4096;
  localparam int MAX_IN_FLIGHT = 16;
  localparam int REG_TIMEOUT = 600;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_ERROR = 8'h08;
  localparam logic [7:0] ADDR_PAGES_IN = 8'h0C;
  localparam logic [7:0] ADDR_PAGES_OUT = 8'h10;
  localparam logic [7:0] ADDR_ERROR_PAGES = 8'h14;

  localparam logic [31:0] CTRL_RESET = 32'h0000_00F1;

  localparam int KIND_NORMAL = 0;
  localparam int KIND_SHORT = 1;
  localparam int KIND_LONG = 2;

  localparam int READY_RANDOM = 0;
  localparam int READY_LOW = 1;
  localparam int READY_HOLD_LAST = 2;

  // Bench side of the ports
  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;
  logic in_tvalid;
  logic in_tlast;
  logic [127:0] in_tdata;
  logic in_tready;
  logic out_tvalid;
  logic out_tlast;
  logic out_tuser;
  logic [127:0] out_tdata;
  logic out_tready;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  // Design pins
  logic in_tvalid_pin = 1'b0;
  logic in_tlast_pin = 1'b0;
  logic [127:0] in_tdata_pin = '0;
  wire in_tready_pin;
  wire out_tvalid_pin;
  wire out_tlast_pin;
  wire out_tuser_pin;
  wire [127:0] out_tdata_pin;
  logic out_tready_pin = 1'b0;
  logic reg_req_pin = 1'b0;
  logic reg_we_pin = 1'b0;
  logic [7:0] reg_addr_pin = '0;
  logic [31:0] reg_wdata_pin = '0;
  wire reg_ack_pin;
  wire [31:0] reg_rdata_pin;

  ibwt_top dut (
    .clk_core (clk_core),
    .clk_reg (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n (rst_reg_n),
    .in_tvalid (in_tvalid_pin),
    .in_tlast (in_tlast_pin),
    .in_tdata (in_tdata_pin),
    .in_tready (in_tready_pin),
    .out_tvalid (out_tvalid_pin),
    .out_tlast (out_tlast_pin),
    .out_tuser (out_tuser_pin),
    .out_tdata (out_tdata_pin),
    .out_tready (out_tready_pin),
    .reg_req (reg_req_pin),
    .reg_we (reg_we_pin),
    .reg_addr (reg_addr_pin),
    .reg_wdata (reg_wdata_pin),
    .reg_ack (reg_ack_pin),
    .reg_rdata (reg_rdata_pin),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Pins are driven and sampled on the falling edges. A value driven at a rising edge races
  // with every flop whose clock arrives a delta later (a clock gate, a netlist's clock tree),
  // and part of the design may take the new value. Outputs move only just after a rising
  // edge, so the copies hold at each rising edge what the design presents there.
  always @(negedge clk_core) begin
    in_tvalid_pin = in_tvalid;
    in_tlast_pin = in_tlast;
    in_tdata_pin = in_tdata;
    out_tready_pin = out_tready;
    in_tready = in_tready_pin;
    out_tvalid = out_tvalid_pin;
    out_tlast = out_tlast_pin;
    out_tuser = out_tuser_pin;
    out_tdata = out_tdata_pin;
  end

  always @(negedge clk_reg) begin
    reg_req_pin = reg_req;
    reg_we_pin = reg_we;
    reg_addr_pin = reg_addr;
    reg_wdata_pin = reg_wdata;
    reg_ack = reg_ack_pin;
    reg_rdata = reg_rdata_pin;
  end

  // Run settings
  real period_ns;
  string test_name;
  int seed;
  longint cycle_limit;
  bit failed;

  // Bench view of what the design has taken and given
  longint core_cycle;
  longint beats_accepted;
  int headers_accepted;
  int pages_out;
  int out_beat_index;
  longint first_in_cycle;
  longint last_out_cycle;
  longint page_end_cycles [$];
  bit page_end_flagged [$];
  longint page_out_cycles [$];
  longint header_cycles [$];
  int page_serial;
  int pages_sent;
  int flagged_sent;

  // Stream controls
  int in_gap_percent;
  longint input_stop_after;
  int ready_mode;
  int ready_percent;
  int ready_stall_left;
  bit checks_on;

  // Core reset tracking
  bit core_reset_seen;
  longint reset_low_edge;
  longint reset_high_edge;
  longint last_ready_in_lag;
  longint last_valid_in_lag;
  longint first_ready_after_reset;
  bit header_waiting_at_release;
  int core_resets;

  // Clocks
  initial begin
    period_ns = 1.2195;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // The register clock is offset from the core clock, as the two are unrelated.
  initial begin
    clk_reg = 1'b0;
    #3.3;
    forever #5.0 clk_reg = ~clk_reg;
  end

  // The simulator still completes the current time step after $finish, so later calls stay quiet.
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (core cycle %0d, %0t)", reason, core_cycle, $time);
      $finish;
    end
  endtask

  // Reference inverse transform
  byte unsigned last_column [0:PAGE_BYTES-1];
  byte unsigned decoded [0:PAGE_BYTES-1];
  logic [15:0] page_origin [0:3];
  byte unsigned sorted_column [0:1023];
  int successor [0:1023];
  int bucket [0:255];

  function automatic void decode_page();
    int start;
    int position;
    int symbol;
    int slot;
    for (int block = 0; block < 4; block++) begin
      for (int c = 0; c < 256; c++) begin
        bucket[c] = 0;
      end
      for (int i = 0; i < 1024; i++) begin
        bucket[last_column[1024 * block + i]]++;
      end
      start = 0;
      for (int c = 0; c < 256; c++) begin
        slot = bucket[c];
        bucket[c] = start;
        start += slot;
      end
      for (int i = 0; i < 1024; i++) begin
        symbol = last_column[1024 * block + i];
        slot = bucket[symbol];
        bucket[symbol]++;
        sorted_column[slot] = symbol[7:0];
        successor[slot] = i;
      end
      position = int'(page_origin[block][9:0]);
      for (int k = 0; k < 1024; k++) begin
        decoded[1024 * block + k] = sorted_column[position];
        position = successor[position];
      end
    end
  endfunction

  function automatic logic [127:0] page_beat(input int beat, input bit from_decoded);
    logic [127:0] word;
    for (int i = 0; i < 16; i++) begin
      word[8 * i +: 8] = from_decoded ? decoded[16 * beat + i] : last_column[16 * beat + i];
    end
    return word;
  endfunction

  // Stimulus and scoreboard queues
  logic [127:0] input_data [$];
  bit input_last [$];
  bit input_header [$];
  bit input_page_end [$];
  int input_end_delay [$];
  bit input_end_flagged [$];

  logic [127:0] expected_data [$];
  bit expected_user [$];
  int expected_page [$];

  // Input driver
  bit driver_flushed;
  longint flush_cycle;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;

    if (checks_on && in_tvalid && in_tready) begin
      if (input_data.size() == 0) begin
        fail("input beat accepted with nothing queued");
      end
      if (input_header[0]) begin
        headers_accepted++;
        header_cycles.push_back(core_cycle);
        if (first_in_cycle < 0) begin
          first_in_cycle = core_cycle;
        end
        if (headers_accepted - pages_out > MAX_IN_FLIGHT) begin
          fail($sformatf("%0d pages taken in while %0d have left, more than %0d in flight", headers_accepted, pages_out, MAX_IN_FLIGHT));
        end
      end
      if (input_page_end[0]) begin
        page_end_cycles.push_back(core_cycle + input_end_delay[0]);
        page_end_flagged.push_back(input_end_flagged[0]);
      end
      beats_accepted++;
      void'(input_data.pop_front());
      void'(input_last.pop_front());
      void'(input_header.pop_front());
      void'(input_page_end.pop_front());
      void'(input_end_delay.pop_front());
      void'(input_end_flagged.pop_front());
    end

    if (!rst_core_n && !driver_flushed) begin
      // The sender abandons its page at a core reset and starts again with a header.
      driver_flushed = 1'b1;
      flush_cycle = core_cycle;
      input_data.delete();
      input_last.delete();
      input_header.delete();
      input_page_end.delete();
      input_end_delay.delete();
      input_end_flagged.delete();
    end
    if (rst_core_n) begin
      driver_flushed = 1'b0;
    end

    if (flush_cycle >= 0 && core_cycle < flush_cycle + 5) begin
      in_tvalid <= 1'b0;
    end else if (!(in_tvalid && !in_tready) || !checks_on) begin
      if (input_data.size() != 0 && (input_stop_after < 0 || beats_accepted < input_stop_after) && $urandom_range(99, 0) >= in_gap_percent) begin
        in_tvalid <= 1'b1;
        in_tdata <= input_data[0];
        in_tlast <= input_last[0];
      end else begin
        in_tvalid <= 1'b0;
      end
    end
  end

  // Output monitor
  always @(posedge clk_core) begin
    if (checks_on && out_tvalid && out_tready) begin
      if (expected_data.size() == 0) begin
        fail("output beat with no page expected");
      end
      if (out_tdata !== expected_data[0]) begin
        for (int i = 0; i < 16; i++) begin
          if (out_tdata[8 * i +: 8] !== expected_data[0][8 * i +: 8]) begin
            fail($sformatf("page %0d beat %0d byte %0d (page byte %0d) is %02x, expected %02x", expected_page[0], out_beat_index, i, 16 * out_beat_index + i, out_tdata[8 * i +: 8], expected_data[0][8 * i +: 8]));
          end
        end
      end
      if (out_tuser !== expected_user[0]) begin
        fail($sformatf("page %0d beat %0d out_tuser is %0b, expected %0b", expected_page[0], out_beat_index, out_tuser, expected_user[0]));
      end
      if (out_tlast !== (out_beat_index == PAGE_BEATS - 1)) begin
        fail($sformatf("page %0d beat %0d out_tlast is %0b", expected_page[0], out_beat_index, out_tlast));
      end
      void'(expected_data.pop_front());
      void'(expected_user.pop_front());
      void'(expected_page.pop_front());
      out_beat_index++;
      if (out_beat_index == PAGE_BEATS) begin
        out_beat_index = 0;
        pages_out++;
        last_out_cycle = core_cycle;
        page_out_cycles.push_back(core_cycle);
      end
    end

    // Back-pressure for the next cycle
    if (ready_mode == READY_LOW) begin
      out_tready <= 1'b0;
    end else if (ready_mode == READY_HOLD_LAST) begin
      out_tready <= out_beat_index != PAGE_BEATS - 1;
    end else if (ready_stall_left > 0) begin
      ready_stall_left--;
      out_tready <= 1'b0;
    end else if (ready_percent < 100 && $urandom_range(999, 0) == 0) begin
      ready_stall_left = $urandom_range(400, 50);
      out_tready <= 1'b0;
    end else begin
      out_tready <= $urandom_range(99, 0) < ready_percent;
    end
  end

  // Core reset lag and recovery
  bit pulse_pending;
  string lag_error;

  function automatic void forget_pages();
    expected_data.delete();
    expected_user.delete();
    expected_page.delete();
    out_beat_index = 0;
    headers_accepted = 0;
    pages_out = 0;
    page_end_cycles.delete();
    page_end_flagged.delete();
    page_out_cycles.delete();
    header_cycles.delete();
    pages_sent = 0;
    flagged_sent = 0;
    checks_on = 1'b1;
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (!core_reset_seen) begin
        core_reset_seen = 1'b1;
        reset_low_edge = core_cycle;
        last_ready_in_lag = -1;
        last_valid_in_lag = -1;
        first_ready_after_reset = -1;
        lag_error = "";
      end
      reset_high_edge = -1;
    end else if (core_reset_seen && reset_high_edge < 0) begin
      reset_high_edge = core_cycle;
    end

    if (core_reset_seen) begin
      if (core_cycle <= reset_low_edge + 4) begin
        if (in_tready) begin
          last_ready_in_lag = core_cycle - reset_low_edge;
        end
        if (out_tvalid) begin
          last_valid_in_lag = core_cycle - reset_low_edge;
        end
      end else if (reset_high_edge < 0 || core_cycle <= reset_high_edge + 16) begin
        if (in_tready !== 1'b0 || out_tvalid !== 1'b0) begin
          lag_error = $sformatf("in_tready %b and out_tvalid %b at %0d cycles after rst_core_n fell, %0d after it rose", in_tready, out_tvalid, core_cycle - reset_low_edge, reset_high_edge < 0 ? -1 : core_cycle - reset_high_edge);
          if (!pulse_pending) begin
            fail(lag_error);
          end
        end
      end else if (first_ready_after_reset < 0 && in_tready) begin
        first_ready_after_reset = core_cycle - reset_high_edge;
      end

      // The design drops every page in flight, so the receiver forgets its partial page here.
      if (core_cycle == reset_low_edge + 5 && !pulse_pending) begin
        forget_pages();
      end

      if (reset_high_edge >= 0 && core_cycle == reset_high_edge + 16) begin
        header_waiting_at_release = in_tvalid && input_header.size() != 0 && input_header[0];
      end
      if (reset_high_edge >= 0 && core_cycle > reset_high_edge + 64 && core_cycle > reset_low_edge + 5) begin
        core_reset_seen = 1'b0;
      end
    end
  end

  // Watchdog
  always @(posedge clk_core) begin
    if (core_cycle > cycle_limit) begin
      fail($sformatf("watchdog after %0d core cycles", core_cycle));
    end
  end

  // Register port monitor
  logic reg_req_seen;
  logic reg_ack_seen;
  bit reg_checks_on;
  int reg_reset_quiet;
  bit port_reset_seen;
  int port_reset_edges;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_reset_quiet = 4;
    end else if (reg_reset_quiet > 0) begin
      reg_reset_quiet--;
    end

    // reg_ack stays low from 4 cycles after the reset edge until a new request is seen
    if (!rst_reg_n && !port_reset_seen) begin
      port_reset_seen = 1'b1;
      port_reset_edges = 0;
    end else if (port_reset_seen) begin
      port_reset_edges++;
      if (rst_reg_n && reg_req_seen) begin
        port_reset_seen = 1'b0;
      end
    end
    if (reg_checks_on && port_reset_seen && port_reset_edges >= 5 && reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack high %0d clk_reg cycles after rst_reg_n fell", port_reset_edges));
    end

    if (reg_checks_on) begin
      if (reg_ack && !reg_ack_seen && !reg_req_seen) begin
        fail("reg_ack rose with no request");
      end
      if (reg_reset_quiet == 0 && rst_reg_n) begin
        if (!reg_ack && reg_ack_seen && reg_req_seen) begin
          fail("reg_ack fell while reg_req was high");
        end
      end
    end
    reg_req_seen <= reg_req;
    reg_ack_seen <= reg_ack;
  end

  // Protocol rules
  assert property (@(posedge clk_core) disable iff (!checks_on || core_reset_seen)
      out_tvalid && !out_tready |=> out_tvalid && $stable(out_tdata) && $stable(out_tlast) && $stable(out_tuser))
    else fail("out_ changed while out_tvalid was high and out_tready low");

  assert property (@(posedge clk_core) disable iff (!checks_on || core_reset_seen)
      !$isunknown(in_tready) && !$isunknown(out_tvalid))
    else fail("in_tready or out_tvalid unknown after reset");

  assert property (@(posedge clk_core) disable iff (!checks_on || core_reset_seen)
      out_tvalid |-> !$isunknown(out_tlast) && !$isunknown(out_tuser) && !$isunknown(out_tdata))
    else fail("out_ beat with unknown bits");

  assert property (@(posedge clk_reg) disable iff (!reg_checks_on || !rst_reg_n || reg_reset_quiet != 0)
      reg_ack && $past(reg_ack) |-> $stable(reg_rdata))
    else fail("reg_rdata changed while reg_ack was high");

  assert property (@(posedge clk_reg) disable iff (!reg_checks_on)
      !$isunknown(reg_ack))
    else fail("reg_ack unknown after reset");

  // Register host. A single process runs the handshake, and tests hand it one access at a time.
  longint reg_request_cycle;
  longint reg_ack_cycle;
  bit host_busy;
  bit host_write;
  logic [7:0] host_address;
  logic [31:0] host_data;
  logic [31:0] host_result;
  bit host_after_port_reset;
  bit host_saw_core_reset;

  initial begin
    int waited;
    int bound;
    // The first look comes at a clk_reg edge, after the main sequence has cleared host_busy.
    forever begin
      @(posedge clk_reg);
      if (!host_busy) begin
        continue;
      end
      waited = 0;
      while (reg_ack) begin
        @(posedge clk_reg);
        waited++;
        if (waited > REG_TIMEOUT) begin
          fail("reg_ack stuck high before a request");
        end
      end
      host_saw_core_reset = core_reset_seen || !rst_core_n;
      bound = host_after_port_reset ? 18 : 10;
      reg_we <= host_write;
      reg_addr <= host_address;
      reg_wdata <= host_data;
      reg_req <= 1'b1;
      reg_request_cycle = core_cycle;
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
        host_saw_core_reset |= core_reset_seen || !rst_core_n;
        if (waited > REG_TIMEOUT) begin
          fail($sformatf("no reg_ack for an access to 0x%02x (write %0b)", host_address, host_write));
        end
      end while (!reg_ack);
      if (waited > bound && !host_saw_core_reset) begin
        fail($sformatf("reg_ack for 0x%02x came %0d clk_reg cycles after reg_req rose", host_address, waited));
      end
      host_result = reg_rdata;
      if (!host_write && $isunknown(reg_rdata)) begin
        fail($sformatf("read of 0x%02x returns unknown bits", host_address));
      end
      reg_ack_cycle = core_cycle;

      // The fields are free once reg_req is low, so they are scrambled to catch a design that
      // still reads them.
      reg_req <= 1'b0;
      reg_we <= 1'($urandom);
      reg_addr <= 8'($urandom);
      reg_wdata <= $urandom;
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
        host_saw_core_reset |= core_reset_seen || !rst_core_n;
        if (waited > REG_TIMEOUT) begin
          fail("reg_ack stayed high after reg_req fell");
        end
      end while (reg_ack);
      if (waited > 10 && !host_saw_core_reset) begin
        fail($sformatf("reg_ack fell %0d clk_reg cycles after reg_req fell", waited));
      end
      host_after_port_reset = 1'b0;
      host_busy = 1'b0;
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] result);
    host_write = write;
    host_address = address;
    host_data = data;
    host_busy = 1'b1;
    wait (!host_busy);
    result = host_result;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x", what, address, value, expected));
    end
  endtask

  // Page stimulus. Page contents come from a small generator of the bench's own, seeded from
  // the run's $urandom, so that they follow +seed in any simulator.
  logic [31:0] content_state;

  function automatic int content_random(input int high);
    content_state ^= content_state << 13;
    content_state ^= content_state >> 17;
    content_state ^= content_state << 5;
    return int'(content_state % (high + 1));
  endfunction

  function automatic logic [31:0] content_word();
    void'(content_random(1));
    return content_state;
  endfunction

  function automatic void fill_block(input int block, input int style);
    int base;
    int run_left;
    byte unsigned symbol;
    byte unsigned alphabet [0:3];
    int swap_with;
    byte unsigned swap_value;
    base = 1024 * block;
    case (style)
      0: begin
        for (int i = 0; i < 1024; i++) begin
          last_column[base + i] = 8'(content_random(255));
        end
      end
      1: begin
        run_left = 0;
        for (int i = 0; i < 1024; i++) begin
          if (run_left == 0) begin
            symbol = 8'(content_random(255));
            run_left = content_random(299) + 1;
          end
          last_column[base + i] = symbol;
          run_left--;
        end
      end
      2: begin
        for (int i = 0; i < 1024; i++) begin
          last_column[base + i] = 8'(i);
        end
        for (int i = 1023; i > 0; i--) begin
          swap_with = content_random(i);
          swap_value = last_column[base + i];
          last_column[base + i] = last_column[base + swap_with];
          last_column[base + swap_with] = swap_value;
        end
      end
      3: begin
        for (int a = 0; a < 4; a++) begin
          alphabet[a] = 8'(content_random(255));
        end
        for (int i = 0; i < 1024; i++) begin
          last_column[base + i] = alphabet[content_random(3)];
        end
      end
      default: begin
        // Lower-case words and spaces stand in for text.
        for (int i = 0; i < 1024; i++) begin
          last_column[base + i] = (content_random(5) == 0) ? 8'h20 : 8'(8'h61 + content_random(25));
        end
      end
    endcase
  endfunction

  function automatic void fill_constant(input int block, input byte unsigned symbol);
    for (int i = 0; i < 1024; i++) begin
      last_column[1024 * block + i] = symbol;
    end
  endfunction

  function automatic void random_origins();
    for (int block = 0; block < 4; block++) begin
      page_origin[block] = 16'($urandom_range(1023, 0));
    end
  endfunction

  // Page builder. The work sits in one process and tests only hand it requests, because a
  // task body is copied into every call site and the bench would then compile for minutes.
  localparam int BUILD_FILL = 0;
  localparam int BUILD_SEND = 1;

  event build_request;
  bit build_busy;
  int build_operation;
  int build_style;
  int build_kind;
  int build_size;

  initial begin
    logic [127:0] header;
    int data_beats;
    int extra_beats;
    bit flagged;
    int kind;
    int size;
    forever begin
      @(build_request);
      kind = build_kind;
      size = build_size;
      if (build_operation == BUILD_FILL) begin
        for (int block = 0; block < 4; block++) begin
          if (build_style == 5) begin
            // Long runs and all-distinct symbols in turn
            fill_block(block, 1 + (block + content_random(1)) % 2);
          end else begin
            fill_block(block, build_style < 0 ? content_random(4) : build_style);
          end
        end
      end else begin
        data_beats = (kind == KIND_SHORT) ? size - 1 : PAGE_BEATS;
        extra_beats = (kind == KIND_LONG) ? size : 0;
        flagged = kind != KIND_NORMAL;
        header = {content_state, ~content_state, 64'h0};
        for (int block = 0; block < 4; block++) begin
          header[16 * block +: 16] = page_origin[block];
          if (page_origin[block] > 16'd1023) begin
            flagged = 1'b1;
          end
        end

        input_data.push_back(header);
        input_last.push_back(data_beats == 0);
        input_header.push_back(1'b1);
        input_page_end.push_back(data_beats == 0);
        input_end_delay.push_back(PAGE_BEATS);
        input_end_flagged.push_back(flagged);
        for (int beat = 0; beat < data_beats; beat++) begin
          input_data.push_back(page_beat(beat, 1'b0));
          input_last.push_back(beat == data_beats - 1 && extra_beats == 0);
          input_header.push_back(1'b0);
          input_page_end.push_back(beat == data_beats - 1);
          input_end_delay.push_back(PAGE_BEATS - 1 - beat);
          input_end_flagged.push_back(flagged);
        end
        for (int beat = 0; beat < extra_beats; beat++) begin
          input_data.push_back({content_word(), content_word(), content_word(), content_word()});
          input_last.push_back(beat == extra_beats - 1);
          input_header.push_back(1'b0);
          input_page_end.push_back(1'b0);
          input_end_delay.push_back(0);
          input_end_flagged.push_back(1'b0);
        end

        // The design pads a short page with zero beats.
        for (int n = 16 * data_beats; n < PAGE_BYTES; n++) begin
          last_column[n] = 8'h00;
        end
        decode_page();
        for (int beat = 0; beat < PAGE_BEATS; beat++) begin
          expected_data.push_back(page_beat(beat, 1'b1));
          expected_user.push_back(flagged);
          expected_page.push_back(page_serial);
        end
        page_serial++;
        pages_sent++;
        if (flagged) begin
          flagged_sent++;
        end
      end
      build_busy = 1'b0;
    end
  end

  task automatic build(input int operation, input int style, input int kind, input int size);
    build_operation = operation;
    build_style = style;
    build_kind = kind;
    build_size = size;
    content_state = $urandom | 32'h1;
    build_busy = 1'b1;
    -> build_request;
    wait (!build_busy);
  endtask

  // Queue one page from last_column and page_origin. A short page sends `size` beats in all,
  // header included, and a long page sends `size` beats past the 257th.
  task automatic send_page(input int kind, input int size);
    build(BUILD_SEND, 0, kind, size);
  endtask

  // Fill every block in one style, or each in a random style for a negative one
  task automatic fill_page(input int style);
    build(BUILD_FILL, style, 0, 0);
  endtask

  task automatic send_random_page(input int style);
    fill_page(style);
    random_origins();
    send_page(KIND_NORMAL, 0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_drained(input int limit, input string what);
    int waited;
    waited = 0;
    while (expected_data.size() != 0 || input_data.size() != 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d input beats and %0d output beats still due after %0d cycles", what, input_data.size(), expected_data.size(), limit));
      end
    end
  endtask

  task automatic wait_accepted(input longint beats, input int limit, input string what);
    int waited;
    waited = 0;
    while (beats_accepted < beats) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: input stalled at beat %0d", what, beats_accepted));
      end
    end
  endtask

  // Every queued beat taken and the last page's end, padding included, reached
  task automatic wait_input_taken(input int limit, input string what);
    int waited;
    waited = 0;
    while (input_data.size() != 0 || (page_end_cycles.size() != 0 && core_cycle < page_end_cycles[page_end_cycles.size() - 1] + 8)) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d input beats still due after %0d cycles", what, input_data.size(), limit));
      end
    end
  endtask

  // Count of bench events up to a core cycle
  function automatic int ends_until(input longint cycle, input bit only_flagged);
    int count;
    count = 0;
    foreach (page_end_cycles[i]) begin
      if (page_end_cycles[i] <= cycle && (!only_flagged || page_end_flagged[i])) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int outs_until(input longint cycle);
    int count;
    count = 0;
    foreach (page_out_cycles[i]) begin
      if (page_out_cycles[i] <= cycle) begin
        count++;
      end
    end
    return count;
  endfunction

  // Read a counter during traffic and hold it between what the bench had seen when the request
  // was raised and when the acknowledge came back. The design samples somewhere in that window,
  // and the count may trail its event by a few cycles.
  task automatic check_counters_in_flight();
    logic [31:0] value;
    longint early;
    longint late;
    int low;
    int high;

    reg_read(ADDR_PAGES_IN, value);
    early = reg_request_cycle - 8;
    late = reg_ack_cycle;
    low = ends_until(early, 1'b0);
    high = ends_until(late, 1'b0);
    if (value < low || value > high) begin
      fail($sformatf("PAGES_IN reads %0d during traffic, expected %0d to %0d", value, low, high));
    end

    reg_read(ADDR_PAGES_OUT, value);
    low = outs_until(reg_request_cycle - 8);
    high = outs_until(reg_ack_cycle);
    if (value < low || value > high) begin
      fail($sformatf("PAGES_OUT reads %0d during traffic, expected %0d to %0d", value, low, high));
    end

    reg_read(ADDR_ERROR_PAGES, value);
    low = ends_until(reg_request_cycle - 8, 1'b1);
    high = ends_until(reg_ack_cycle, 1'b1);
    if (value < low || value > high) begin
      fail($sformatf("ERROR_PAGES reads %0d during traffic, expected %0d to %0d", value, low, high));
    end

    reg_read(ADDR_STATUS, value);
    low = ends_until(reg_request_cycle - 8, 1'b0) - outs_until(reg_ack_cycle);
    high = ends_until(reg_ack_cycle, 1'b0) - outs_until(reg_request_cycle - 8);
    if (low < 0) begin
      low = 0;
    end
    if (value[20:16] < low || value[20:16] > high || value[31:21] != 0 || value[15:10] != 0 || value[7:4] != 0) begin
      fail($sformatf("STATUS reads 0x%08x during traffic, ORDER_COUNT expected %0d to %0d", value, low, high));
    end
  endtask

  task automatic check_idle_registers(input string what);
    reg_expect(ADDR_STATUS, 32'h0, what);
    reg_expect(ADDR_PAGES_IN, 32'(pages_sent), what);
    reg_expect(ADDR_PAGES_OUT, 32'(pages_sent), what);
    reg_expect(ADDR_ERROR_PAGES, 32'(flagged_sent), what);
  endtask

  // Core reset. A zero length gives a pulse that exactly one rising edge of clk_core sees.
  task automatic core_reset(input int low_cycles);
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    repeat (low_cycles + 1) @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
    while (core_cycle < reset_low_edge + 6) begin
      @(posedge clk_core);
    end
    core_resets++;
  endtask

  task automatic report_reset_lag(input string what);
    $display("%s: last in_tready %0d and out_tvalid %0d cycles after the reset edge (-1: none)", what, last_ready_in_lag, last_valid_in_lag);
  endtask

  task automatic expect_no_header(input int cycles, input string what);
    int headers_before;
    headers_before = headers_accepted;
    wait_cycles(cycles);
    if (headers_accepted != headers_before) begin
      fail($sformatf("%s: a header was taken", what));
    end
  endtask

  task automatic configure_traffic(input int gaps, input int ready);
    in_gap_percent = gaps;
    ready_mode = READY_RANDOM;
    ready_percent = ready;
    ready_stall_left = 0;
  endtask

  // Runs
  localparam logic [127:0] NOT_READ = {4{32'hA5C3_5A3C}};

  logic [127:0] case_input [0:16*257-1];
  logic [127:0] case_expected [0:16*256-1];

  // Pages from a file pair of tests/cases
  task automatic read_case_file(input string stem);
    string input_path;
    string expected_path;
    int file;
    input_path = {"tests/cases/", stem, ".hex"};
    expected_path = {"tests/cases/", stem, "_expected.hex"};
    file = $fopen(input_path, "r");
    if (file == 0) begin
      fail({input_path, " is missing"});
      return;
    end
    $fclose(file);
    file = $fopen(expected_path, "r");
    if (file == 0) begin
      fail({expected_path, " is missing"});
      return;
    end
    $fclose(file);
    for (int i = 0; i < 16 * 257; i++) begin
      case_input[i] = NOT_READ;
    end
    for (int i = 0; i < 16 * 256; i++) begin
      case_expected[i] = NOT_READ;
    end
    $readmemh(input_path, case_input);
    $readmemh(expected_path, case_expected);
  endtask

  // Fill last_column and page_origin from one page of the file read last
  task automatic take_case_page(input int page);
    logic [127:0] beat;
    for (int k = 0; k < 257; k++) begin
      beat = case_input[257 * page + k];
      if (beat === NOT_READ || $isunknown(beat)) begin
        fail($sformatf("case file has no beat %0d on page %0d", k, page));
      end
    end
    beat = case_input[257 * page];
    for (int block = 0; block < 4; block++) begin
      page_origin[block] = beat[16 * block +: 16];
    end
    for (int n = 0; n < PAGE_BYTES; n++) begin
      beat = case_input[257 * page + 1 + n / 16];
      last_column[n] = beat[8 * (n % 16) +: 8];
    end
  endtask

  // Send case pages, each cross-checked against the bench's reference
  task automatic send_case_pages(input string stem, input int count);
    read_case_file(stem);
    for (int page = 0; page < count; page++) begin
      take_case_page(page);
      send_page(KIND_NORMAL, 0);
      for (int k = 0; k < PAGE_BEATS; k++) begin
        if (expected_data[expected_data.size() - PAGE_BEATS + k] !== case_expected[256 * page + k]) begin
          fail($sformatf("the bench reference and tests/cases/%s_expected.hex differ on page %0d beat %0d", stem, page, k));
        end
      end
    end
  endtask

  task automatic run_workload();
    longint cycles;
    configure_traffic(0, 100);
    send_case_pages("text_pages", 16);
    if (failed) begin
      return;
    end
    wait_drained(200000, "workload");
    cycles = last_out_cycle - first_in_cycle + 1;
    $display("workload: %0d pages in %0d cycles", pages_out, cycles);
    $display("FIGURE bytes_per_kcycle %0d", (longint'(pages_out) * PAGE_BYTES * 1000) / cycles);
    check_idle_registers("after the workload");
  endtask

  task automatic run_random();
    int style;
    int waited;
    for (int page = 0; page < 20; page++) begin
      if (page % 5 == 0) begin
        waited = 0;
        while (input_data.size() > 2 * 257) begin
          @(posedge clk_core);
          waited++;
          if (waited > 40000) begin
            fail("random traffic: input stalled");
          end
        end
        configure_traffic($urandom_range(60, 0), $urandom_range(100, 40));
        $display("random: pages %0d to %0d with %0d%% input gaps and out_tready at %0d%%", page, page + 4, in_gap_percent, ready_percent);
      end
      style = $urandom_range(6, 0);
      send_random_page(style == 6 ? -1 : style);
    end
    wait_drained(300000, "random traffic");
    check_idle_registers("after random traffic");
  endtask

  task automatic run_patterns();
    configure_traffic(0, 100);

    // Zero pages
    for (int block = 0; block < 4; block++) begin
      fill_constant(block, 8'h00);
      page_origin[block] = 16'd0;
    end
    send_page(KIND_NORMAL, 0);
    random_origins();
    send_page(KIND_NORMAL, 0);

    // Four identical blocks, equal origins and then different ones
    fill_page(4);
    for (int i = 0; i < 1024; i++) begin
      for (int block = 1; block < 4; block++) begin
        last_column[1024 * block + i] = last_column[i];
      end
    end
    for (int block = 0; block < 4; block++) begin
      page_origin[block] = 16'd517;
    end
    send_page(KIND_NORMAL, 0);
    random_origins();
    send_page(KIND_NORMAL, 0);

    // Every block of one symbol, so one count reaches 1024 and a start reaches 3072
    fill_constant(0, 8'h00);
    fill_constant(1, 8'h80);
    fill_constant(2, 8'h7F);
    fill_constant(3, 8'hFF);
    random_origins();
    send_page(KIND_NORMAL, 0);

    // Collision page. Block b holds (16 - 4b) mod 16 zeros at its end and ones before them,
    // so entry i of every block lands in bank i mod 16 in the same scatter cycle.
    for (int block = 0; block < 4; block++) begin
      for (int i = 0; i < 1024; i++) begin
        last_column[1024 * block + i] = (i >= 1024 - ((16 - 4 * block) % 16)) ? 8'h00 : 8'h01;
      end
    end
    random_origins();
    send_page(KIND_NORMAL, 0);

    // Symbols sharing one count-table word, back to back and interleaved
    for (int block = 0; block < 4; block++) begin
      for (int i = 0; i < 1024; i++) begin
        case (block)
          0: last_column[i] = (i % 2 == 0) ? 8'h40 : 8'h41;
          1: last_column[1024 + i] = ((i / 3) % 2 == 0) ? 8'h41 : 8'h40;
          2: last_column[2048 + i] = 8'(8'h40 + $urandom_range(1, 0));
          default: last_column[3072 + i] = 8'(8'h40 + $urandom_range(3, 0));
        endcase
      end
    end
    random_origins();
    send_page(KIND_NORMAL, 0);

    // Extreme origins
    send_random_page(0);
    for (int block = 0; block < 4; block++) begin
      page_origin[block] = (block % 2 == 0) ? 16'd1023 : 16'd0;
    end
    send_page(KIND_NORMAL, 0);

    // The reference model's corner pages
    send_case_pages("special_pages", 4);

    wait_drained(200000, "pattern pages");
    check_idle_registers("after pattern pages");
  endtask

  task automatic run_framing();
    configure_traffic(10, 90);

    send_random_page(4);
    wait_input_taken(20000, "first page");
    reg_expect(ADDR_ERROR, 32'h0, "before any framing error");

    // Short page ending on data beat 100, then a good page
    fill_page(0);
    random_origins();
    send_page(KIND_SHORT, 101);
    send_random_page(0);
    wait_input_taken(20000, "short page");
    reg_expect(ADDR_ERROR, 32'h1, "after a short page");
    reg_expect(ADDR_ERROR_PAGES, 32'h1, "after a short page");

    // Write one to clear, and only the bits written
    reg_write(ADDR_ERROR, 32'h6);
    reg_expect(ADDR_ERROR, 32'h1, "after clearing the other bits");
    reg_write(ADDR_ERROR, 32'hFFFF_FFF8);
    reg_expect(ADDR_ERROR, 32'h1, "after writing ones above bit 2");
    reg_write(ADDR_ERROR, 32'h1);
    reg_expect(ADDR_ERROR, 32'h0, "after clearing SHORT_PAGE");

    // Header alone with in_tlast, then a long page and a good page right behind it
    random_origins();
    send_page(KIND_SHORT, 1);
    send_random_page(1);
    wait_input_taken(20000, "header-only page");
    reg_expect(ADDR_ERROR, 32'h1, "after a header-only page");

    fill_page(2);
    random_origins();
    send_page(KIND_LONG, 3);
    send_random_page(3);
    wait_input_taken(20000, "long page");
    reg_expect(ADDR_ERROR, 32'h3, "after a long page");

    // Long by more than a page
    send_random_page(0);
    fill_page(4);
    random_origins();
    send_page(KIND_LONG, 300);
    send_random_page(4);
    wait_input_taken(30000, "very long page");
    reg_write(ADDR_ERROR, 32'h2);
    reg_expect(ADDR_ERROR, 32'h1, "after clearing LONG_PAGE");

    // Header errors, alone and with a short page
    fill_page(0);
    random_origins();
    page_origin[2] = 16'h0400 | page_origin[2];
    send_page(KIND_NORMAL, 0);
    send_random_page(1);

    // A large origin in one block alone, each block in turn
    for (int block = 0; block < 4; block++) begin
      fill_page(-1);
      random_origins();
      page_origin[block] = page_origin[block] | (16'h0400 << (2 * block + 1) % 6);
      send_page(KIND_NORMAL, 0);
    end

    fill_page(3);
    page_origin[0] = 16'hFFFF;
    page_origin[1] = 16'd1024;
    page_origin[2] = 16'd1023;
    page_origin[3] = 16'h8000 | 16'd5;
    send_page(KIND_SHORT, 40);
    send_random_page(2);
    wait_input_taken(30000, "header errors");
    reg_expect(ADDR_ERROR, 32'h5, "after header errors");
    reg_expect(ADDR_ERROR_PAGES, 32'(flagged_sent), "after header errors");
    reg_write(ADDR_ERROR, 32'h7);
    reg_expect(ADDR_ERROR, 32'h0, "after clearing every bit");
    wait_drained(100000, "framing errors");
    check_idle_registers("after framing errors");
  endtask

  task automatic run_enables();
    logic [31:0] status;
    logic [3:0] busy_seen;
    logic [3:0] lanes;
    longint stop_at;
    int waited;
    int headers_at_disable;

    // ENGINE_EN falls in the middle of a page
    configure_traffic(0, 100);
    send_random_page(0);
    send_random_page(1);
    send_random_page(4);
    stop_at = beats_accepted + 257 + 60;
    input_stop_after = stop_at;
    wait_accepted(stop_at, 20000, "second page");
    wait_cycles(20);
    reg_write(ADDR_CTRL, 32'h0000_00F0);
    headers_at_disable = headers_accepted;
    reg_read(ADDR_STATUS, status);
    if (!status[8]) begin
      fail($sformatf("STATUS 0x%08x without INPUT_BUSY while a page is half in", status));
    end
    input_stop_after = -1;
    wait_accepted(stop_at + 197, 2000, "the page that was half in");
    expect_no_header(3000, "engine disabled");
    waited = 0;
    while (expected_data.size() != PAGE_BEATS) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("pages inside did not finish with the engine disabled (%0d beats due)", expected_data.size()));
      end
    end
    if (headers_accepted != headers_at_disable) begin
      fail("a header was taken after the write that cleared ENGINE_EN");
    end
    reg_write(ADDR_CTRL, CTRL_RESET);
    wait_drained(40000, "engine enabled again");

    // ENGINE_EN falls while the tail of a long page is dropped
    fill_page(1);
    random_origins();
    send_page(KIND_LONG, 200);
    send_random_page(2);
    stop_at = beats_accepted + 257 + 50;
    input_stop_after = stop_at;
    wait_accepted(stop_at, 20000, "long page");
    wait_cycles(20);
    reg_write(ADDR_CTRL, 32'h0000_00F0);
    headers_at_disable = headers_accepted;
    reg_read(ADDR_STATUS, status);
    if (!status[8]) begin
      fail($sformatf("STATUS 0x%08x without INPUT_BUSY while a long page's tail is dropped", status));
    end
    input_stop_after = -1;
    wait_accepted(stop_at + 150, 2000, "the tail of the long page");
    expect_no_header(2000, "engine disabled after a long page");
    if (headers_accepted != headers_at_disable) begin
      fail("a header was taken after the write that cleared ENGINE_EN");
    end
    reg_write(ADDR_CTRL, CTRL_RESET);
    reg_write(ADDR_ERROR, 32'h7);
    wait_drained(40000, "engine enabled after a long page");

    // Every lane off, engine on
    reg_write(ADDR_CTRL, 32'h0000_0001);
    send_random_page(0);
    expect_no_header(2000, "every lane disabled");
    reg_expect(ADDR_STATUS, 32'h0, "every lane disabled");
    reg_expect(ADDR_ERROR, 32'h0, "every lane disabled");

    // Two lanes, then the other two, with the busy bits watched
    reg_write(ADDR_CTRL, 32'h0000_0051);
    for (int page = 0; page < 3; page++) begin
      send_random_page(-1);
    end
    busy_seen = 4'h0;
    while (expected_data.size() != 0) begin
      reg_read(ADDR_STATUS, status);
      busy_seen |= status[3:0];
      if (status[3:0] & 4'b1010) begin
        fail($sformatf("STATUS 0x%08x shows a disabled lane busy", status));
      end
    end
    if (busy_seen != 4'b0101) begin
      fail($sformatf("LANE_BUSY showed only 0x%0x with lanes 0 and 2 enabled", busy_seen));
    end
    reg_write(ADDR_CTRL, 32'h0000_00A1);
    for (int page = 0; page < 3; page++) begin
      send_random_page(-1);
    end
    busy_seen = 4'h0;
    while (expected_data.size() != 0) begin
      reg_read(ADDR_STATUS, status);
      busy_seen |= status[3:0];
      if (status[3:0] & 4'b0101) begin
        fail($sformatf("STATUS 0x%08x shows a disabled lane busy", status));
      end
    end
    if (busy_seen != 4'b1010) begin
      fail($sformatf("LANE_BUSY showed only 0x%0x with lanes 1 and 3 enabled", busy_seen));
    end

    // Lane patterns changed while pages flow
    configure_traffic(20, 80);
    for (int page = 0; page < 10; page++) begin
      send_random_page(-1);
    end
    for (int change = 0; change < 8; change++) begin
      lanes = 4'($urandom_range(15, 1));
      reg_write(ADDR_CTRL, {24'h0, lanes, 4'h1});
      reg_expect(ADDR_CTRL, {24'h0, lanes, 4'h1}, "CTRL read back");
      wait_cycles($urandom_range(3000, 200));
    end
    reg_write(ADDR_CTRL, CTRL_RESET);
    wait_drained(100000, "lane patterns");
    check_idle_registers("after enable changes");
  endtask

  // Exact cycles from a header taken to the page's last beat out, on one lane of an idle
  // engine with no input gaps and out_tready high, so that a change of arbitration or queue
  // order fails even with correct data. The scatter queues' rotation starts only at a reset
  // and moves some figures by a few cycles, so each lane gets these pages in this order as
  // its first pages after the reset. No content comes from $urandom, which gate-level runs
  // reseed.
  localparam int LATENCY_CONTENTION = 5866;
  localparam int LATENCY_ZERO_PAGE = 5804;
  localparam int LATENCY_ONE_BANK = 6827;
  localparam int LATENCY_SAME_BLOCKS = 5804;
  localparam int LATENCY_TEXT_PAGE = 5835;
  localparam int LATENCY_FIRST_OF_TWO = 5823;
  localparam int LATENCY_SECOND_OF_TWO = 7490;
  localparam int PERIOD_TWO_PAGES = 4137;

  task automatic send_on_idle_engine();
    wait_drained(40000, "page before a latency page");
    wait_cycles(100);
    send_page(KIND_NORMAL, 0);
  endtask

  task automatic expect_latency(input int page, input int expected, input string what);
    longint cycles;
    cycles = page_out_cycles[page] - header_cycles[page];
    $display("latency: %s, %0d cycles", what, cycles);
    if (cycles != expected) begin
      fail($sformatf("%s took %0d cycles from header to last beat, expected %0d", what, cycles, expected));
    end
  endtask

  task automatic check_latency(input int lane);
    longint period;
    int first;

    reg_write(ADDR_CTRL, (32'h0000_0010 << lane) | 32'h0000_0001);
    read_case_file("text_pages");
    first = header_cycles.size();

    // Queue contention. Block b ends in (16 - 4b) mod 16 zeros and cycles through symbols
    // 1 to 16 before them, so the four blocks mostly write one successor bank at a time.
    for (int block = 0; block < 4; block++) begin
      for (int i = 0; i < 1024; i++) begin
        last_column[1024 * block + i] = (i >= 1024 - ((16 - 4 * block) % 16)) ? 8'h00 : 8'(1 + i % 16);
      end
      page_origin[block] = 16'd0;
    end
    send_on_idle_engine();

    // Zero page
    for (int block = 0; block < 4; block++) begin
      fill_constant(block, 8'h00);
      page_origin[block] = 16'd0;
    end
    send_on_idle_engine();

    // Zero page whose four threads all read bank 0
    for (int block = 0; block < 4; block++) begin
      fill_constant(block, 8'h00);
      page_origin[block] = 16'((16 - 4 * block) % 16);
    end
    send_on_idle_engine();

    // Block 0 of text page 0 in all four blocks, with its origin
    take_case_page(0);
    for (int i = 0; i < 1024; i++) begin
      for (int block = 1; block < 4; block++) begin
        last_column[1024 * block + i] = last_column[i];
      end
    end
    for (int block = 1; block < 4; block++) begin
      page_origin[block] = page_origin[0];
    end
    send_on_idle_engine();

    // Text page 0
    take_case_page(0);
    send_on_idle_engine();

    // Text pages 1 and 2 back to back
    take_case_page(1);
    send_on_idle_engine();
    take_case_page(2);
    send_page(KIND_NORMAL, 0);

    wait_drained(40000, "latency pages");
    expect_latency(first, LATENCY_CONTENTION, $sformatf("lane %0d, queue contention page", lane));
    expect_latency(first + 1, LATENCY_ZERO_PAGE, $sformatf("lane %0d, zero page", lane));
    expect_latency(first + 2, LATENCY_ONE_BANK, $sformatf("lane %0d, zero page on one bank", lane));
    expect_latency(first + 3, LATENCY_SAME_BLOCKS, $sformatf("lane %0d, four identical blocks", lane));
    expect_latency(first + 4, LATENCY_TEXT_PAGE, $sformatf("lane %0d, text page", lane));
    expect_latency(first + 5, LATENCY_FIRST_OF_TWO, $sformatf("lane %0d, first of two pages", lane));
    expect_latency(first + 6, LATENCY_SECOND_OF_TWO, $sformatf("lane %0d, second of two pages", lane));
    period = page_out_cycles[first + 6] - page_out_cycles[first + 5];
    $display("latency: lane %0d, %0d cycles between the last beats of two pages", lane, period);
    if (period != PERIOD_TWO_PAGES) begin
      fail($sformatf("lane %0d: two pages back to back ended %0d cycles apart, expected %0d", lane, period, PERIOD_TWO_PAGES));
    end
  endtask

  task automatic run_one_lane();
    logic [31:0] status;

    // Latency first, on an idle engine
    configure_traffic(0, 100);
    for (int lane = 0; lane < 4; lane++) begin
      check_latency(lane);
    end

    // Lane 0 alone, back to back at full rate, each page with other symbols than the last
    reg_write(ADDR_CTRL, 32'h0000_0011);
    for (int block = 0; block < 4; block++) begin
      fill_constant(block, 8'h41);
    end
    random_origins();
    send_page(KIND_NORMAL, 0);
    for (int block = 0; block < 4; block++) begin
      for (int i = 0; i < 1024; i++) begin
        last_column[1024 * block + i] = ((i + $urandom_range(1, 0)) % 2 == 0) ? 8'h41 : 8'h42;
      end
    end
    random_origins();
    send_page(KIND_NORMAL, 0);
    for (int block = 0; block < 4; block++) begin
      for (int i = 0; i < 1024; i++) begin
        last_column[1024 * block + i] = 8'(8'h80 + 16 * block + $urandom_range(15, 0));
      end
    end
    random_origins();
    send_page(KIND_NORMAL, 0);
    send_random_page(2);
    while (expected_data.size() != 0) begin
      reg_read(ADDR_STATUS, status);
      if (status[3:1] != 3'b000) begin
        fail($sformatf("STATUS 0x%08x with lane 0 alone", status));
      end
      wait_cycles(200);
    end

    // Lane 3 alone
    reg_write(ADDR_CTRL, 32'h0000_0081);
    send_random_page(3);
    send_random_page(1);
    while (expected_data.size() != 0) begin
      reg_read(ADDR_STATUS, status);
      if (status[2:0] != 3'b000) begin
        fail($sformatf("STATUS 0x%08x with lane 3 alone", status));
      end
      wait_cycles(200);
    end
    wait_drained(1000, "one lane");
    check_idle_registers("after one lane");
  endtask

  task automatic run_stall();
    bit origin_used [int];
    int value;
    int headers_before;
    int waited;

    ready_mode = READY_LOW;
    in_gap_percent = 0;
    for (int page = 0; page < 20; page++) begin
      fill_page(page % 2 == 0 ? 0 : 4);
      for (int block = 0; block < 4; block++) begin
        do begin
          value = $urandom_range(1023, 0);
        end while (origin_used.exists(value));
        origin_used[value] = 1'b1;
        page_origin[block] = 16'(value);
      end
      send_page(KIND_NORMAL, 0);
    end

    // Every lane fills to four pages and the order list to sixteen.
    waited = 0;
    while (headers_accepted < MAX_IN_FLIGHT) begin
      wait_cycles(100);
      waited += 100;
      if (waited > 60000) begin
        fail($sformatf("only %0d pages taken in before the output stall filled the design", headers_accepted));
      end
    end
    expect_no_header(3000, "sixteen pages held");
    reg_expect(ADDR_STATUS, 32'h0010_020F, "sixteen pages held");
    reg_expect(ADDR_PAGES_IN, 32'd16, "sixteen pages held");
    reg_expect(ADDR_PAGES_OUT, 32'd0, "sixteen pages held");

    // Stream the head page up to its last beat and hold that beat.
    ready_mode = READY_HOLD_LAST;
    waited = 0;
    while (!(out_beat_index == PAGE_BEATS - 1 && out_tvalid)) begin
      @(posedge clk_core);
      waited++;
      if (waited > 2000) begin
        fail("the head page did not reach its last beat");
      end
    end
    headers_before = headers_accepted;
    wait_cycles(6000);
    if (headers_accepted != headers_before || pages_out != 0) begin
      fail("a page went in or out while the head page's last beat was held");
    end
    if (!(out_tvalid && out_tlast)) begin
      fail("the held last beat went away");
    end
    reg_expect(ADDR_STATUS, 32'h0010_020F, "last beat held");

    configure_traffic(0, 70);
    wait_drained(200000, "after the output stall");
    check_idle_registers("after the output stall");
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    int waited;

    // Registers away from their reset values, then traffic with an error page
    reg_write(ADDR_CTRL, 32'h0000_0071);
    configure_traffic(15, 70);
    fill_page(0);
    random_origins();
    send_page(KIND_SHORT, 30);
    for (int page = 0; page < 17; page++) begin
      send_random_page(-1);
    end

    // Reset while a page is partly out and, where the traffic allows, the next one partly in
    waited = 0;
    while (!(pages_out >= 1 && out_beat_index > 60 && out_beat_index < 200 && out_tvalid && (waited > 30000 || (input_data.size() != 0 && !input_header[0])))) begin
      @(posedge clk_core);
      waited++;
      if (waited > 80000) begin
        fail("traffic never reached the reset point");
      end
    end
    if (input_data.size() != 0 && !input_header[0]) begin
      $display("long reset: output at beat %0d, input in mid-page", out_beat_index);
    end else begin
      $display("long reset: output at beat %0d, input between pages", out_beat_index);
    end
    fork
      core_reset(40);
      begin
        wait_cycles(12);
        reg_read(ADDR_CTRL, value);
        if (reset_high_edge < 0 || reg_ack_cycle < reset_high_edge + 16) begin
          fail("a register read made in a core reset was answered before the reset ended");
        end
        if (reg_ack_cycle > reset_high_edge + 107) begin
          fail($sformatf("a register read made in a core reset was answered %0d cycles after rst_core_n rose", reg_ack_cycle - reset_high_edge));
        end
        if (value != CTRL_RESET) begin
          fail($sformatf("CTRL read across a core reset gives 0x%08x", value));
        end
      end
    join
    report_reset_lag("long reset");
    wait_cycles(100);
    reg_expect(ADDR_CTRL, CTRL_RESET, "after a core reset");
    reg_expect(ADDR_ERROR, 32'h0, "after a core reset");
    check_idle_registers("after a core reset");

    // After the reset the first page goes to lane 0 and the next ones follow the rotation.
    configure_traffic(0, 100);
    for (int page = 0; page < 4; page++) begin
      send_random_page(-1);
      wait_input_taken(5000, "rotation after a core reset");
      reg_read(ADDR_STATUS, value);
      if (value[3:0] != 4'((1 << (page + 1)) - 1)) begin
        fail($sformatf("STATUS 0x%08x after page %0d of a reset, expected lanes 0 to %0d busy", value, page, page));
      end
    end
    for (int page = 0; page < 4; page++) begin
      send_random_page(-1);
    end

    // Reset low at two edges, the shortest one that the specification makes sure of, in
    // mid-traffic and with the next header waiting as the reset ends
    waited = 0;
    while (!(pages_out >= 2 && out_beat_index > 30 && out_tvalid)) begin
      @(posedge clk_core);
      waited++;
      if (waited > 60000) begin
        fail("traffic never reached the second reset point");
      end
    end
    for (int page = 0; page < 4; page++) begin
      send_random_page(-1);
    end
    core_reset(1);
    report_reset_lag("two-edge reset");
    send_random_page(0);
    send_random_page(1);
    wait_cycles(80);
    if (!header_waiting_at_release) begin
      fail("no header was waiting when the reset ended");
    end
    if (first_ready_after_reset < 17 || first_ready_after_reset > 40) begin
      fail($sformatf("in_tready rose %0d cycles after rst_core_n rose", first_ready_after_reset));
    end
    $display("two-edge reset: in_tready rose %0d cycles after rst_core_n rose", first_ready_after_reset);

    // A pulse seen by one edge may be ignored, but must never reset only part of the block.
    // CTRL tells afterwards which of the two happened.
    reg_write(ADDR_CTRL, 32'h0000_0071);
    configure_traffic(10, 90);
    for (int page = 0; page < 5; page++) begin
      send_random_page(-1);
    end
    waited = 0;
    while (!(pages_out >= 2 && out_beat_index > 30 && out_beat_index < 220 && out_tvalid && input_data.size() == 0)) begin
      @(posedge clk_core);
      waited++;
      if (waited > 60000) begin
        fail("traffic never reached the pulse point");
      end
    end
    pulse_pending = 1'b1;
    core_reset(0);
    wait_cycles(40);
    reg_read(ADDR_CTRL, value);
    if (value == CTRL_RESET) begin
      if (lag_error != "") begin
        fail($sformatf("one-edge reset acted only in part: %s", lag_error));
      end
      forget_pages();
      $display("one-edge reset: acted, last in_tready %0d and out_tvalid %0d cycles after the edge", last_ready_in_lag, last_valid_in_lag);
      reg_expect(ADDR_PAGES_IN, 32'h0, "after a one-edge reset that acted");
    end else if (value == 32'h0000_0071) begin
      $display("one-edge reset: ignored");
      reg_expect(ADDR_PAGES_IN, 32'(ends_until(core_cycle, 1'b0)), "after a one-edge reset that was ignored");
    end else begin
      fail($sformatf("CTRL reads 0x%08x after a one-edge reset", value));
    end
    pulse_pending = 1'b0;
    reg_write(ADDR_CTRL, CTRL_RESET);
    configure_traffic(20, 80);
    for (int page = 0; page < 4; page++) begin
      send_random_page(-1);
    end

    // Reset while a read is acknowledged and not yet released
    wait_cycles(3000);
    fork
      begin
        @(posedge clk_reg);
        while (reg_ack) @(posedge clk_reg);
        reg_addr <= ADDR_PAGES_OUT;
        reg_we <= 1'b0;
        reg_req <= 1'b1;
        waited = 0;
        do begin
          @(posedge clk_reg);
          waited++;
          if (waited > REG_TIMEOUT) begin
            fail("no reg_ack before the third reset");
          end
        end while (!reg_ack);
        core_reset(30);
        wait_cycles(40);
        @(posedge clk_reg);
        reg_req <= 1'b0;
        waited = 0;
        do begin
          @(posedge clk_reg);
          waited++;
          if (waited > REG_TIMEOUT) begin
            fail("reg_ack stayed high after a core reset");
          end
        end while (reg_ack);
      end
    join
    reg_expect(ADDR_PAGES_OUT, 32'h0, "after a reset during an acknowledge");
    configure_traffic(10, 90);
    for (int page = 0; page < 4; page++) begin
      send_random_page(-1);
    end
    wait_drained(80000, "after the core resets");
    check_idle_registers("after the core resets");
  endtask

  // Scan shift from scan_in with the clocks running. Outside the netlist's chains only the
  // macros see it, so a shift in mid-traffic blocks their accesses and scrambles pages. In
  // the netlist the outputs and the register port move during the shift, so neither is
  // judged until the resets that follow.
  task automatic scan_shift(input int cycles);
    checks_on = 1'b0;
    reg_checks_on = 1'b0;
    @(negedge clk_core);
    test_mode = 1'b1;
    @(negedge clk_core);
    scan_en = 1'b1;
    repeat (cycles) begin
      scan_in = 8'($urandom);
      @(negedge clk_core);
    end
    scan_en = 1'b0;
    scan_in = 8'h0;
    @(negedge clk_core);
    test_mode = 1'b0;
  endtask

  // Both resets, as the host must apply them after a shift
  task automatic reset_after_shift();
    fork
      core_reset(20);
      begin
        @(posedge clk_reg);
        #(2.7);
        rst_reg_n = 1'b0;
        repeat (3) @(posedge clk_reg);
        #(4.1);
        rst_reg_n = 1'b1;
        repeat (4) @(posedge clk_reg);
        reg_checks_on = 1'b1;
      end
    join
    while (core_reset_seen) begin
      @(posedge clk_core);
    end
    reg_expect(ADDR_CTRL, CTRL_RESET, "after a shift and both resets");
    reg_expect(ADDR_ERROR, 32'h0, "after a shift and both resets");
    check_idle_registers("after a shift and both resets");
  endtask

  task automatic run_shift();
    int waited;

    // Shift with pages inside every lane and the input between pages
    configure_traffic(10, 90);
    for (int page = 0; page < 10; page++) begin
      send_random_page(-1);
    end
    wait_input_taken(60000, "pages before the first shift");
    waited = 0;
    while (!(pages_out >= 1 && out_tvalid && out_beat_index > 40)) begin
      @(posedge clk_core);
      waited++;
      if (waited > 40000) begin
        fail("traffic never reached the shift point");
      end
    end
    $display("shift: %0d of %0d pages out, output at beat %0d", pages_out, headers_accepted, out_beat_index);
    scan_shift(300);
    reset_after_shift();

    // The pages after the resets must come out right.
    configure_traffic(10, 90);
    for (int page = 0; page < 8; page++) begin
      send_random_page(-1);
    end
    wait_drained(120000, "pages after a shift in mid-traffic");
    check_idle_registers("after a shift in mid-traffic");

    // Shift with nothing inside, then the text pages
    scan_shift(40);
    reset_after_shift();
    configure_traffic(0, 100);
    send_case_pages("text_pages", 4);
    wait_drained(60000, "pages after a shift at rest");
    check_idle_registers("after a shift at rest");
  endtask

  logic [31:0] held_result;

  // Register-port reset while an access is in flight. The host either drops reg_req with the
  // reset, or holds it through the reset, which then asks for the access again from F1 on.
  task automatic register_reset_during(input bit write, input logic [7:0] address, input logic [31:0] data, input int delay, input bit hold);
    int waited;
    @(posedge clk_reg);
    while (reg_ack) @(posedge clk_reg);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    repeat (delay) @(posedge clk_reg);
    #(2.7);
    rst_reg_n = 1'b0;
    if (!hold) begin
      reg_req <= 1'b0;
    end
    repeat (3) @(posedge clk_reg);
    #(4.1);
    rst_reg_n = 1'b1;
    host_after_port_reset = 1'b1;
    if (hold) begin
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
        if (waited > 17) begin
          fail("a request held through a register-port reset was not answered within 16 cycles");
        end
      end while (!reg_ack);
      held_result = reg_rdata;
      reg_req <= 1'b0;
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
        if (waited > REG_TIMEOUT) begin
          fail("reg_ack stayed high after reg_req fell");
        end
      end while (reg_ack);
      host_after_port_reset = 1'b0;
    end
  endtask

  // No acknowledge for a request raised in a register-port reset
  bit reset_request_watch = 1'b0;

  always @(posedge clk_reg) begin
    if (reset_request_watch && !host_busy && reg_ack) begin
      fail("reg_ack rose for a request raised while rst_reg_n was low");
    end
  end

  // These accesses drive the pins directly between clk_reg edges, because they test the order
  // of rst_reg_n and reg_req within one cycle.
  task automatic drive_request(input bit request, input bit write, input logic [7:0] address, input logic [31:0] data);
    reg_req = request;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req_pin = request;
    reg_we_pin = write;
    reg_addr_pin = address;
    reg_wdata_pin = data;
  endtask

  // rst_reg_n falls between two clk_reg edges and a write follows raise_ps later, still ahead
  // of the next edge (F0). Returns at F0.
  task automatic write_in_port_reset(input logic [7:0] address, input logic [31:0] data, input int raise_ps);
    @(posedge clk_reg);
    while (reg_ack) @(posedge clk_reg);
    #($urandom_range(9800 - raise_ps, 200) / 1000.0);
    rst_reg_n = 1'b0;
    #(raise_ps / 1000.0);
    drive_request(1'b1, 1'b1, address, data);
    reset_request_watch = 1'b1;
    @(posedge clk_reg);
  endtask

  // Release between two clk_reg edges, the given number of edges on
  task automatic release_port_reset(input int edges);
    repeat (edges) @(posedge clk_reg);
    #($urandom_range(9000, 1000) / 1000.0);
    rst_reg_n = 1'b1;
  endtask

  // A write raised after rst_reg_n falls and dropped before it rises is ignored, so CTRL keeps
  // 0xF1 and ERROR keeps 0x1.
  task automatic write_dropped_in_port_reset(input bit to_error, input int raise_ps, input int drop_ps, input int edges);
    logic [31:0] value;
    string access;
    string what;
    if (to_error) begin
      access = "0x7 to ERROR";
    end else begin
      access = "0x0 to CTRL";
    end
    what = $sformatf("a write of %s raised %.1f ns after rst_reg_n fell, dropped %.1f ns after F0, with rst_reg_n rising %0d edges later",
        access, raise_ps / 1000.0, drop_ps / 1000.0, edges);
    write_in_port_reset(to_error ? ADDR_ERROR : ADDR_CTRL, to_error ? 32'h7 : 32'h0, raise_ps);
    #(drop_ps / 1000.0);
    drive_request(1'b0, 1'($urandom), 8'($urandom), $urandom);
    release_port_reset(edges);
    host_after_port_reset = 1'b1;
    reg_read(ADDR_CTRL, value);
    if (value !== CTRL_RESET) begin
      fail($sformatf("CTRL reads 0x%08x after %s, expected 0x%08x", value, what, CTRL_RESET));
    end
    reg_read(ADDR_ERROR, value);
    if (value !== 32'h1) begin
      fail($sformatf("ERROR reads 0x%08x after %s, expected 0x00000001", value, what));
    end
    reset_request_watch = 1'b0;
  endtask

  task automatic run_register_reset();
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] ctrl_old;
    int idle_reg_cycles;
    int raise_ps;
    int drop_ps;
    int edges;

    configure_traffic(20, 80);
    for (int page = 0; page < 12; page++) begin
      send_random_page(-1);
    end
    ctrl_old = CTRL_RESET;
    for (int trial = 0; trial < 12; trial++) begin
      if (trial % 2 == 0) begin
        // Abandoned write; it may or may not have landed
        written = (trial % 4 == 0) ? 32'h0000_0071 : 32'h0000_00B1;
        register_reset_during(1'b1, ADDR_CTRL, written, trial / 2, 1'b0);
        reg_read(ADDR_CTRL, value);
        if (value != ctrl_old && value != written) begin
          fail($sformatf("CTRL reads 0x%08x after an abandoned write of 0x%08x over 0x%08x", value, written, ctrl_old));
        end
        ctrl_old = value;
      end else begin
        // Abandoned read, then a write and a read in the first cycle after the reset
        register_reset_during(1'b0, (trial % 4 == 1) ? ADDR_PAGES_IN : ADDR_STATUS, 32'h0, trial / 2, 1'b0);
        written = (ctrl_old == CTRL_RESET) ? 32'h0000_00D1 : CTRL_RESET;
        reg_write(ADDR_CTRL, written);
        reg_expect(ADDR_CTRL, written, "after a register-port reset");
        ctrl_old = written;
      end
      idle_reg_cycles = $urandom_range(30, 0);
      repeat (idle_reg_cycles) @(posedge clk_reg);
    end

    // Requests held high through the reset are served once it ends
    for (int trial = 0; trial < 4; trial++) begin
      written = (trial % 2 == 0) ? 32'h0000_0031 : 32'h0000_00C1;
      register_reset_during(1'b1, ADDR_CTRL, written, trial, 1'b1);
      reg_expect(ADDR_CTRL, written, "after a write held through a register-port reset");
      register_reset_during(1'b0, ADDR_CTRL, 32'h0, 3 - trial, 1'b1);
      if (held_result != written) begin
        fail($sformatf("a read held through a register-port reset gives 0x%08x, expected 0x%08x", held_result, written));
      end
    end
    reg_write(ADDR_CTRL, CTRL_RESET);
    wait_drained(150000, "traffic under register-port resets");
    check_idle_registers("after register-port resets");

    // Writes raised just after rst_reg_n falls and dropped before it rises, on an idle block
    // with SHORT_PAGE set. The corners of the timing come first, then random points.
    fill_page(0);
    random_origins();
    send_page(KIND_SHORT, 90);
    wait_drained(40000, "short page before writes in register-port resets");
    reg_expect(ADDR_CTRL, CTRL_RESET, "before writes in register-port resets");
    reg_expect(ADDR_ERROR, 32'h1, "before writes in register-port resets");
    for (int trial = 0; trial < 24; trial++) begin
      if (trial < 16) begin
        raise_ps = trial[1] ? 2300 : 300;
        drop_ps = trial[2] ? 35000 : 5000;
        edges = trial[3] ? 5 : 2;
      end else begin
        raise_ps = $urandom_range(2300, 300);
        drop_ps = $urandom_range(35000, 5000);
        // off the clk_reg edges
        if (drop_ps % 10000 < 300 || drop_ps % 10000 > 9700) begin
          drop_ps += 600;
        end
        edges = $urandom_range(5, 2);
      end
      write_dropped_in_port_reset(trial[0], raise_ps, drop_ps, edges);
    end
    send_random_page(-1);
    wait_drained(40000, "page after writes in register-port resets");
    check_idle_registers("after writes in register-port resets");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [7:0] address;
    longint stop_at;

    // Map at rest
    for (int word = 0; word < 64; word++) begin
      address = 8'(4 * word);
      case (address)
        ADDR_CTRL: reg_expect(address, CTRL_RESET, "register map at rest");
        default: reg_expect(address, 32'h0, "register map at rest");
      endcase
    end
    reg_expect(8'h03, CTRL_RESET, "byte offset ignored");
    reg_expect(8'h0D, 32'h0, "byte offset ignored");

    // Writes that must be ignored or masked
    for (int word = 5; word < 64; word++) begin
      reg_write(8'(4 * word), 32'hFFFF_FFFF);
    end
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_PAGES_IN, 32'hFFFF_FFFF);
    reg_write(ADDR_PAGES_OUT, 32'h1234_5678);
    reg_write(ADDR_ERROR_PAGES, 32'hFFFF_FFFF);
    for (int word = 1; word < 64; word++) begin
      reg_expect(8'(4 * word), 32'h0, "after writes to read-only and unmapped words");
    end
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, 32'h0000_00F1, "CTRL written with ones");
    reg_write(8'h02, 32'hA5A5_A5A5);
    reg_expect(ADDR_CTRL, 32'h0000_00A1, "CTRL written at byte offset 2");
    reg_write(ADDR_CTRL, 32'h5A5A_5A5A);
    reg_expect(ADDR_CTRL, 32'h0000_0050, "CTRL written with 0x5a5a5a5a");
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL written with zero");
    reg_write(ADDR_CTRL, CTRL_RESET);

    // Counters and STATUS while pages flow, with errors among them
    configure_traffic(25, 75);
    for (int page = 0; page < 14; page++) begin
      if (page == 3 || page == 9) begin
        send_random_page(0);
        fill_page(1);
        random_origins();
        send_page(KIND_SHORT, 200);
      end else if (page == 6) begin
        send_random_page(4);
        send_random_page(3);
        fill_page(0);
        random_origins();
        page_origin[3] = 16'd2000;
        send_page(KIND_LONG, 5);
      end else begin
        send_random_page(-1);
      end
    end
    while (expected_data.size() != 0) begin
      check_counters_in_flight();
    end
    wait_drained(1000, "register traffic");
    reg_expect(ADDR_ERROR, 32'h7, "after errors of each kind");
    check_idle_registers("after register traffic");

    // Input paused in mid-page and output held, so STATUS is steady
    configure_traffic(0, 100);
    ready_mode = READY_LOW;
    send_random_page(0);
    send_random_page(4);
    stop_at = beats_accepted + 257 + 40;
    input_stop_after = stop_at;
    wait_accepted(stop_at, 20000, "pause in mid-page");
    while (!out_tvalid) begin
      wait_cycles(100);
    end
    wait_cycles(100);
    reg_read(ADDR_STATUS, value);
    if (value[9:8] != 2'b11 || value[20:16] != 5'd1) begin
      fail($sformatf("STATUS 0x%08x with input paused in mid-page and output held", value));
    end
    reg_expect(ADDR_PAGES_IN, 32'(pages_sent - 1), "input paused and output held");
    reg_expect(ADDR_PAGES_OUT, 32'(pages_sent - 2), "input paused and output held");
    input_stop_after = -1;
    ready_mode = READY_RANDOM;
    wait_drained(40000, "paused page");
    check_idle_registers("after the paused page");
  endtask

  // Main sequence
  initial begin
    failed = 1'b0;
    core_cycle = 0;
    cycle_limit = 400000;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    in_tvalid = 1'b0;
    in_tlast = 1'b0;
    in_tdata = '0;
    out_tready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;
    beats_accepted = 0;
    headers_accepted = 0;
    pages_out = 0;
    out_beat_index = 0;
    first_in_cycle = -1;
    last_out_cycle = -1;
    page_serial = 0;
    pages_sent = 0;
    flagged_sent = 0;
    in_gap_percent = 0;
    input_stop_after = -1;
    ready_mode = READY_LOW;
    ready_percent = 100;
    ready_stall_left = 0;
    checks_on = 1'b0;
    core_reset_seen = 1'b0;
    reset_low_edge = -1;
    reset_high_edge = -1;
    pulse_pending = 1'b0;
    core_resets = 0;
    header_waiting_at_release = 1'b0;
    driver_flushed = 1'b0;
    flush_cycle = -1;
    reg_checks_on = 1'b0;
    reg_reset_quiet = 4;
    port_reset_seen = 1'b0;
    port_reset_edges = 0;
    reg_req_seen = 1'b0;
    host_busy = 1'b0;
    host_after_port_reset = 1'b0;
    reg_ack_seen = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Both resets from time zero
    repeat (30) @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
    repeat (5) @(posedge clk_reg);
    #(4.1);
    rst_reg_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    reg_checks_on = 1'b1;
    while (core_reset_seen) begin
      @(posedge clk_core);
    end
    ready_mode = READY_RANDOM;

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "patterns": run_patterns();
      "framing": run_framing();
      "enables": run_enables();
      "one_lane": run_one_lane();
      "stall": run_stall();
      "core_reset": run_core_reset();
      "register_reset": run_register_reset();
      "registers": run_registers();
      "shift": run_shift();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    if (expected_data.size() != 0 || input_data.size() != 0) begin
      fail("the run ended with pages still due");
    end
    $display("%s: %0d pages sent, %0d core cycles, %0d core resets", test_name, page_serial, core_cycle, core_resets);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
