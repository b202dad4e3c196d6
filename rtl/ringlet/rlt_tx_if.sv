// Transmit pin registers and forwarded clock.
module rlt_tx_if
  import rpr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic [7:0] line_data,
  input  logic [1:0] line_code,
  output logic       tx_clk_fwd,
  output logic [7:0] txd,
  output logic [1:0] tx_ctl
);

  logic [7:0] data_q;
  logic [1:0] code_q;

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
      code_q <= CTL_IDLE;
    end else begin
      data_q <= line_data;
      code_q <= line_code;
    end
  end

  assign txd    = data_q;
  assign tx_ctl = code_q;

  // FORWARDED CLOCK
  // An always-enabled gate cell is a leaf of the tx_clk tree beside the pin registers.
  clock_gate u_forward (
    .clk         (clk),
    .enable      (1'b1),
    .rst_n       (1'b1),
    .test_enable (test_mode),
    .gated_clk   (tx_clk_fwd)
  );

endmodule
