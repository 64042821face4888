// Clock gate around the kit's latch-based gating cell.
module pbl_cg (
  input  logic clk,
  input  logic rst_n,
  input  logic en,
  input  logic test_en,   // scan_en, forces the clock on
  output logic gclk
);

  // The clock also runs during reset, so gated registers are cleared by a
  // reset level and do not depend on seeing its falling edge.
  logic gate;

  assign gate = en | ~rst_n;

  sg13g2_slgcp_1 u_cell (
    .CLK (clk),
    .GATE(gate),
    .SCE (test_en),
    .GCLK(gclk)
  );

endmodule
