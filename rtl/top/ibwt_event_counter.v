// 32-bit event counter on a gated clock, wraps at 2^32

module ibwt_event_counter (
  input  wire        clk_core,
  input  wire        core_reset,
  input  wire        test_mode,
  input  wire        event_pulse,
  output reg  [31:0] value
);

  wire counter_clk;

  ibwt_clock_gate u_gate (
    .clk       (clk_core),
    .enable    (event_pulse || core_reset),
    .test_mode (test_mode),
    .gated_clk (counter_clk)
  );

  always @(posedge counter_clk) begin
    if (core_reset) begin
      value <= 32'd0;
    end else if (event_pulse) begin
      value <= value + 32'd1;
    end
  end

endmodule
