// Turns the four count tables into bucket starts in place. Word a is read in
// cycle a, its two counts are registered a cycle later, and in the cycle after
// that both fields are rewritten from the running sum of the block, which
// starts at 1024 * block. Each word is read and then written once, so no bypass
// is needed.
module ibwt_prefix (
  input          clk,
  input          rst,
  input          test_mode,
  input          run,
  input          start,

  output [3:0]   ct_rd_en,
  output [27:0]  ct_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [255:0] ct_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output [3:0]   ct_wr_en,
  output [27:0]  ct_wr_addr,
  output [255:0] ct_wr_data,
  output [255:0] ct_wr_mask,
  output         done
);

  genvar block;

  wire unit_clk;

  ibwt_clock_gate u_gate (
    .clk       (clk),
    .enable    (rst | run),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  // word sequence
  reg       reading;
  reg [6:0] read_addr;
  reg       data_valid;
  reg [6:0] data_addr;
  reg       count_valid;
  reg [6:0] count_addr;
  reg       writing;
  reg [6:0] write_addr;

  always @(posedge unit_clk) begin
    if (rst) begin
      reading <= 1'b0;
      data_valid <= 1'b0;
      count_valid <= 1'b0;
      writing <= 1'b0;
      read_addr <= 7'd0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        read_addr <= 7'd0;
      end else if (reading) begin
        read_addr <= read_addr + 7'd1;
        if (read_addr == 7'd127) begin
          reading <= 1'b0;
        end
      end
      data_valid <= reading;
      count_valid <= data_valid;
      writing <= count_valid;
    end
  end

  always @(posedge unit_clk) begin
    data_addr <= read_addr;
    count_addr <= data_addr;
    write_addr <= count_addr;
  end

  // running sums
  generate
    for (block = 0; block < 4; block = block + 1) begin : g_block
      localparam [12:0] BASE = block * 1024;

      // A count is at most 1024, so 11 bits of each field are read.
      wire [10:0] table_even = ct_rd_data[64*block+10:64*block];
      wire [10:0] table_odd = ct_rd_data[64*block+42:64*block+32];

      reg  [10:0] count_even;
      reg  [11:0] count_pair;

      always @(posedge unit_clk) begin
        if (data_valid) begin
          count_even <= table_even;
          count_pair <= {1'b0, table_even} + {1'b0, table_odd};
        end
      end

      reg  [12:0] sum;
      reg  [12:0] start_even;
      reg  [12:0] start_odd;

      always @(posedge unit_clk) begin
        if (start) begin
          sum <= BASE;
        end else if (count_valid) begin
          sum <= sum + {1'b0, count_pair};
        end
      end

      always @(posedge unit_clk) begin
        if (count_valid) begin
          start_even <= sum;
          start_odd <= sum + {2'b0, count_even};
        end
      end

      assign ct_rd_en[block] = reading;
      assign ct_rd_addr[7*block+6:7*block] = read_addr;
      assign ct_wr_en[block] = writing;
      assign ct_wr_addr[7*block+6:7*block] = write_addr;
      assign ct_wr_data[64*block+63:64*block] = {19'd0, start_odd, 19'd0, start_even};
      assign ct_wr_mask[64*block+63:64*block] = {64{1'b1}};
    end
  endgenerate

  assign done = ~start & ~reading & ~data_valid & ~count_valid & ~writing;

endmodule
