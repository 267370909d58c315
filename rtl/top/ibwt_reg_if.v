// The clk_reg side of the register port. A request passes three flops before
// it leaves for the core. The clk_reg reset needs two cycles to get through its
// synchronizer, so it clears a request first seen at the edge where rst_reg_n
// is first seen low before that request reaches the core. The address,
// direction and write data are captured with the first flop and held while it
// is set.

module ibwt_reg_if (
  input  wire        clk_reg,
  input  wire        reg_reset,
  input  wire        reg_req,
  input  wire        reg_we,
  // The byte offset and the upper write-data bits select or hold nothing.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,
  output reg         request,
  output reg         request_write,
  output reg  [5:0]  request_word,
  output reg  [7:0]  request_data,
  input  wire        core_ack,
  input  wire [31:0] core_rdata
);

  wire ack_sync;

  ibwt_sync u_ack_sync (
    .clk (clk_reg),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // After a reset a request is passed on only once the synchronized
  // acknowledge has been seen low.
  reg armed;

  always @(posedge clk_reg) begin
    if (reg_reset) begin
      armed <= 1'b0;
    end else if (!ack_sync) begin
      armed <= 1'b1;
    end
  end

  // request
  reg request_early;
  reg request_middle;

  always @(posedge clk_reg) begin
    if (reg_reset) begin
      request_early  <= 1'b0;
      request_middle <= 1'b0;
      request        <= 1'b0;
    end else begin
      request_early  <= reg_req && armed;
      request_middle <= request_early && armed;
      request        <= request_middle;
    end
  end

  // An acknowledge is taken only while the request that it answers has been
  // passed on for at least a cycle, which keeps a late acknowledge of an
  // abandoned access from being taken for the next one. It also needs
  // reg_req, because the synchronized reset takes two cycles to arrive and a
  // host that drops reg_req as it resets the port must see no acknowledge.
  wire ack_rise;

  assign ack_rise = ack_sync && request_early && reg_req && !reg_ack;

  always @(posedge clk_reg) begin
    if (reg_reset) begin
      reg_ack <= 1'b0;
    end else if (ack_rise) begin
      reg_ack <= 1'b1;
    end else if (!ack_sync) begin
      reg_ack <= 1'b0;
    end
  end

  // access fields, held while the request is up
  always @(posedge clk_reg) begin
    if (!request_early) begin
      request_write <= reg_we;
      request_word  <= reg_addr[7:2];
      request_data  <= reg_wdata[7:0];
    end
  end

  // The core holds its read data from before it raises the acknowledge, so
  // the data is stable when the synchronized acknowledge rises.
  always @(posedge clk_reg) begin
    if (reg_reset) begin
      reg_rdata <= 32'd0;
    end else if (ack_rise) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
