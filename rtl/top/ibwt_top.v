// Fluorite-IBWT top level with four lanes and eight output buffers

module ibwt_top (
  input  wire         clk_core,
  input  wire         clk_reg,
  input  wire         rst_core_n,
  input  wire         rst_reg_n,

  input  wire         in_tvalid,
  input  wire         in_tlast,
  input  wire [127:0] in_tdata,
  output wire         in_tready,

  output wire         out_tvalid,
  output wire         out_tlast,
  output wire         out_tuser,
  output wire [127:0] out_tdata,
  input  wire         out_tready,

  input  wire         reg_req,
  input  wire         reg_we,
  input  wire [7:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // resets
  wire [3:0] lane_rst_n;
  wire       core_reset;
  wire       reg_reset;

  ibwt_reset_ctrl u_reset (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .lane_rst_n (lane_rst_n),
    .core_reset (core_reset),
    .reg_reset  (reg_reset)
  );

  // distributor
  wire         engine_en;
  wire [3:0]   lane_en;
  wire [3:0]   pg_ready;
  wire [3:0]   pg_valid;
  wire [3:0]   pg_last;
  wire [511:0] pg_data;
  wire         order_push;
  wire [1:0]   order_lane;
  wire [2:0]   order_flags;
  wire         input_busy;

  ibwt_distributor u_dist (
    .clk_core     (clk_core),
    .core_reset   (core_reset),
    .test_mode    (test_mode),
    .in_tvalid    (in_tvalid),
    .in_tlast     (in_tlast),
    .in_tdata     (in_tdata),
    .in_tready    (in_tready),
    .engine_en    (engine_en),
    .lane_en      (lane_en),
    .pg_ready_pin (pg_ready),
    .pg_valid     (pg_valid),
    .pg_last      (pg_last),
    .pg_data      (pg_data),
    .order_push   (order_push),
    .order_lane   (order_lane),
    .order_flags  (order_flags),
    .input_busy   (input_busy)
  );

  // page order
  wire       head_valid;
  wire [1:0] head_lane;
  wire       head_error;
  wire       page_done;
  wire [4:0] order_count;

  ibwt_order_fifo u_order (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .push       (order_push),
    .push_lane  (order_lane),
    .push_error (order_flags != 3'd0),
    .pop        (page_done),
    .head_valid (head_valid),
    .head_lane  (head_lane),
    .head_error (head_error),
    .count      (order_count)
  );

  // lanes
  wire [3:0]   ow_valid;
  wire [3:0]   ow_last;
  wire [511:0] ow_data;
  wire [31:0]  ow_addr;
  wire [3:0]   ow_free;
  wire [3:0]   lane_en_pin;
  wire [3:0]   lane_busy;
  // Lane scan outputs are tied off in the lane and joined in layout.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0]  lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  ibwt_lane u_lane0 (
    .clk_core   (clk_core),
    .rst_core_n (lane_rst_n[0]),
    .pg_valid   (pg_valid[0]),
    .pg_last    (pg_last[0]),
    .pg_data    (pg_data[127:0]),
    .pg_ready   (pg_ready[0]),
    .ow_valid   (ow_valid[0]),
    .ow_last    (ow_last[0]),
    .ow_data    (ow_data[127:0]),
    .ow_addr    (ow_addr[7:0]),
    .ow_free    (ow_free[0]),
    .lane_en    (lane_en_pin[0]),
    .lane_busy  (lane_busy[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (lane_scan_out[7:0])
  );

  ibwt_lane u_lane1 (
    .clk_core   (clk_core),
    .rst_core_n (lane_rst_n[1]),
    .pg_valid   (pg_valid[1]),
    .pg_last    (pg_last[1]),
    .pg_data    (pg_data[255:128]),
    .pg_ready   (pg_ready[1]),
    .ow_valid   (ow_valid[1]),
    .ow_last    (ow_last[1]),
    .ow_data    (ow_data[255:128]),
    .ow_addr    (ow_addr[15:8]),
    .ow_free    (ow_free[1]),
    .lane_en    (lane_en_pin[1]),
    .lane_busy  (lane_busy[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (lane_scan_out[15:8])
  );

  ibwt_lane u_lane2 (
    .clk_core   (clk_core),
    .rst_core_n (lane_rst_n[2]),
    .pg_valid   (pg_valid[2]),
    .pg_last    (pg_last[2]),
    .pg_data    (pg_data[383:256]),
    .pg_ready   (pg_ready[2]),
    .ow_valid   (ow_valid[2]),
    .ow_last    (ow_last[2]),
    .ow_data    (ow_data[383:256]),
    .ow_addr    (ow_addr[23:16]),
    .ow_free    (ow_free[2]),
    .lane_en    (lane_en_pin[2]),
    .lane_busy  (lane_busy[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (lane_scan_out[23:16])
  );

  ibwt_lane u_lane3 (
    .clk_core   (clk_core),
    .rst_core_n (lane_rst_n[3]),
    .pg_valid   (pg_valid[3]),
    .pg_last    (pg_last[3]),
    .pg_data    (pg_data[511:384]),
    .pg_ready   (pg_ready[3]),
    .ow_valid   (ow_valid[3]),
    .ow_last    (ow_last[3]),
    .ow_data    (ow_data[511:384]),
    .ow_addr    (ow_addr[31:24]),
    .ow_free    (ow_free[3]),
    .lane_en    (lane_en_pin[3]),
    .lane_busy  (lane_busy[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (lane_scan_out[31:24])
  );

  // output buffers
  wire [7:0]    buf_ce;
  wire [7:0]    buf_we;
  wire [63:0]   buf_addr;
  wire [1023:0] buf_wdata;
  wire [1023:0] buf_rdata;

  ibwt_ram_256x128 u_out_buf_0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (buf_ce[0]),
    .we      (buf_we[0]),
    .addr    (buf_addr[7:0]),
    .wdata   (buf_wdata[127:0]),
    .rdata   (buf_rdata[127:0])
  );

  ibwt_ram_256x128 u_out_buf_1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (buf_ce[1]),
    .we      (buf_we[1]),
    .addr    (buf_addr[15:8]),
    .wdata   (buf_wdata[255:128]),
    .rdata   (buf_rdata[255:128])
  );

  ibwt_ram_256x128 u_out_buf_2 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (buf_ce[2]),
    .we      (buf_we[2]),
    .addr    (buf_addr[23:16]),
    .wdata   (buf_wdata[383:256]),
    .rdata   (buf_rdata[383:256])
  );

  ibwt_ram_256x128 u_out_buf_3 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (buf_ce[3]),
    .we      (buf_we[3]),
    .addr    (buf_addr[31:24]),
    .wdata   (buf_wdata[511:384]),
    .rdata   (buf_rdata[511:384])
  );

  ibwt_ram_256x128 u_out_buf_4 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (buf_ce[4]),
    .we      (buf_we[4]),
    .addr    (buf_addr[39:32]),
    .wdata   (buf_wdata[639:512]),
    .rdata   (buf_rdata[639:512])
  );

  ibwt_ram_256x128 u_out_buf_5 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (buf_ce[5]),
    .we      (buf_we[5]),
    .addr    (buf_addr[47:40]),
    .wdata   (buf_wdata[767:640]),
    .rdata   (buf_rdata[767:640])
  );

  ibwt_ram_256x128 u_out_buf_6 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (buf_ce[6]),
    .we      (buf_we[6]),
    .addr    (buf_addr[55:48]),
    .wdata   (buf_wdata[895:768]),
    .rdata   (buf_rdata[895:768])
  );

  ibwt_ram_256x128 u_out_buf_7 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (buf_ce[7]),
    .we      (buf_we[7]),
    .addr    (buf_addr[63:56]),
    .wdata   (buf_wdata[1023:896]),
    .rdata   (buf_rdata[1023:896])
  );

  // reorder and streamer
  ibwt_reorder u_reorder (
    .clk_core     (clk_core),
    .core_reset   (core_reset),
    .test_mode    (test_mode),
    .ow_valid_pin (ow_valid),
    .ow_last_pin  (ow_last),
    .ow_data_pin  (ow_data),
    .ow_addr_pin  (ow_addr),
    .ow_free      (ow_free),
    .head_valid   (head_valid),
    .head_lane    (head_lane),
    .head_error   (head_error),
    .page_done    (page_done),
    .buf_ce       (buf_ce),
    .buf_we       (buf_we),
    .buf_addr     (buf_addr),
    .buf_wdata    (buf_wdata),
    .buf_rdata    (buf_rdata),
    .out_tvalid   (out_tvalid),
    .out_tlast    (out_tlast),
    .out_tuser    (out_tuser),
    .out_tdata    (out_tdata),
    .out_tready   (out_tready)
  );

  // register port
  wire        request;
  wire        request_write;
  wire [5:0]  request_word;
  wire [7:0]  request_data;
  wire        core_ack;
  wire [31:0] core_rdata;

  ibwt_reg_if u_reg_if (
    .clk_reg       (clk_reg),
    .reg_reset     (reg_reset),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .request_write (request_write),
    .request_word  (request_word),
    .request_data  (request_data),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata)
  );

  ibwt_regs u_regs (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .test_mode     (test_mode),
    .request       (request),
    .request_write (request_write),
    .request_word  (request_word),
    .request_data  (request_data),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .engine_en     (engine_en),
    .lane_en       (lane_en),
    .lane_en_pin   (lane_en_pin),
    .lane_busy_pin (lane_busy),
    .input_busy    (input_busy),
    .output_busy   (out_tvalid),
    .order_count   (order_count),
    .page_in       (order_push),
    .page_in_flags (order_flags),
    .page_out      (page_done)
  );

  // The chains are stitched in layout.
  assign scan_out = 8'd0;

endmodule
