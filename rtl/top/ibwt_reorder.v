// Each lane owns two output buffers and fills them in turn, toggling its
// write pointer at ow_last. A buffer is marked full at its page's ow_last and
// empty again only when the streamer has sent the page's last beat, and
// ow_free tells the lane that its next write buffer is empty. The streamer
// reads a lane's buffers in the same order, so no buffer is read and written
// in the same cycle.

module ibwt_reorder (
  input  wire          clk_core,
  input  wire          core_reset,
  input  wire          test_mode,

  input  wire [3:0]    ow_valid_pin,
  input  wire [3:0]    ow_last_pin,
  input  wire [511:0]  ow_data_pin,
  input  wire [31:0]   ow_addr_pin,
  output wire [3:0]    ow_free,

  input  wire          head_valid,
  input  wire [1:0]    head_lane,
  input  wire          head_error,
  output wire          page_done,

  output wire [7:0]    buf_ce,
  output wire [7:0]    buf_we,
  output wire [63:0]   buf_addr,
  output wire [1023:0] buf_wdata,
  input  wire [1023:0] buf_rdata,

  output wire          out_tvalid,
  output wire          out_tlast,
  output wire          out_tuser,
  output wire [127:0]  out_tdata,
  input  wire          out_tready
);

  wire         read_enable;
  wire [1:0]   read_lane;
  wire [7:0]   read_addr;
  wire [127:0] read_data;
  wire [3:0]   page_complete;
  wire [3:0]   read_select;

  // per-lane write side
  genvar index;

  generate
    for (index = 0; index < 4; index = index + 1) begin : gen_lane
      reg          ow_valid;
      reg          ow_last;
      reg  [7:0]   ow_addr;
      reg  [127:0] ow_data;
      wire         ow_clk;
      reg          write_select;
      reg          read_side;
      reg          free;
      reg  [1:0]   full;
      wire         written;
      wire         released;
      wire [1:0]   full_next;
      wire         write_select_next;

      always @(posedge clk_core) begin
        if (core_reset) begin
          ow_valid <= 1'b0;
        end else begin
          ow_valid <= ow_valid_pin[index];
        end
      end

      ibwt_clock_gate u_ow_gate (
        .clk       (clk_core),
        .enable    (ow_valid_pin[index] || core_reset),
        .test_mode (test_mode),
        .gated_clk (ow_clk)
      );

      always @(posedge ow_clk) begin
        if (ow_valid_pin[index]) begin
          ow_last <= ow_last_pin[index];
          ow_addr <= ow_addr_pin[8*index +: 8];
          ow_data <= ow_data_pin[128*index +: 128];
        end
      end

      assign written           = ow_valid && ow_last;
      assign released          = page_done && (read_lane == index);
      assign write_select_next = write_select ^ written;
      assign full_next[0]      = (full[0] || (written && !write_select)) && !(released && !read_side);
      assign full_next[1]      = (full[1] || (written && write_select)) && !(released && read_side);

      always @(posedge clk_core) begin
        if (core_reset) begin
          write_select <= 1'b0;
          read_side    <= 1'b0;
          full         <= 2'b00;
          free         <= 1'b0;
        end else begin
          write_select <= write_select_next;
          read_side    <= read_side ^ released;
          full         <= full_next;
          free         <= !full_next[write_select_next];
        end
      end

      assign read_select[index] = read_side;
      assign ow_free[index]     = free;

      assign page_complete[index] = full[read_side];

      // buffer ports of this lane
      wire write_0 = ow_valid && !write_select;
      wire write_1 = ow_valid && write_select;
      wire read_0  = read_enable && (read_lane == index) && !read_side;
      wire read_1  = read_enable && (read_lane == index) && read_side;

      assign buf_ce[2*index]   = write_0 || read_0;
      assign buf_ce[2*index+1] = write_1 || read_1;
      assign buf_we[2*index]   = write_0;
      assign buf_we[2*index+1] = write_1;

      assign buf_addr[16*index +: 8]     = write_0 ? ow_addr : read_addr;
      assign buf_addr[16*index + 8 +: 8] = write_1 ? ow_addr : read_addr;

      assign buf_wdata[256*index +: 128]       = ow_data;
      assign buf_wdata[256*index + 128 +: 128] = ow_data;
    end
  endgenerate

  // read data from the buffer read in the previous cycle
  reg [2:0] read_buffer;

  always @(posedge clk_core) begin
    if (read_enable) begin
      read_buffer <= {read_lane, read_select[read_lane]};
    end
  end

  assign read_data = buf_rdata[128*read_buffer +: 128];

  ibwt_streamer u_streamer (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .test_mode     (test_mode),
    .head_valid    (head_valid),
    .head_lane     (head_lane),
    .head_error    (head_error),
    .page_complete (page_complete),
    .page_done     (page_done),
    .read_enable   (read_enable),
    .read_lane     (read_lane),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .out_tvalid    (out_tvalid),
    .out_tlast     (out_tlast),
    .out_tuser     (out_tuser),
    .out_tdata     (out_tdata),
    .out_tready    (out_tready)
  );

endmodule
