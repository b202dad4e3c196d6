// Reset synchronizer: asserts at once, releases on the second edge of clk.
module reset_sync (
  input  logic clk,
  input  logic rst_req_n,   // raw request, asynchronous
  input  logic test_mode,
  input  logic por_n,       // power-on reset pin, used in test mode
  output logic rst_n
);

  logic clear_n;
  logic stage1_q;
  logic stage2_q;

  // In test mode both the flops' reset and the output come from por_n, so a
  // scan chain that shifts through these flops never resets the domain.
  assign clear_n = test_mode ? por_n : rst_req_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign rst_n = test_mode ? por_n : stage2_q;

endmodule
