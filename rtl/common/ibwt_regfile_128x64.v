// 128x64 register file with one read and one masked write port (count tables)
module ibwt_regfile_128x64 (
  input         clk,
  input         scan_en,
  input         rd_en,
  input  [6:0]  rd_addr,
  output [63:0] rd_data,
  input         wr_en,
  input  [6:0]  wr_addr,
  input  [63:0] wr_data,
  input  [63:0] wr_mask
);

  // no access while scan shifts
  wire macro_ren = rd_en & ~scan_en;
  wire macro_wen = wr_en & ~scan_en;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

endmodule
