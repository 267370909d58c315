// Four-state reset check of ibwt_top and of one ibwt_lane on its own
`timescale 1ps/1fs

module ibwt_reset_tb;

  localparam real CORE_HALF_PERIOD = 609.75;
  localparam real REG_HALF_PERIOD = 5000.0;
  localparam real REG_CLOCK_OFFSET = 3300.0;

  localparam int CORE_RESET_CYCLES = 48;
  localparam int REG_RESET_CYCLES = 6;
  localparam int LANE_RESET_CYCLES = 20;
  localparam int READY_LOW_LATENCY = 4;
  localparam int RESET_END_MIN = 16;
  localparam int RESET_END_MAX = 32;
  localparam int IDLE_CYCLES = 600;
  localparam int TAIL_CYCLES = 300;
  localparam int PAGE_BEATS = 256;
  localparam int PAGE_COUNT = 4;
  localparam int PAGE_TIMEOUT = 20000;
  localparam int REG_TIMEOUT = 100;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_ERROR = 8'h08;
  localparam logic [7:0] ADDR_PAGES_OUT = 8'h10;

  // top ports
  logic         clk_core;
  logic         clk_reg;
  logic         rst_core_n;
  logic         rst_reg_n;
  logic         in_tvalid;
  logic         in_tlast;
  logic [127:0] in_tdata;
  wire          in_tready;
  wire          out_tvalid;
  wire          out_tlast;
  wire          out_tuser;
  wire  [127:0] out_tdata;
  logic         out_tready;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  ibwt_top u_top (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .in_tvalid  (in_tvalid),
    .in_tlast   (in_tlast),
    .in_tdata   (in_tdata),
    .in_tready  (in_tready),
    .out_tvalid (out_tvalid),
    .out_tlast  (out_tlast),
    .out_tuser  (out_tuser),
    .out_tdata  (out_tdata),
    .out_tready (out_tready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // stand-alone lane ports
  logic         lane_rst_n;
  wire          lane_pg_ready;
  wire          lane_ow_valid;
  wire          lane_ow_last;
  wire          lane_busy;
  wire  [7:0]   lane_scan_out;

  ibwt_lane u_lane (
    .clk_core   (clk_core),
    .rst_core_n (lane_rst_n),
    .pg_valid   (1'b0),
    .pg_last    (1'b0),
    .pg_data    (128'd0),
    .pg_ready   (lane_pg_ready),
    .ow_valid   (lane_ow_valid),
    .ow_last    (lane_ow_last),
    .ow_data    (),
    .ow_addr    (),
    .ow_free    (1'b1),
    .lane_en    (1'b1),
    .lane_busy  (lane_busy),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (lane_scan_out)
  );

  // bench state
  longint core_cycle;
  longint core_release_edge;
  longint lane_release_edge;
  longint ready_rise_edge;
  bit     core_released;
  bit     lane_released;
  bit     top_checks_on;
  bit     idle_phase;
  bit     read_pending;
  int     out_beats;
  logic   unset_probe;

  // clocks
  // The register clock starts off the core clock's grid, so no edges coincide.
  initial begin
    clk_core = 1'b0;
    forever #(CORE_HALF_PERIOD) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    #(REG_CLOCK_OFFSET);
    forever #(REG_HALF_PERIOD) clk_reg = ~clk_reg;
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  task automatic fail(input string what);
    $display("BENCH FAIL %s at core cycle %0d (%0.3f ns)", what, core_cycle, $realtime / 1000.0);
    $error("reset check failed");
    $finish;
  endtask

  // known levels on the top
  // A check runs at the falling edge, half a period away from every register update.
  always @(negedge clk_core) begin
    if (core_cycle >= 1 + READY_LOW_LATENCY) begin
      if (!core_released && in_tready !== 1'b0) begin
        fail($sformatf("in_tready is %b during the core reset", in_tready));
      end
      if (core_released && core_cycle < core_release_edge + RESET_END_MIN && in_tready !== 1'b0) begin
        fail($sformatf("in_tready is %b %0d cycles after the core reset was released", in_tready, core_cycle - core_release_edge));
      end
      if (idle_phase && out_tvalid !== 1'b0) begin
        fail($sformatf("out_tvalid is %b with no page sent", out_tvalid));
      end
    end

    if (core_released && ready_rise_edge < 0 && in_tready === 1'b1) begin
      ready_rise_edge <= core_cycle;
    end

    if (top_checks_on) begin
      if ($isunknown(in_tready)) begin
        fail($sformatf("in_tready is %b", in_tready));
      end
      if ($isunknown(out_tvalid)) begin
        fail($sformatf("out_tvalid is %b", out_tvalid));
      end
      if ($isunknown(out_tlast)) begin
        fail($sformatf("out_tlast is %b", out_tlast));
      end
      if ($isunknown(out_tuser)) begin
        fail($sformatf("out_tuser is %b", out_tuser));
      end
      if ($isunknown(reg_ack)) begin
        fail($sformatf("reg_ack is %b", reg_ack));
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out is %b", scan_out));
      end
      if (out_tvalid === 1'b1 && $isunknown(out_tdata)) begin
        fail($sformatf("out_tdata is %h while out_tvalid is high", out_tdata));
      end
      if (reg_ack === 1'b1 && read_pending && $isunknown(reg_rdata)) begin
        fail($sformatf("reg_rdata is %h while reg_ack is high on a read", reg_rdata));
      end
    end
  end

  // known levels on the lane
  always @(negedge clk_core) begin
    if (lane_released && core_cycle >= lane_release_edge) begin
      if ($isunknown(lane_pg_ready)) begin
        fail($sformatf("lane pg_ready is %b", lane_pg_ready));
      end
      if ($isunknown(lane_ow_valid)) begin
        fail($sformatf("lane ow_valid is %b", lane_ow_valid));
      end
      if ($isunknown(lane_ow_last)) begin
        fail($sformatf("lane ow_last is %b", lane_ow_last));
      end
      if ($isunknown(lane_busy)) begin
        fail($sformatf("lane lane_busy is %b", lane_busy));
      end
      if ($isunknown(lane_scan_out)) begin
        fail($sformatf("lane scan_out is %b", lane_scan_out));
      end
      if (lane_ow_valid === 1'b1) begin
        fail("lane ow_valid is high with no page sent");
      end
    end
  end

  // output stalls, one cycle in three once pages are sent
  always @(posedge clk_core) begin
    #(0.6 * CORE_HALF_PERIOD);
    out_tready = idle_phase || (core_cycle % 3 != 0);
  end

  // output beats
  always @(posedge clk_core) begin
    if (top_checks_on && out_tvalid === 1'b1 && out_tready === 1'b1) begin
      out_beats <= out_beats + 1;
    end
  end

  // register handshake
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] result);
    int waited;

    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge clk_reg);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail("reg_ack did not fall before a new request");
      end
    end

    #1000;
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    read_pending = !write;
    reg_req = 1'b1;

    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for the access to 0x%02h", address));
      end
    end while (reg_ack !== 1'b1);
    result = reg_rdata;

    #1000;
    reg_req = 1'b0;

    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stayed high after the access to 0x%02h", address));
      end
    end while (reg_ack !== 1'b0);
    read_pending = 1'b0;
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;

    reg_access(1'b0, address, 32'd0, value);
    if (value !== expected) begin
      fail($sformatf("register 0x%02h reads %h, expected %h", address, value, expected));
    end
  endtask

  // page traffic
  function automatic logic [127:0] page_beat(input int page, input int beat);
    logic [127:0] word;

    if (beat == 0) begin
      word = '0;
      word[15:0] = 16'(17 + page);
      word[31:16] = 16'(300 + 7 * page);
      word[47:32] = 16'(555 - page);
      word[63:48] = 16'(1023 - 3 * page);
    end else begin
      for (int i = 0; i < 16; i++) begin
        word[8*i +: 8] = 8'((beat * 37 + i * 11 + page * 5) ^ (beat >> 2));
      end
    end
    return word;
  endfunction

  task automatic send_page(input int page);
    int beat;
    int waited;

    beat = 0;
    while (beat <= PAGE_BEATS) begin
      if (beat % 7 == 6) begin
        in_tvalid = 1'b0;
        @(posedge clk_core);
        #(0.6 * CORE_HALF_PERIOD);
      end

      in_tvalid = 1'b1;
      in_tdata = page_beat(page, beat);
      in_tlast = (beat == PAGE_BEATS);
      waited = 0;
      do begin
        @(posedge clk_core);
        waited++;
        if (waited > PAGE_TIMEOUT) begin
          fail($sformatf("in_tready stayed low at input beat %0d of page %0d", beat, page));
        end
      end while (in_tready !== 1'b1);
      beat++;
      #(0.6 * CORE_HALF_PERIOD);
    end

    in_tvalid = 1'b0;
    in_tlast = 1'b0;
    in_tdata = '0;
  endtask

  task automatic wait_page_out(input int page);
    int waited;

    waited = 0;
    forever begin
      @(posedge clk_core);
      if (out_tvalid === 1'b1 && out_tready === 1'b1 && out_tlast === 1'b1) begin
        break;
      end
      waited++;
      if (waited > PAGE_TIMEOUT) begin
        fail($sformatf("no out_tlast for page %0d within %0d cycles, %0d beats seen", page, PAGE_TIMEOUT, out_beats));
      end
    end
    @(negedge clk_core);
    if (out_beats != PAGE_BEATS * (page + 1)) begin
      fail($sformatf("out_tlast of page %0d came on beat %0d of the stream", page, out_beats));
    end
  endtask

  // stimulus
  initial begin
    core_cycle = 0;
    core_released = 1'b0;
    lane_released = 1'b0;
    top_checks_on = 1'b0;
    idle_phase = 1'b1;
    read_pending = 1'b0;
    out_beats = 0;
    ready_rise_edge = -1;

    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    lane_rst_n = 1'b0;
    in_tvalid = 1'b0;
    in_tlast = 1'b0;
    in_tdata = '0;
    out_tready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // The bench is only meaningful if the design starts unknown, so a simulator
    // or option that starts registers at 0 must make it fail.
    #1;
    if (unset_probe !== 1'bx) begin
      fail("an unset bench variable is not X, so the simulation is not four-state");
    end
    if (!$isunknown({in_tready, out_tvalid, reg_ack, lane_pg_ready, lane_ow_valid, lane_busy})) begin
      fail("every control output is known before the first clock edge, so the design did not start from X");
    end
    $display("start: in_tready=%b out_tvalid=%b reg_ack=%b lane pg_ready=%b ow_valid=%b lane_busy=%b",
      in_tready, out_tvalid, reg_ack, lane_pg_ready, lane_ow_valid, lane_busy);
  end

  // lane reset
  initial begin
    wait (core_cycle == LANE_RESET_CYCLES);
    @(negedge clk_core);
    lane_rst_n = 1'b1;
    lane_release_edge = core_cycle + 1;
    lane_released = 1'b1;
  end

  // register reset
  initial begin
    repeat (REG_RESET_CYCLES) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
  end

  // core reset, idle, register reads, pages
  initial begin
    logic [31:0] value;

    wait (core_cycle == CORE_RESET_CYCLES);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_release_edge = core_cycle + 1;
    core_released = 1'b1;

    wait (core_cycle == core_release_edge + RESET_END_MAX);
    @(negedge clk_core);
    top_checks_on = 1'b1;
    $display("core reset released at edge %0d, known-level checks from edge %0d", core_release_edge, core_cycle);

    reg_expect(ADDR_CTRL, 32'h0000_00F1);
    reg_expect(ADDR_ERROR, 32'd0);
    reg_access(1'b0, ADDR_STATUS, 32'd0, value);
    $display("STATUS after reset %h", value);

    wait (core_cycle >= core_release_edge + RESET_END_MAX + IDLE_CYCLES);
    if (ready_rise_edge >= 0) begin
      $display("in_tready rose %0d cycles after the core reset was released", ready_rise_edge - core_release_edge);
    end else begin
      $display("in_tready stayed low through the idle check");
    end

    @(negedge clk_core);
    idle_phase = 1'b0;
    fork
      begin
        for (int page = 0; page < PAGE_COUNT; page++) begin
          send_page(page);
        end
      end
      begin
        for (int page = 0; page < PAGE_COUNT; page++) begin
          wait_page_out(page);
          $display("page %0d out at core cycle %0d", page, core_cycle);
        end
      end
    join
    reg_expect(ADDR_PAGES_OUT, PAGE_COUNT);

    repeat (TAIL_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    $display("BENCH PASS: control outputs known for %0d core cycles after the core reset, lane outputs for %0d", core_cycle - core_release_edge - RESET_END_MAX, core_cycle - lane_release_edge);
    $finish;
  end

  // overall time limit
  initial begin
    #(2.0 * CORE_HALF_PERIOD * (CORE_RESET_CYCLES + RESET_END_MAX + IDLE_CYCLES + 3 * PAGE_TIMEOUT + TAIL_CYCLES));
    fail("time limit reached");
  end

endmodule
