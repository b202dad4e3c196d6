// Glitch-free clock gate on the kit's latch-based gating cell.
//
// The gate is also open while rst_n, the reset of the flops behind it, is
// low. In silicon an asynchronous reset needs no clock, but a simulator
// applies it only on an event, and a reset that is low from power-up has
// none: the flops then take it at a clock edge. Gates of flops without a
// reset, and the clock-stop gates, tie rst_n high.
module clock_gate (
  input  logic clk,
  input  logic enable,      // registered in the domain of clk
  input  logic rst_n,       // synchronous to clk; opens the gate while low
  input  logic test_enable, // forces the clock on in test mode
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable || !rst_n),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
