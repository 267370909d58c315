// 256x128 single-port SRAM (page and output buffers)
module ibwt_ram_256x128 (
  input          clk,
  input          scan_en,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [127:0] wdata,
  output [127:0] rdata
);

  // no access while scan shifts
  wire macro_ce = ce & ~scan_en;
  wire macro_we = we & ~scan_en;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
