// One inverse BWT lane. The front half loads a page, counts and scatters it into the
// sixteen successor banks, then the chaser walks the four blocks and the packer sends
// the decoded words to the top. Every functional port has its own flop at the pin, and
// the macros are wrapped directly here so that the floorplan finds them by name.
module ibwt_lane #(
  parameter SCATTER_QUEUE_DEPTH = 4
) (
  input          clk_core,
  input          rst_core_n,

  // page input
  input          pg_valid,
  input          pg_last,
  input  [127:0] pg_data,
  output         pg_ready,

  // output words
  output         ow_valid,
  output         ow_last,
  output [127:0] ow_data,
  output [7:0]   ow_addr,
  input          ow_free,

  // control and status
  input          lane_en,
  output         lane_busy,

  // test
  input          scan_en,
  input          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [7:0]   scan_out
);

  genvar i;

  // Chains are stitched in layout, so scan_out is a placeholder here.
  assign scan_out = 8'd0;

  // reset, synchronous and already stretched by the top
  reg rst_core_n_pin;

  always @(posedge clk_core) begin
    rst_core_n_pin <= rst_core_n;
  end

  wire rst = ~rst_core_n_pin;

  // input pin registers
  reg         pg_valid_pin;
  reg         pg_last_pin;
  reg [127:0] pg_data_pin;
  reg         lane_en_pin;
  reg         ow_free_pin;

  always @(posedge clk_core) begin
    if (rst) begin
      pg_valid_pin <= 1'b0;
      pg_last_pin <= 1'b0;
      lane_en_pin <= 1'b0;
      ow_free_pin <= 1'b0;
    end else begin
      pg_valid_pin <= pg_valid;
      pg_last_pin <= pg_last;
      lane_en_pin <= lane_en;
      ow_free_pin <= ow_free;
    end
  end

  always @(posedge clk_core) begin
    pg_data_pin <= pg_data;
  end

  // front half: loader, counters, prefix, scatter
  wire         front_pg_ready;
  wire         pb_ce;
  wire         pb_we;
  wire [7:0]   pb_addr;
  wire [127:0] pb_wdata;
  wire [127:0] pb_rdata;
  wire [3:0]   ct_rd_en;
  wire [27:0]  ct_rd_addr;
  wire [255:0] ct_rd_data;
  wire [3:0]   ct_wr_en;
  wire [27:0]  ct_wr_addr;
  wire [255:0] ct_wr_data;
  wire [255:0] ct_wr_mask;
  wire [15:0]  bk_we;
  wire [127:0] bk_addr;
  wire [511:0] bk_wdata;
  wire         banks_free;
  wire         page_ready;
  wire [39:0]  page_origins;
  wire         front_busy;

  ibwt_lane_front #(
    .SCATTER_QUEUE_DEPTH (SCATTER_QUEUE_DEPTH)
  ) u_front (
    .clk          (clk_core),
    .rst          (rst),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .lane_en      (lane_en_pin),
    .pg_valid     (pg_valid_pin),
    .pg_last      (pg_last_pin),
    .pg_data      (pg_data_pin),
    .pg_ready     (front_pg_ready),
    .pb_ce        (pb_ce),
    .pb_we        (pb_we),
    .pb_addr      (pb_addr),
    .pb_wdata     (pb_wdata),
    .pb_rdata     (pb_rdata),
    .ct_rd_en     (ct_rd_en),
    .ct_rd_addr   (ct_rd_addr),
    .ct_rd_data   (ct_rd_data),
    .ct_wr_en     (ct_wr_en),
    .ct_wr_addr   (ct_wr_addr),
    .ct_wr_data   (ct_wr_data),
    .ct_wr_mask   (ct_wr_mask),
    .bk_we        (bk_we),
    .bk_addr      (bk_addr),
    .bk_wdata     (bk_wdata),
    .banks_free   (banks_free),
    .page_ready   (page_ready),
    .page_origins (page_origins),
    .front_busy   (front_busy)
  );

  // page buffer
  ibwt_ram_256x128 u_page_buf (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (pb_ce),
    .we      (pb_we),
    .addr    (pb_addr),
    .wdata   (pb_wdata),
    .rdata   (pb_rdata)
  );

  // count tables
  ibwt_regfile_128x64 u_count_table_0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .rd_en   (ct_rd_en[0]),
    .rd_addr (ct_rd_addr[6:0]),
    .rd_data (ct_rd_data[63:0]),
    .wr_en   (ct_wr_en[0]),
    .wr_addr (ct_wr_addr[6:0]),
    .wr_data (ct_wr_data[63:0]),
    .wr_mask (ct_wr_mask[63:0])
  );

  ibwt_regfile_128x64 u_count_table_1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .rd_en   (ct_rd_en[1]),
    .rd_addr (ct_rd_addr[13:7]),
    .rd_data (ct_rd_data[127:64]),
    .wr_en   (ct_wr_en[1]),
    .wr_addr (ct_wr_addr[13:7]),
    .wr_data (ct_wr_data[127:64]),
    .wr_mask (ct_wr_mask[127:64])
  );

  ibwt_regfile_128x64 u_count_table_2 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .rd_en   (ct_rd_en[2]),
    .rd_addr (ct_rd_addr[20:14]),
    .rd_data (ct_rd_data[191:128]),
    .wr_en   (ct_wr_en[2]),
    .wr_addr (ct_wr_addr[20:14]),
    .wr_data (ct_wr_data[191:128]),
    .wr_mask (ct_wr_mask[191:128])
  );

  ibwt_regfile_128x64 u_count_table_3 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .rd_en   (ct_rd_en[3]),
    .rd_addr (ct_rd_addr[27:21]),
    .rd_data (ct_rd_data[255:192]),
    .wr_en   (ct_wr_en[3]),
    .wr_addr (ct_wr_addr[27:21]),
    .wr_data (ct_wr_data[255:192]),
    .wr_mask (ct_wr_mask[255:192])
  );

  // Gated clocks for the chaser and the packer. Both enables include rst, so the
  // gated flops still take the synchronous reset while their unit is idle.
  wire chaser_active;
  wire packer_busy;
  wire chaser_clk;
  wire packer_clk;
  wire chaser_clock_enable = rst | page_ready | chaser_active;
  wire packer_clock_enable = rst | chaser_active | packer_busy;

  ibwt_clock_gate u_chaser_gate (
    .clk       (clk_core),
    .enable    (chaser_clock_enable),
    .test_mode (test_mode),
    .gated_clk (chaser_clk)
  );

  ibwt_clock_gate u_packer_gate (
    .clk       (clk_core),
    .enable    (packer_clock_enable),
    .test_mode (test_mode),
    .gated_clk (packer_clk)
  );

  // chaser
  wire [15:0]  chase_ce;
  wire [127:0] chase_addr;
  wire [511:0] bank_rdata;
  wire         symbol_a_valid;
  wire [1:0]   symbol_a_thread;
  wire [9:0]   symbol_a_index;
  wire [7:0]   symbol_a_data;
  wire         symbol_b_valid;
  wire [1:0]   symbol_b_thread;
  wire [9:0]   symbol_b_index;
  wire [7:0]   symbol_b_data;

  ibwt_chaser u_chaser (
    .clk          (chaser_clk),
    .rst          (rst),
    .page_ready   (page_ready),
    .page_origins (page_origins),
    .ow_free      (ow_free_pin),
    .packer_busy  (packer_busy),
    .banks_free   (banks_free),
    .active       (chaser_active),
    .bank_ce      (chase_ce),
    .bank_addr    (chase_addr),
    .bank_rdata   (bank_rdata),
    .out_a_valid  (symbol_a_valid),
    .out_a_thread (symbol_a_thread),
    .out_a_index  (symbol_a_index),
    .out_a_data   (symbol_a_data),
    .out_b_valid  (symbol_b_valid),
    .out_b_thread (symbol_b_thread),
    .out_b_index  (symbol_b_index),
    .out_b_data   (symbol_b_data)
  );

  // Successor banks. The scatter writes them and the chaser reads them, never in the
  // same page phase, so an AND-OR merge replaces a mode mux. The chaser drives zero
  // on every bank it does not read, which keeps its address path to one OR gate.
  wire [15:0]  bank_ce = bk_we | chase_ce;
  wire [127:0] bank_addr;

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_bank_addr
      assign bank_addr[8*i +: 8] = ({8{bk_we[i]}} & bk_addr[8*i +: 8]) | chase_addr[8*i +: 8];
    end
  endgenerate

  ibwt_ram_256x32 u_bank_0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bk_we[0]),
    .addr    (bank_addr[7:0]),
    .wdata   (bk_wdata[31:0]),
    .rdata   (bank_rdata[31:0])
  );

  ibwt_ram_256x32 u_bank_1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bk_we[1]),
    .addr    (bank_addr[15:8]),
    .wdata   (bk_wdata[63:32]),
    .rdata   (bank_rdata[63:32])
  );

  ibwt_ram_256x32 u_bank_2 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (bank_ce[2]),
    .we      (bk_we[2]),
    .addr    (bank_addr[23:16]),
    .wdata   (bk_wdata[95:64]),
    .rdata   (bank_rdata[95:64])
  );

  ibwt_ram_256x32 u_bank_3 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (bank_ce[3]),
    .we      (bk_we[3]),
    .addr    (bank_addr[31:24]),
    .wdata   (bk_wdata[127:96]),
    .rdata   (bank_rdata[127:96])
  );

  ibwt_ram_256x32 u_bank_4 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (bank_ce[4]),
    .we      (bk_we[4]),
    .addr    (bank_addr[39:32]),
    .wdata   (bk_wdata[159:128]),
    .rdata   (bank_rdata[159:128])
  );

  ibwt_ram_256x32 u_bank_5 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (bank_ce[5]),
    .we      (bk_we[5]),
    .addr    (bank_addr[47:40]),
    .wdata   (bk_wdata[191:160]),
    .rdata   (bank_rdata[191:160])
  );

  ibwt_ram_256x32 u_bank_6 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (bank_ce[6]),
    .we      (bk_we[6]),
    .addr    (bank_addr[55:48]),
    .wdata   (bk_wdata[223:192]),
    .rdata   (bank_rdata[223:192])
  );

  ibwt_ram_256x32 u_bank_7 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (bank_ce[7]),
    .we      (bk_we[7]),
    .addr    (bank_addr[63:56]),
    .wdata   (bk_wdata[255:224]),
    .rdata   (bank_rdata[255:224])
  );

  ibwt_ram_256x32 u_bank_8 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (bank_ce[8]),
    .we      (bk_we[8]),
    .addr    (bank_addr[71:64]),
    .wdata   (bk_wdata[287:256]),
    .rdata   (bank_rdata[287:256])
  );

  ibwt_ram_256x32 u_bank_9 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (bank_ce[9]),
    .we      (bk_we[9]),
    .addr    (bank_addr[79:72]),
    .wdata   (bk_wdata[319:288]),
    .rdata   (bank_rdata[319:288])
  );

  ibwt_ram_256x32 u_bank_10 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (bank_ce[10]),
    .we      (bk_we[10]),
    .addr    (bank_addr[87:80]),
    .wdata   (bk_wdata[351:320]),
    .rdata   (bank_rdata[351:320])
  );

  ibwt_ram_256x32 u_bank_11 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (bank_ce[11]),
    .we      (bk_we[11]),
    .addr    (bank_addr[95:88]),
    .wdata   (bk_wdata[383:352]),
    .rdata   (bank_rdata[383:352])
  );

  ibwt_ram_256x32 u_bank_12 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (bank_ce[12]),
    .we      (bk_we[12]),
    .addr    (bank_addr[103:96]),
    .wdata   (bk_wdata[415:384]),
    .rdata   (bank_rdata[415:384])
  );

  ibwt_ram_256x32 u_bank_13 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (bank_ce[13]),
    .we      (bk_we[13]),
    .addr    (bank_addr[111:104]),
    .wdata   (bk_wdata[447:416]),
    .rdata   (bank_rdata[447:416])
  );

  ibwt_ram_256x32 u_bank_14 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (bank_ce[14]),
    .we      (bk_we[14]),
    .addr    (bank_addr[119:112]),
    .wdata   (bk_wdata[479:448]),
    .rdata   (bank_rdata[479:448])
  );

  ibwt_ram_256x32 u_bank_15 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (bank_ce[15]),
    .we      (bk_we[15]),
    .addr    (bank_addr[127:120]),
    .wdata   (bk_wdata[511:480]),
    .rdata   (bank_rdata[511:480])
  );

  // packer
  wire         word_valid;
  wire         word_last;
  wire [127:0] word_data;
  wire [7:0]   word_addr;

  ibwt_packer u_packer (
    .clk         (packer_clk),
    .rst         (rst),
    .in_a_valid  (symbol_a_valid),
    .in_a_thread (symbol_a_thread),
    .in_a_index  (symbol_a_index),
    .in_a_data   (symbol_a_data),
    .in_b_valid  (symbol_b_valid),
    .in_b_thread (symbol_b_thread),
    .in_b_index  (symbol_b_index),
    .in_b_data   (symbol_b_data),
    .busy        (packer_busy),
    .word_valid  (word_valid),
    .word_last   (word_last),
    .word_data   (word_data),
    .word_addr   (word_addr)
  );

  // output pin registers
  reg         pg_ready_pin;
  reg         ow_valid_pin;
  reg         ow_last_pin;
  reg [127:0] ow_data_pin;
  reg [7:0]   ow_addr_pin;
  reg         lane_busy_pin;

  always @(posedge clk_core) begin
    if (rst) begin
      pg_ready_pin <= 1'b0;
      ow_valid_pin <= 1'b0;
      ow_last_pin <= 1'b0;
      lane_busy_pin <= 1'b0;
    end else begin
      pg_ready_pin <= front_pg_ready;
      ow_valid_pin <= word_valid;
      ow_last_pin <= word_last;
      lane_busy_pin <= front_busy | page_ready | chaser_active | packer_busy;
    end
  end

  always @(posedge clk_core) begin
    ow_data_pin <= word_data;
    ow_addr_pin <= word_addr;
  end

  assign pg_ready = pg_ready_pin;
  assign ow_valid = ow_valid_pin;
  assign ow_last = ow_last_pin;
  assign ow_data = ow_data_pin;
  assign ow_addr = ow_addr_pin;
  assign lane_busy = lane_busy_pin;

endmodule
