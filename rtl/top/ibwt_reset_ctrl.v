// Reset synchronizers and core reset stretch

module ibwt_reset_ctrl (
  input  wire       clk_core,
  input  wire       clk_reg,
  input  wire       rst_core_n,
  input  wire       rst_reg_n,
  output reg  [3:0] lane_rst_n,
  output reg        core_reset,
  output wire       reg_reset
);

  wire core_sync_n;
  wire reg_sync_n;

  ibwt_sync u_core_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_sync_n)
  );

  ibwt_sync u_reg_sync (
    .clk (clk_reg),
    .d   (rst_reg_n),
    .q   (reg_sync_n)
  );

  // stretch to at least 16 cycles
  reg  [4:0] stretch_count;
  wire       stretch_active;

  always @(posedge clk_core) begin
    if (!core_sync_n) begin
      stretch_count <= 5'd0;
    end else if (!stretch_count[4]) begin
      stretch_count <= stretch_count + 5'd1;
    end
  end

  assign stretch_active = !core_sync_n || !stretch_count[4];

  // Each lane gets its own reset flop, placed next to it, and registers the
  // reset once more at its pin. The top's reset takes the same two flops so
  // that the top and the lanes enter and leave reset on the same edge.
  reg core_reset_early;

  always @(posedge clk_core) begin
    lane_rst_n       <= {4{!stretch_active}};
    core_reset_early <= stretch_active;
    core_reset       <= core_reset_early;
  end

  assign reg_reset = !reg_sync_n;

endmodule
