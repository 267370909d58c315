// Scan shift through the routed netlist of ibwt_lane, or of ibwt_top with SCAN_SHIFT_TOP
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime HALF_PERIOD = 5ns;
  localparam int WINDOW = 256;
  localparam int SLACK = 64;
  localparam int REPORT_LIMIT = 5;

  // Ports
  // Both clocks come from the tester clock in shift, so they rise together.
  // The resets are held inactive and never asserted. The clock gates take
  // test_mode on SE and open on the first low clock phase, and with scan_en high
  // every flop takes SI whatever its reset state, so the shift needs no reset.
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_SHIFT_TOP
  wire in_tready;
  wire out_tvalid;
  wire out_tlast;
  wire out_tuser;
  wire [127:0] out_tdata;
  wire reg_ack;
  wire [31:0] reg_rdata;

  ibwt_top dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .in_tvalid  (1'b0),
    .in_tlast   (1'b0),
    .in_tdata   (128'd0),
    .in_tready  (in_tready),
    .out_tvalid (out_tvalid),
    .out_tlast  (out_tlast),
    .out_tuser  (out_tuser),
    .out_tdata  (out_tdata),
    .out_tready (1'b1),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  wire pg_ready;
  wire ow_valid;
  wire ow_last;
  wire [7:0] ow_addr;
  wire [127:0] ow_data;
  wire lane_busy;

  ibwt_lane dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .lane_en    (1'b0),
    .pg_valid   (1'b0),
    .pg_last    (1'b0),
    .pg_data    (128'd0),
    .pg_ready   (pg_ready),
    .ow_valid   (ow_valid),
    .ow_last    (ow_last),
    .ow_addr    (ow_addr),
    .ow_data    (ow_data),
    .ow_free    (1'b1),
    .lane_busy  (lane_busy),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  int expected_length[CHAINS];
  bit expected_invert[CHAINS];
  bit listed[CHAINS];
  bit pattern[CHAINS][];
  logic seen[CHAINS][];
  int errors = 0;

  // Chain table
  // The first line is the header. Every other line that is not blank must
  // give chain, length and parity, and every chain must appear exactly once.
  task automatic read_chain_table(input string path);
    int file;
    int number = 0;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR: chain table %s cannot be read", path);
      errors++;
      return;
    end
    while ($fgets(line, file) > 0) begin
      int chain;
      int length;
      string parity;
      string rest;
      number++;
      if (number == 1) begin
        if ($sscanf(line, "%s", rest) != 1 || rest != "chain") begin
          $display("ERROR: %s has no header line", path);
          errors++;
        end
        continue;
      end
      if ($sscanf(line, "%s", rest) != 1) continue;
      if ($sscanf(line, "%d %d %s", chain, length, parity) != 3 || chain < 0 || chain >= CHAINS
          || length < 1 || (parity != "invert" && parity != "true") || listed[chain]) begin
        $display("ERROR: %s line %0d not taken: %s", path, number, line);
        errors++;
        continue;
      end
      listed[chain] = 1'b1;
      expected_length[chain] = length;
      expected_invert[chain] = (parity == "invert");
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $display("ERROR: %s lists no chain %0d", path, chain);
        errors++;
      end
    end
  endtask

  // Delay and parity under which the tail of the output follows the input
  function automatic bit follows(int chain, int delay, bit invert, int total);
    for (int cycle = delay; cycle < total; cycle++) begin
      if (seen[chain][cycle] !== (pattern[chain][cycle - delay] ^ invert)) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    string table_path;
    int longest;
    int total;

    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("ERROR: no chain table given (+chains=PATH)");
      errors++;
    end else begin
      read_chain_table(table_path);
    end
    if (errors > 0) begin
      $display("SCAN SHIFT FAIL");
      $finish;
    end

    longest = 0;
    foreach (expected_length[chain]) begin
      if (expected_length[chain] > longest) longest = expected_length[chain];
    end
    total = longest + WINDOW + SLACK;
    foreach (pattern[chain]) begin
      pattern[chain] = new[total];
      seen[chain] = new[total];
      for (int cycle = 0; cycle < total; cycle++) pattern[chain][cycle] = 1'($urandom);
    end
    $display("Shifting %0d cycles through %0d chains from %s", total, CHAINS, table_path);

    // Shift
    // scan_in changes with the falling edge and scan_out is sampled just
    // before each rising edge, so seen[cycle] holds the chain after cycle edges.
    for (int cycle = 0; cycle < total; cycle++) begin
      foreach (scan_in[chain]) scan_in[chain] = pattern[chain][cycle];
      #(HALF_PERIOD);
      foreach (scan_out[chain]) seen[chain][cycle] = scan_out[chain];
      clk_core = 1'b1;
      clk_reg = 1'b1;
      #(HALF_PERIOD);
      clk_core = 1'b0;
      clk_reg = 1'b0;
    end

    // Compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      bit invert;
      int unknown;
      int wrong;
      int known;
      int found;
      bit found_invert;

      length = expected_length[chain];
      invert = expected_invert[chain];
      unknown = 0;
      wrong = 0;
      known = -1;
      found = -1;
      found_invert = 1'b0;
      for (int cycle = 0; cycle < total && known < 0; cycle++) begin
        if (!$isunknown(seen[chain][cycle])) known = cycle;
      end

      for (int cycle = length; cycle < total; cycle++) begin
        if ($isunknown(seen[chain][cycle])) begin
          if (unknown < REPORT_LIMIT)
            $display("ERROR: chain %0d: scan_out is %b at cycle %0d", chain, seen[chain][cycle], cycle);
          unknown++;
        end else if (seen[chain][cycle] !== (pattern[chain][cycle - length] ^ invert)) begin
          if (wrong < REPORT_LIMIT)
            $display("ERROR: chain %0d: scan_out is %b at cycle %0d, expected %b", chain,
                     seen[chain][cycle], cycle, pattern[chain][cycle - length] ^ invert);
          wrong++;
        end
      end

      for (int delay = 0; delay <= total - WINDOW && found < 0; delay++) begin
        for (int flip = 0; flip < 2 && found < 0; flip++) begin
          if (follows(chain, delay, flip[0], total)) begin
            found = delay;
            found_invert = flip[0];
          end
        end
      end

      if (unknown == 0 && wrong == 0 && found == length && found_invert == invert) begin
        $display("chain %0d: length %0d, %s, as expected (scan_out known from cycle %0d)", chain, found,
                 invert ? "invert" : "true", known);
      end else begin
        errors++;
        if (found < 0)
          $display("ERROR: chain %0d: expected length %0d %s, the output follows the input at no length up to %0d",
                   chain, length, invert ? "invert" : "true", total - WINDOW);
        else
          $display("ERROR: chain %0d: expected length %0d %s, seen length %0d %s", chain, length,
                   invert ? "invert" : "true", found, found_invert ? "invert" : "true");
        $display("ERROR: chain %0d: %0d unknown and %0d wrong bits in %0d", chain, unknown, wrong,
                 total - length);
      end
    end

    if (errors > 0) $error("%0d chains or table lines failed", errors);
    $display("%s", errors == 0 ? "SCAN SHIFT PASS" : "SCAN SHIFT FAIL");
    $finish;
  end

endmodule
