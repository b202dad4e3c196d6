// Receive pin registers of one ringlet.
module rlt_rx_if (
  input  logic       rx_clk,
  input  logic       rx_rst_n,
  input  logic [7:0] rxd,
  input  logic [1:0] rx_ctl,
  output logic [7:0] rx_data,
  output logic [1:0] rx_code
);

  // The budget is taken at these flops, so nothing sits between them and the pins.
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rx_data <= '0;
      rx_code <= rpr_pkg::CTL_IDLE;
    end else begin
      rx_data <= rxd;
      rx_code <= rx_ctl;
    end
  end

endmodule
