// Reset synchronizer whose second stage samples itself, which leaves the domain's reset unknown.
module reset_sync (
  input  logic clk,
  input  logic rst_req_n,
  input  logic test_mode,
  input  logic por_n,
  output logic rst_n
);

  logic clear_n;
  logic stage1_q;
  logic stage2_q;

  assign clear_n = test_mode ? por_n : rst_req_n;

  always_ff @(posedge clk) begin
    stage1_q <= 1'b1;
    stage2_q <= stage2_q;
  end

  assign rst_n = test_mode ? por_n : stage2_q;

endmodule
