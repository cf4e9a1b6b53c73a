// Clock gate around the library's latch-based gating cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic clk_gated
);

  // Test mode drives the cell's scan enable, which holds the gate open for shift and capture.
  sg13g2_slgcp_1 u_cell (
    .CLK (clk),
    .GATE(enable),
    .SCE (test_mode),
    .GCLK(clk_gated)
  );

endmodule
