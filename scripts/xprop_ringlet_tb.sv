`timescale 1ns/1ps

module xprop_ringlet_tb #(
  parameter int RATE_WIDTH = 0,          // 0 keeps the netlist's own width
  parameter real RESET_NS = 1000.0,
  parameter real RUN_NS = 30000.0
);

  // CLOCKS
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #4.3475 core_clk = ~core_clk;
  initial begin
    #1.7;
    forever #6.43 rx_clk = ~rx_clk;
  end
  initial begin
    #3.1;
    forever #6.43 tx_clk = ~tx_clk;
  end
  initial forever #20.0 ring_clk = ~ring_clk;

  // STIMULUS
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  wire        tx_clk_fwd;
  wire [7:0]  txd;
  wire [1:0]  tx_ctl;
  wire        tx_idle;
  wire [3:0]  add_credit;
  wire        rcv_valid;
  wire [15:0] rcv_data;
  wire        rcv_last;
  wire        rcv_odd;
  wire        rcv_abort;
  wire        fair_adv_valid;
  wire [15:0] fair_adv_rate;
  wire        fair_rcv_valid;
  wire [15:0] fair_rcv_rate;
  wire [7:0]  rr_out_data;
  wire        rr_out_valid;
  wire [3:0]  scan_out;

  // DEVICE UNDER TEST
  // Every data input is held idle, so only the reset decides whether an
  // output is known.
  `define RINGLET_PORTS \
    .rx_clk(rx_clk), .rxd(8'h00), .rx_ctl(2'b00), \
    .tx_clk_fwd(tx_clk_fwd), .txd(txd), .tx_ctl(tx_ctl), \
    .core_clk(core_clk), .tx_clk(tx_clk), .ring_clk(ring_clk), \
    .rx_rst_n(rst_n), .core_rst_n(rst_n), .tx_rst_n(rst_n), .ring_rst_n(ring_rst_n), \
    .oos_req(1'b0), .tx_idle(tx_idle), \
    .add_valid(1'b0), .add_sof(1'b0), .add_region(2'b00), .add_data(16'h0000), .add_credit(add_credit), \
    .rcv_valid(rcv_valid), .rcv_data(rcv_data), .rcv_last(rcv_last), .rcv_odd(rcv_odd), .rcv_abort(rcv_abort), \
    .fair_adv_valid(fair_adv_valid), .fair_adv_rate(fair_adv_rate), \
    .fair_rcv_valid(fair_rcv_valid), .fair_rcv_rate(fair_rcv_rate), \
    .peer_adv_valid(1'b0), .peer_adv_rate(16'h0000), .peer_rcv_valid(1'b0), .peer_rcv_rate(16'h0000), \
    .rr_in_data(8'h00), .rr_in_valid(1'b0), .rr_out_data(rr_out_data), .rr_out_valid(rr_out_valid), \
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(4'h0), .scan_out(scan_out)

  if (RATE_WIDTH == 0) begin : g_plain
    rpr_ringlet u_dut (`RINGLET_PORTS);
  end else begin : g_sized
    rpr_ringlet #(.RATE_WIDTH(RATE_WIDTH)) u_dut (`RINGLET_PORTS);
  end

  // CONTROL OUTPUTS
  localparam int CONTROLS = 14;
  wire [CONTROLS-1:0] controls = {tx_ctl, tx_clk_fwd, rcv_valid, rcv_last, rcv_abort, add_credit,
                                  fair_adv_valid, fair_rcv_valid, rr_out_valid, tx_idle};
  string names [CONTROLS] = '{"tx_idle", "rr_out_valid", "fair_rcv_valid", "fair_adv_valid",
                              "add_credit[0]", "add_credit[1]", "add_credit[2]", "add_credit[3]", "rcv_abort", "rcv_last",
                              "rcv_valid", "tx_clk_fwd", "tx_ctl[0]", "tx_ctl[1]"};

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
  // The ring's reset is released first, as the top does, so the ring node
  // is ready to reload each domain once that domain leaves reset.
  initial begin
    int failures;

    #(RESET_NS);
    ring_rst_n = 1'b1;
    #200.0;
    rst_n = 1'b1;
    checking = 1'b1;
    #(RUN_NS);
    checking = 1'b0;

    failures = 0;
    for (int index = CONTROLS - 1; index >= 0; index--) begin
      if (unknown_count[index] != 0) begin
        $display("FAIL %s unknown in %0d samples, first at %0.1f ns", names[index], unknown_count[index],
                 first_unknown[index]);
        failures++;
      end else begin
        $display("PASS %s known for %0.0f ns after reset release, %0d changes", names[index], RUN_NS,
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
