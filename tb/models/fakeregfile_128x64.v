// Simulation model of the PDK macro fakeregfile_128x64 (one read, one masked write port)
module fakeregfile_128x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  parameter BITS = 64;
  parameter WORD_DEPTH = 128;
  parameter ADDR_WIDTH = 7;

  input                       rclk;
  input                       ren_in;
  input      [ADDR_WIDTH-1:0] raddr_in;
  output reg [BITS-1:0]       rdata_out;
  input                       wclk;
  input                       wen_in;
  input      [ADDR_WIDTH-1:0] waddr_in;
  input      [BITS-1:0]       wdata_in;
  input      [BITS-1:0]       wmask_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer word;

  // read port
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && (^raddr_in) !== 1'bx) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= {BITS{1'bx}};
    end
  end

  // Masked write port. Both ports update with nonblocking assignments, so a
  // read of the word being written in the same cycle returns the old word.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && (^waddr_in) !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (word = 0; word < WORD_DEPTH; word = word + 1) begin
        mem[word] <= {BITS{1'bx}};
      end
    end
  end

endmodule
