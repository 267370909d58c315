// The streamer reads the buffer of the page at the head of the order queue
// once the page is complete, 256 words in address order, and sends them on
// out_ through a two-entry skid queue behind the output flops. A read is
// issued only while the output flop, the skid queue and the read in flight
// leave room for its word, so back-pressure never loses the word that the
// buffer returns a cycle later. The order entry is popped when the page's
// last beat is accepted.

module ibwt_streamer (
  input  wire         clk_core,
  input  wire         core_reset,
  input  wire         test_mode,

  input  wire         head_valid,
  input  wire [1:0]   head_lane,
  input  wire         head_error,
  input  wire [3:0]   page_complete,
  output wire         page_done,

  output wire         read_enable,
  output reg  [1:0]   read_lane,
  output reg  [7:0]   read_addr,
  input  wire [127:0] read_data,

  output reg          out_tvalid,
  output reg          out_tlast,
  output reg          out_tuser,
  output reg  [127:0] out_tdata,
  input  wire         out_tready
);

  // read scheduling
  reg        reading;
  reg        draining;
  reg        page_error;
  reg        fetch_valid;
  reg        fetch_last;
  reg        fetch_user;
  reg  [1:0] skid_count;
  wire [1:0] occupancy;
  wire       start;

  assign occupancy   = {1'b0, out_tvalid} + skid_count + {1'b0, fetch_valid};
  assign start       = head_valid && !reading && !draining && page_complete[head_lane];
  assign read_enable = reading && (occupancy != 2'd3);
  assign page_done   = out_tvalid && out_tready && out_tlast;

  always @(posedge clk_core) begin
    if (core_reset) begin
      reading    <= 1'b0;
      draining   <= 1'b0;
      read_lane  <= 2'd0;
      read_addr  <= 8'd0;
      page_error <= 1'b0;
    end else begin
      if (start) begin
        reading    <= 1'b1;
        read_lane  <= head_lane;
        read_addr  <= 8'd0;
        page_error <= head_error;
      end else if (read_enable) begin
        read_addr <= read_addr + 8'd1;
        if (read_addr == 8'hff) begin
          reading  <= 1'b0;
          draining <= 1'b1;
        end
      end
      if (page_done) begin
        draining <= 1'b0;
      end
    end
  end

  always @(posedge clk_core) begin
    if (core_reset) begin
      fetch_valid <= 1'b0;
      fetch_last  <= 1'b0;
      fetch_user  <= 1'b0;
    end else begin
      fetch_valid <= read_enable;
      fetch_last  <= read_enable && (read_addr == 8'hff);
      fetch_user  <= page_error;
    end
  end

  // skid queue and output flops
  wire       take;
  wire       shift;
  wire [1:0] slot;
  wire       store;

  assign take  = !out_tvalid || out_tready;
  assign shift = take && (skid_count != 2'd0);
  assign slot  = shift ? skid_count - 2'd1 : skid_count;
  assign store = fetch_valid && !(take && skid_count == 2'd0);

  reg [1:0]   skid_last;
  reg [1:0]   skid_user;
  reg [127:0] skid_data_0;
  reg [127:0] skid_data_1;

  always @(posedge clk_core) begin
    if (core_reset) begin
      out_tvalid <= 1'b0;
      out_tlast  <= 1'b0;
      out_tuser  <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (take) begin
        if (skid_count != 2'd0) begin
          out_tvalid <= 1'b1;
          out_tlast  <= skid_last[0];
          out_tuser  <= skid_user[0];
        end else begin
          out_tvalid <= fetch_valid;
          out_tlast  <= fetch_valid && fetch_last;
          out_tuser  <= fetch_valid && fetch_user;
        end
      end
      skid_count <= slot + {1'b0, store};
    end
  end

  // The data flops sit on a clock that runs only while a page is moving.
  wire data_clk;

  ibwt_clock_gate u_data_gate (
    .clk       (clk_core),
    .enable    (reading || draining || fetch_valid || core_reset),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always @(posedge data_clk) begin
    if (take && skid_count != 2'd0) begin
      out_tdata <= skid_data_0;
    end else if (take && fetch_valid) begin
      out_tdata <= read_data;
    end

    if (shift) begin
      skid_data_0  <= skid_data_1;
      skid_last[0] <= skid_last[1];
      skid_user[0] <= skid_user[1];
    end
    if (store && slot == 2'd0) begin
      skid_data_0  <= read_data;
      skid_last[0] <= fetch_last;
      skid_user[0] <= fetch_user;
    end
    if (store && slot == 2'd1) begin
      skid_data_1  <= read_data;
      skid_last[1] <= fetch_last;
      skid_user[1] <= fetch_user;
    end
  end

endmodule
