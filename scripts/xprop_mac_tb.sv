`timescale 1ns/1ps

module xprop_mac_tb #(
  parameter real RESET_NS = 1000.0,
  parameter real RUN_NS = 30000.0
);

  // CLOCKS
  // Each receive clock has its own phase, as it comes from its own line.
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [3:0] rx_clk = 4'b0000;

  initial forever #4.3475 core_clk = ~core_clk;
  initial begin
    #3.1;
    forever #6.43 tx_clk = ~tx_clk;
  end
  initial forever #20.0 ring_clk = ~ring_clk;
  for (genvar ringlet = 0; ringlet < 4; ringlet++) begin : g_rx_clock
    initial begin
      #(0.9 + 2.3 * ringlet);
      forever #6.43 rx_clk[ringlet] = ~rx_clk[ringlet];
    end
  end

  // STIMULUS
  logic por_n = 1'b0;

  wire [3:0]  tx_clk_out;
  wire [7:0]  txd [4];
  wire [1:0]  tx_ctl [4];
  wire        s_axis_tready;
  wire [15:0] s_axis_send;
  wire        m_axis_tvalid;
  wire [63:0] m_axis_tdata;
  wire [7:0]  m_axis_tkeep;
  wire        m_axis_tlast;
  wire [1:0]  m_axis_tid;
  wire [7:0]  rr_out_data;
  wire        rr_out_valid;
  wire [19:0] scan_out;

  // DEVICE UNDER TEST
  // Lines idle, no client traffic, egress always ready.
  rpr_mac u_dut (
    .core_clk(core_clk), .tx_clk(tx_clk), .ring_clk(ring_clk), .por_n(por_n),
    .r0_rx_clk(rx_clk[0]), .r0_rxd(8'h00), .r0_rx_ctl(2'b00), .r0_los(1'b0),
    .r0_tx_clk(tx_clk_out[0]), .r0_txd(txd[0]), .r0_tx_ctl(tx_ctl[0]),
    .r1_rx_clk(rx_clk[1]), .r1_rxd(8'h00), .r1_rx_ctl(2'b00), .r1_los(1'b0),
    .r1_tx_clk(tx_clk_out[1]), .r1_txd(txd[1]), .r1_tx_ctl(tx_ctl[1]),
    .r2_rx_clk(rx_clk[2]), .r2_rxd(8'h00), .r2_rx_ctl(2'b00), .r2_los(1'b0),
    .r2_tx_clk(tx_clk_out[2]), .r2_txd(txd[2]), .r2_tx_ctl(tx_ctl[2]),
    .r3_rx_clk(rx_clk[3]), .r3_rxd(8'h00), .r3_rx_ctl(2'b00), .r3_los(1'b0),
    .r3_tx_clk(tx_clk_out[3]), .r3_txd(txd[3]), .r3_tx_ctl(tx_ctl[3]),
    .s_axis_tvalid(1'b0), .s_axis_tready(s_axis_tready), .s_axis_tdata(64'h0), .s_axis_tkeep(8'h00),
    .s_axis_tlast(1'b0), .s_axis_tdest(2'b00), .s_axis_tuser(2'b00), .s_axis_send(s_axis_send),
    .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(1'b1), .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep), .m_axis_tlast(m_axis_tlast), .m_axis_tid(m_axis_tid),
    .rr_in_data(8'h00), .rr_in_valid(1'b0), .rr_out_data(rr_out_data), .rr_out_valid(rr_out_valid),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(20'h00000), .scan_out(scan_out)
  );

  // CONTROL OUTPUTS
  // s_axis_send has four bits per ringlet from release 1.1.
  localparam int CONTROLS = 32;
  wire [CONTROLS-1:0] controls = {tx_clk_out, tx_ctl[3], tx_ctl[2], tx_ctl[1], tx_ctl[0], s_axis_tready,
                                  s_axis_send, m_axis_tvalid, m_axis_tlast, rr_out_valid};

  function automatic string control_name(int index);
    if (index == 0)
      return "rr_out_valid";
    if (index == 1)
      return "m_axis_tlast";
    if (index == 2)
      return "m_axis_tvalid";
    if (index < 19)
      return $sformatf("s_axis_send[%0d]", index - 3);
    if (index == 19)
      return "s_axis_tready";
    if (index < 28)
      return $sformatf("r%0d_tx_ctl[%0d]", (index - 20) / 2, (index - 20) % 2);
    return $sformatf("r%0d_tx_clk", index - 28);
  endfunction

  int unknown_count [CONTROLS];
  int change_count [CONTROLS];
  realtime first_unknown [CONTROLS];
  logic [CONTROLS-1:0] last_seen;
  logic checking = 1'b0;

  // Sampled every half nanosecond, which is finer than any clock phase.
  always #0.5 begin
    if (checking) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown_count[index] == 0)
            first_unknown[index] = $realtime;
          unknown_count[index]++;
        end else if (controls[index] !== last_seen[index]) begin
          change_count[index]++;
        end
      end
    end
    last_seen = controls;
  end

  // SEQUENCE
  initial begin
    int failures;

    #(RESET_NS);
    por_n = 1'b1;
    checking = 1'b1;
    #(RUN_NS);
    checking = 1'b0;

    failures = 0;
    for (int index = CONTROLS - 1; index >= 0; index--) begin
      if (unknown_count[index] != 0) begin
        $display("FAIL %s unknown in %0d samples, first at %0.1f ns", control_name(index), unknown_count[index],
                 first_unknown[index]);
        failures++;
      end else begin
        $display("PASS %s known for %0.0f ns after reset release, %0d changes", control_name(index), RUN_NS,
                 change_count[index]);
      end
    end
    if (failures != 0)
      $error("xprop: %0d control outputs unknown after reset", failures);
    else
      $display("xprop: every control output known after reset, run ended at %0.1f ns", $realtime);
    $finish;
  end

endmodule
