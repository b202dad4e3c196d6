// Stitched partition stand-in whose chains 1 and 2 are broken.
module rpr_ringlet (rx_clk, rxd, rx_ctl, tx_clk_fwd, txd, tx_ctl, core_clk, tx_clk, ring_clk, rx_rst_n, core_rst_n,
  tx_rst_n, ring_rst_n, oos_req, tx_idle, add_valid, add_sof, add_region, add_data, add_credit, rcv_valid, rcv_data,
  rcv_last, rcv_odd, rcv_abort, fair_adv_valid, fair_adv_rate, fair_rcv_valid, fair_rcv_rate, peer_adv_valid,
  peer_adv_rate, peer_rcv_valid, peer_rcv_rate, rr_in_data, rr_in_valid, rr_out_data, rr_out_valid, test_mode,
  scan_en, scan_in, scan_out);
  input rx_clk, core_clk, tx_clk, ring_clk, rx_rst_n, core_rst_n, tx_rst_n, ring_rst_n, oos_req;
  input [7:0] rxd;
  input [1:0] rx_ctl;
  output tx_clk_fwd, tx_idle, rcv_valid, rcv_last, rcv_odd, rcv_abort, fair_adv_valid, fair_rcv_valid, rr_out_valid;
  output [7:0] txd;
  output [1:0] tx_ctl;
  input add_valid, add_sof, peer_adv_valid, peer_rcv_valid, rr_in_valid, test_mode, scan_en;
  input [1:0] add_region;
  input [15:0] add_data, peer_adv_rate, peer_rcv_rate;
  output [2:0] add_credit;
  output [15:0] rcv_data, fair_adv_rate, fair_rcv_rate;
  input [7:0] rr_in_data;
  output [7:0] rr_out_data;
  input [3:0] scan_in;
  output [3:0] scan_out;

  wire tie_low;
  wire gated_core_clk;
  wire rx_0, rx_1, core_0, core_1, tx_0, tx_1, ring_0;

  sg13g2_tielo u_tie (.L_LO(tie_low));

  // CHAIN 0, rx
  sg13g2_sdfrbp_1 u_rx_0 (.CLK(rx_clk), .D(tie_low), .RESET_B(rx_rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(rx_0));
  sg13g2_sdfrbp_1 u_rx_1 (.CLK(rx_clk), .D(tie_low), .RESET_B(rx_rst_n), .SCD(rx_0), .SCE(scan_en), .Q(rx_1));
  sg13g2_sdfrbp_1 u_rx_2 (.CLK(rx_clk), .D(tie_low), .RESET_B(rx_rst_n), .SCD(rx_1), .SCE(scan_en), .Q(scan_out[0]));

  // CHAIN 1, core, behind a clock gate that test mode does not open
  sg13g2_slgcp_1 u_core_gate (.CLK(core_clk), .GATE(tie_low), .SCE(tie_low), .GCLK(gated_core_clk));
  sg13g2_sdfrbp_1 u_core_0 (.CLK(gated_core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(core_0));
  sg13g2_sdfrbp_1 u_core_1 (.CLK(gated_core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(core_0), .SCE(scan_en), .Q(core_1));
  sg13g2_sdfrbp_1 u_core_2 (.CLK(gated_core_clk), .D(tie_low), .RESET_B(core_rst_n), .SCD(core_1), .SCE(scan_en), .Q(scan_out[1]));

  // CHAIN 2, tx, middle flop off the chain
  sg13g2_sdfrbp_1 u_tx_0 (.CLK(tx_clk), .D(tie_low), .RESET_B(tx_rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(tx_0));
  sg13g2_sdfrbp_1 u_tx_1 (.CLK(tx_clk), .D(tie_low), .RESET_B(tx_rst_n), .SCD(tx_0), .SCE(tie_low), .Q(tx_1));
  sg13g2_sdfrbp_1 u_tx_2 (.CLK(tx_clk), .D(tie_low), .RESET_B(tx_rst_n), .SCD(tx_1), .SCE(scan_en), .Q(scan_out[2]));

  // CHAIN 3, ring, through a clock buffer
  wire ring_clk_buffered;
  sg13g2_buf_2 u_ring_buffer (.A(ring_clk), .X(ring_clk_buffered));
  sg13g2_sdfrbp_1 u_ring_0 (.CLK(ring_clk), .D(tie_low), .RESET_B(ring_rst_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(ring_0));
  sg13g2_sdfrbp_1 u_ring_1 (.CLK(ring_clk_buffered), .D(tie_low), .RESET_B(ring_rst_n), .SCD(ring_0), .SCE(scan_en), .Q(scan_out[3]));

endmodule
