`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 4,
  parameter int CYCLES = 16,
  parameter real PERIOD_NS = 40.0        // shift clock on every clock port
);

  // SHIFT CLOCK AND SCAN PORTS
  logic clk = 1'b0;
  logic por_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [CYCLES];

  // DEVICE UNDER TEST
  // Test mode and scan enable are held for the whole run. Resets follow
  // por_n in test mode, and every other input stays low.
`ifdef SCAN_TOP_MAC
  rpr_mac u_dut (
    .core_clk(clk), .tx_clk(clk), .ring_clk(clk), .por_n(por_n),
    .r0_rx_clk(clk), .r0_rxd(8'h00), .r0_rx_ctl(2'b00), .r0_los(1'b0), .r0_tx_clk(), .r0_txd(), .r0_tx_ctl(),
    .r1_rx_clk(clk), .r1_rxd(8'h00), .r1_rx_ctl(2'b00), .r1_los(1'b0), .r1_tx_clk(), .r1_txd(), .r1_tx_ctl(),
    .r2_rx_clk(clk), .r2_rxd(8'h00), .r2_rx_ctl(2'b00), .r2_los(1'b0), .r2_tx_clk(), .r2_txd(), .r2_tx_ctl(),
    .r3_rx_clk(clk), .r3_rxd(8'h00), .r3_rx_ctl(2'b00), .r3_los(1'b0), .r3_tx_clk(), .r3_txd(), .r3_tx_ctl(),
    .s_axis_tvalid(1'b0), .s_axis_tready(), .s_axis_tdata(64'h0), .s_axis_tkeep(8'h00), .s_axis_tlast(1'b0),
    .s_axis_tdest(2'b00), .s_axis_tuser(2'b00), .s_axis_send(),
    .m_axis_tvalid(), .m_axis_tready(1'b0), .m_axis_tdata(), .m_axis_tkeep(), .m_axis_tlast(), .m_axis_tid(),
    .rr_in_data(8'h00), .rr_in_valid(1'b0), .rr_out_data(), .rr_out_valid(),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  rpr_ringlet u_dut (
    .rx_clk(clk), .rxd(8'h00), .rx_ctl(2'b00), .tx_clk_fwd(), .txd(), .tx_ctl(),
    .core_clk(clk), .tx_clk(clk), .ring_clk(clk),
    .rx_rst_n(por_n), .core_rst_n(por_n), .tx_rst_n(por_n), .ring_rst_n(por_n),
    .oos_req(1'b0), .tx_idle(),
    .add_valid(1'b0), .add_sof(1'b0), .add_region(2'b00), .add_data(16'h0000), .add_credit(),
    .rcv_valid(), .rcv_data(), .rcv_last(), .rcv_odd(), .rcv_abort(),
    .fair_adv_valid(), .fair_adv_rate(), .fair_rcv_valid(), .fair_rcv_rate(),
    .peer_adv_valid(1'b0), .peer_adv_rate(16'h0000), .peer_rcv_valid(1'b0), .peer_rcv_rate(16'h0000),
    .rr_in_data(8'h00), .rr_in_valid(1'b0), .rr_out_data(), .rr_out_valid(),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  // SHIFT
  // The pattern changes a quarter period before the rising edge, and the
  // response is sampled a quarter period after the falling edge, so line N
  // of the response is the chain after rising edge N.
  initial begin
    string pattern_file;
    string response_file;
    int response;

    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("response=%s", response_file))
      $fatal(1, "scan shift: +pattern= and +response= are required");
    $readmemb(pattern_file, pattern);
    response = $fopen(response_file, "w");
    if (response == 0)
      $fatal(1, "scan shift: cannot write %s", response_file);

    #(2 * PERIOD_NS);
    por_n = 1'b1;
    #(2 * PERIOD_NS);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #(PERIOD_NS / 4) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
      #(PERIOD_NS / 4);
      $fdisplay(response, "%b", scan_out);
    end
    $fclose(response);
    $finish;
  end

endmodule
