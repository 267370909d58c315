// Page loader. A header taken while the lane is free starts a load, and data
// beat n is written straight into page-buffer word n. The first 128 data beats
// also clear word n of every count table, whose write ports are idle then.
// pg_ready is the page credit: high while a whole page can be taken at full
// rate, and dropped in the cycle the header arrives.
module ibwt_loader (
  input          clk,
  input          rst,
  input          lane_en,
  input          page_free,

  input          pg_valid,
  input  [127:0] pg_data,
  output         pg_ready,

  output         header_taken,
  output         load_done,
  output [39:0]  origins,

  output         pb_we,
  output [7:0]   pb_addr,
  output [127:0] pb_wdata,

  output [3:0]   ct_wr_en,
  output [27:0]  ct_wr_addr,
  output [255:0] ct_wr_data,
  output [255:0] ct_wr_mask
);

  reg        loading;
  reg [7:0]  beat;
  reg [39:0] origin_q;
  reg        ready_q;

  assign header_taken = page_free & ~loading & pg_valid;

  wire data_beat = loading & pg_valid;
  assign load_done = data_beat & (beat == 8'd255);

  always @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      beat <= 8'd0;
      origin_q <= 40'd0;
      ready_q <= 1'b0;
    end else begin
      if (header_taken) begin
        loading <= 1'b1;
        beat <= 8'd0;
        origin_q <= {pg_data[57:48], pg_data[41:32], pg_data[25:16], pg_data[9:0]};
      end else if (data_beat) begin
        beat <= beat + 8'd1;
        if (load_done) begin
          loading <= 1'b0;
        end
      end
      ready_q <= lane_en & page_free & ~loading & ~header_taken;
    end
  end

  assign pg_ready = ready_q;
  assign origins = origin_q;

  // page buffer write
  assign pb_we = data_beat;
  assign pb_addr = beat;
  assign pb_wdata = pg_data;

  // count-table clear
  wire clear = data_beat & ~beat[7];

  assign ct_wr_en = {4{clear}};
  assign ct_wr_addr = {4{beat[6:0]}};
  assign ct_wr_data = 256'd0;
  assign ct_wr_mask = {256{1'b1}};

endmodule
