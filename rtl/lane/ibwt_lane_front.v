// Front half of a lane: load, count, prefix and scatter of one page at a time.
// A one-hot phase register steps through the four phases (the scatter waits for
// banks_free) and hands the page-buffer and count-table ports to the unit whose
// phase it is. When the scatter has drained, page_ready pulses with the origins
// and the page buffer and count tables are free for the next page.
module ibwt_lane_front #(
  parameter SCATTER_QUEUE_DEPTH = 4
) (
  input          clk,
  input          rst,
  // The memory wrappers hold their enables off during shift, so scan_en is
  // not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input          scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input          test_mode,
  input          lane_en,

  // page input
  input          pg_valid,
  // A load ends on its 256th data beat, so pg_last is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input          pg_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [127:0] pg_data,
  output         pg_ready,

  // page buffer
  output         pb_ce,
  output         pb_we,
  output [7:0]   pb_addr,
  output [127:0] pb_wdata,
  input  [127:0] pb_rdata,

  // count tables
  output [3:0]   ct_rd_en,
  output [27:0]  ct_rd_addr,
  input  [255:0] ct_rd_data,
  output [3:0]   ct_wr_en,
  output [27:0]  ct_wr_addr,
  output [255:0] ct_wr_data,
  output [255:0] ct_wr_mask,

  // successor bank writes
  output [15:0]  bk_we,
  output [127:0] bk_addr,
  output [511:0] bk_wdata,

  // handoff to the chaser
  input          banks_free,
  output         page_ready,
  output [39:0]  page_origins,
  output         front_busy
);

  // phase register
  reg phase_idle;
  reg phase_load;
  reg phase_count;
  reg phase_prefix;
  reg phase_wait;
  reg phase_scatter;
  reg counter_start;
  reg prefix_start;
  reg page_ready_q;

  wire header_taken;
  wire load_done;
  wire counter_done;
  wire prefix_done;
  wire scatter_idle;

  wire scatter_done = phase_scatter & counter_done & scatter_idle;
  wire scatter_begin = phase_wait & banks_free;
  wire count_end = phase_count & counter_done;

  always @(posedge clk) begin
    if (rst) begin
      phase_idle <= 1'b1;
      phase_load <= 1'b0;
      phase_count <= 1'b0;
      phase_prefix <= 1'b0;
      phase_wait <= 1'b0;
      phase_scatter <= 1'b0;
      counter_start <= 1'b0;
      prefix_start <= 1'b0;
      page_ready_q <= 1'b0;
    end else begin
      if (phase_idle & header_taken) begin
        phase_idle <= 1'b0;
        phase_load <= 1'b1;
      end

      if (phase_load & load_done) begin
        phase_load <= 1'b0;
        phase_count <= 1'b1;
      end

      if (count_end) begin
        phase_count <= 1'b0;
        phase_prefix <= 1'b1;
      end

      if (phase_prefix & prefix_done) begin
        phase_prefix <= 1'b0;
        phase_wait <= 1'b1;
      end

      if (scatter_begin) begin
        phase_wait <= 1'b0;
        phase_scatter <= 1'b1;
      end

      if (scatter_done) begin
        phase_scatter <= 1'b0;
        phase_idle <= 1'b1;
      end

      counter_start <= (phase_load & load_done) | scatter_begin;
      prefix_start <= count_end;
      page_ready_q <= scatter_done;
    end
  end

  // loader
  wire         loader_pb_we;
  wire [7:0]   loader_pb_addr;
  wire [3:0]   loader_ct_wr_en;
  wire [27:0]  loader_ct_wr_addr;
  wire [255:0] loader_ct_wr_data;
  wire [255:0] loader_ct_wr_mask;

  ibwt_loader u_loader (
    .clk          (clk),
    .rst          (rst),
    .lane_en      (lane_en),
    .page_free    (phase_idle),
    .pg_valid     (pg_valid),
    .pg_data      (pg_data),
    .pg_ready     (pg_ready),
    .header_taken (header_taken),
    .load_done    (load_done),
    .origins      (page_origins),
    .pb_we        (loader_pb_we),
    .pb_addr      (loader_pb_addr),
    .pb_wdata     (pb_wdata),
    .ct_wr_en     (loader_ct_wr_en),
    .ct_wr_addr   (loader_ct_wr_addr),
    .ct_wr_data   (loader_ct_wr_data),
    .ct_wr_mask   (loader_ct_wr_mask)
  );

  // counters, both passes
  wire         counter_pb_rd_en;
  wire [7:0]   counter_pb_rd_addr;
  wire [3:0]   counter_ct_rd_en;
  wire [27:0]  counter_ct_rd_addr;
  wire [3:0]   counter_ct_wr_en;
  wire [27:0]  counter_ct_wr_addr;
  wire [255:0] counter_ct_wr_data;
  wire [255:0] counter_ct_wr_mask;
  wire [3:0]   entry_valid;
  wire [31:0]  entry_symbol;
  wire [39:0]  entry_position;
  wire [23:0]  entry_address;
  wire [63:0]  entry_bank;
  wire [3:0]   entry_accept;

  ibwt_counter u_counter (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .run            (phase_count | phase_scatter),
    .start          (counter_start),
    .scatter_mode   (phase_scatter),
    .pb_rd_en       (counter_pb_rd_en),
    .pb_rd_addr     (counter_pb_rd_addr),
    .pb_rdata       (pb_rdata),
    .ct_rd_en       (counter_ct_rd_en),
    .ct_rd_addr     (counter_ct_rd_addr),
    .ct_rd_data     (ct_rd_data),
    .ct_wr_en       (counter_ct_wr_en),
    .ct_wr_addr     (counter_ct_wr_addr),
    .ct_wr_data     (counter_ct_wr_data),
    .ct_wr_mask     (counter_ct_wr_mask),
    .entry_valid    (entry_valid),
    .entry_symbol   (entry_symbol),
    .entry_position (entry_position),
    .entry_address  (entry_address),
    .entry_bank     (entry_bank),
    .entry_accept   (entry_accept),
    .done           (counter_done)
  );

  // prefix
  wire [3:0]   prefix_ct_rd_en;
  wire [27:0]  prefix_ct_rd_addr;
  wire [3:0]   prefix_ct_wr_en;
  wire [27:0]  prefix_ct_wr_addr;
  wire [255:0] prefix_ct_wr_data;
  wire [255:0] prefix_ct_wr_mask;

  ibwt_prefix u_prefix (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .run        (phase_prefix),
    .start      (prefix_start),
    .ct_rd_en   (prefix_ct_rd_en),
    .ct_rd_addr (prefix_ct_rd_addr),
    .ct_rd_data (ct_rd_data),
    .ct_wr_en   (prefix_ct_wr_en),
    .ct_wr_addr (prefix_ct_wr_addr),
    .ct_wr_data (prefix_ct_wr_data),
    .ct_wr_mask (prefix_ct_wr_mask),
    .done       (prefix_done)
  );

  // scatter queues
  ibwt_scatter #(
    .SCATTER_QUEUE_DEPTH (SCATTER_QUEUE_DEPTH)
  ) u_scatter (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .run            (phase_scatter),
    .entry_valid    (entry_valid),
    .entry_symbol   (entry_symbol),
    .entry_position (entry_position),
    .entry_address  (entry_address),
    .entry_bank     (entry_bank),
    .entry_accept   (entry_accept),
    .bk_we          (bk_we),
    .bk_addr        (bk_addr),
    .bk_wdata       (bk_wdata),
    .idle           (scatter_idle)
  );

  // page-buffer port
  wire counter_owns = phase_count | phase_scatter;

  assign pb_ce = (phase_load & loader_pb_we) | (counter_owns & counter_pb_rd_en);
  assign pb_we = phase_load & loader_pb_we;
  assign pb_addr = phase_load ? loader_pb_addr : counter_pb_rd_addr;

  // count-table ports
  assign ct_rd_en = ({4{counter_owns}} & counter_ct_rd_en) | ({4{phase_prefix}} & prefix_ct_rd_en);
  assign ct_rd_addr = phase_prefix ? prefix_ct_rd_addr : counter_ct_rd_addr;

  assign ct_wr_en = ({4{phase_load}} & loader_ct_wr_en) | ({4{counter_owns}} & counter_ct_wr_en) | ({4{phase_prefix}} & prefix_ct_wr_en);
  assign ct_wr_addr = phase_load ? loader_ct_wr_addr : phase_prefix ? prefix_ct_wr_addr : counter_ct_wr_addr;
  assign ct_wr_data = phase_load ? loader_ct_wr_data : phase_prefix ? prefix_ct_wr_data : counter_ct_wr_data;
  assign ct_wr_mask = phase_load ? loader_ct_wr_mask : phase_prefix ? prefix_ct_wr_mask : counter_ct_wr_mask;

  assign page_ready = page_ready_q;
  assign front_busy = ~phase_idle;

endmodule
