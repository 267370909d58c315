// Behavioural model of the PDK clock gate ICGx1_ASAP7_75t_R for the project's own simulation
module ICGx1_ASAP7_75t_R (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  // transparent while the clock is low
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  // An unknown enable gives no clock edge. A plain AND would turn it into an X edge,
  // which four-state simulators take as a rising edge, and so hide an enable that
  // misses the reset.
  assign GCLK = CLK & (enable_latch === 1'b1);

endmodule
