// Simulation model of the PDK macro fakeram_256x128 (single port, read data registered)
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer word;

  // A write replaces the word. The shipped model ORs the new data into the old
  // word, which hides a missing clear, so we do not follow it. A write cycle
  // returns the old word, as the shipped model does.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^{we_in, addr_in}) !== 1'bx) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b0) begin
      rd_out <= {BITS{1'bx}};
    end else begin
      // An unknown control may have written any word.
      if (we_in !== 1'b0) begin
        for (word = 0; word < WORD_DEPTH; word = word + 1) begin
          mem[word] <= {BITS{1'bx}};
        end
      end
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
