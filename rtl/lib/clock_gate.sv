// Glitch-free clock gate on the kit's latch-based gating cell.
module clock_gate (
  input  logic clk,
  input  logic enable,      // registered in the domain of clk
  input  logic test_enable, // forces the clock on in test mode
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
