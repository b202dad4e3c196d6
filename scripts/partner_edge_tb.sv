`timescale 1ns/1ps

module partner_edge_tb;

  import rpr_tb_pkg::*;

  localparam real CORE_PERIOD = 8.695;
  localparam real TX_PERIOD   = 12.86;
  localparam real RING_PERIOD = 40.0;
  localparam int  PULSES      = 30;

  // CLOCKS
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rx_clk = 1'b0;
  int unsigned seed;
  bit   seeded = 0;
  real  core_edges [$];
  real  tx_edges [$];

  function automatic int unsigned draw(input int unsigned range);
    seed = seed * 32'd1664525 + 32'd1013904223;
    return (seed >> 8) % (range + 1);
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed = seed * 32'h9E3779B9 + 32'h7F4A7C15;
    seeded = 1;
  end

  initial begin
    wait (seeded);
    #(0.1 + CORE_PERIOD * draw(999) / 1000.0);
    forever begin
      core_clk = 1'b1;
      core_edges.push_back($realtime);
      if (core_edges.size() > 400) void'(core_edges.pop_front());
      #(CORE_PERIOD / 2.0) core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    wait (seeded);
    #(0.1 + TX_PERIOD * draw(999) / 1000.0);
    forever begin
      tx_clk = 1'b1;
      tx_edges.push_back($realtime);
      if (tx_edges.size() > 400) void'(tx_edges.pop_front());
      #(TX_PERIOD / 2.0) tx_clk = 1'b0;
      #(TX_PERIOD / 2.0);
    end
  end

  initial forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  initial forever #(TX_PERIOD / 2.0) rx_clk = ~rx_clk;

  // PARTITION PINS
  logic        rx_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        tx_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        peer_adv_valid = 1'b0;
  logic [15:0] peer_adv_rate = '0;
  logic        tx_clk_fwd;
  logic [7:0]  txd;
  logic [1:0]  tx_ctl;
  logic        tx_idle;
  logic [3:0]  add_credit;
  logic        rcv_valid;
  logic [15:0] rcv_data;
  logic        rcv_last;
  logic        rcv_odd;
  logic        rcv_abort;
  logic        fair_adv_valid;
  logic [15:0] fair_adv_rate;
  logic        fair_rcv_valid;
  logic [15:0] fair_rcv_rate;
  logic [7:0]  rr_out_data;
  logic        rr_out_valid;
  logic [3:0]  scan_out;

  rpr_ringlet dut (
    .rx_clk (rx_clk), .rxd (8'h00), .rx_ctl (2'b00),
    .tx_clk_fwd (tx_clk_fwd), .txd (txd), .tx_ctl (tx_ctl),
    .core_clk (core_clk), .tx_clk (tx_clk), .ring_clk (ring_clk),
    .rx_rst_n (rx_rst_n), .core_rst_n (core_rst_n), .tx_rst_n (tx_rst_n), .ring_rst_n (ring_rst_n),
    .oos_req (1'b0), .tx_idle (tx_idle),
    .add_valid (1'b0), .add_sof (1'b0), .add_region (2'b00), .add_data (16'h0000), .add_credit (add_credit),
    .rcv_valid (rcv_valid), .rcv_data (rcv_data), .rcv_last (rcv_last), .rcv_odd (rcv_odd), .rcv_abort (rcv_abort),
    .fair_adv_valid (fair_adv_valid), .fair_adv_rate (fair_adv_rate),
    .fair_rcv_valid (fair_rcv_valid), .fair_rcv_rate (fair_rcv_rate),
    .peer_adv_valid (peer_adv_valid), .peer_adv_rate (peer_adv_rate),
    .peer_rcv_valid (1'b0), .peer_rcv_rate (16'h0000),
    .rr_in_data (8'h00), .rr_in_valid (1'b0), .rr_out_data (rr_out_data), .rr_out_valid (rr_out_valid),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (4'h0), .scan_out (scan_out)
  );

  // FAIRNESS FRAMES ON TXD
  logic [15:0] sent [$];
  logic [7:0]  frame [$];

  always @(negedge tx_clk) begin
    if (tx_ctl != LINE_IDLE) frame.push_back(txd);
    if (tx_ctl == LINE_LAST || tx_ctl == LINE_ABORT) begin
      if (frame.size() == 24 && frame[1][5:4] == TYPE_FAIRNESS && tx_ctl == LINE_LAST) begin
        sent.push_back({frame[18], frame[19]});
      end else begin
        $display("PARTNER FAIL: frame of %0d bytes on txd", frame.size());
        $finish;
      end
      frame.delete();
    end
  end

  // EDGE ARITHMETIC
  function automatic int edges_before(input real edges [$], input real when);
    int count;
    count = 0;
    foreach (edges[i]) if (edges[i] <= when) count++;
    return count;
  endfunction

  function automatic real edge_after(input real edges [$], input real when, input int nth);
    int seen;
    seen = 0;
    foreach (edges[i]) begin
      if (edges[i] > when) begin
        seen++;
        if (seen == nth) return edges[i];
      end
    end
    return -1.0;
  endfunction

  // The transmit link reaches READY at tx edge 6 after the rise and RUN at tx edge 7. The core side first samples
  // READY at the first core edge after tx edge 6, c1, and runs from c1 + 3 if c1 + 1 also fell before tx edge 7, and
  // from c1 + 4 otherwise, so the first rate written is sampled one edge later.
  function automatic int predicted_edge(input real rise_ns);
    real tx6;
    real tx7;
    real c1;
    int  index;
    tx6 = edge_after(tx_edges, rise_ns, 6);
    tx7 = edge_after(tx_edges, rise_ns, 7);
    c1 = edge_after(core_edges, tx6, 1);
    index = edges_before(core_edges, c1) - edges_before(core_edges, rise_ns);
    return (c1 + CORE_PERIOD < tx7) ? index + 4 : index + 5;
  endfunction

  function automatic string mode_name(input int mode);
    return (mode == 0) ? "tx" : "core+tx";
  endfunction

  // TRIALS
  int first_low [2];
  int first_high [2];
  int counts [2][int];
  int mismatches;
  int hold_core;

  task automatic trial(input int mode, input int number);
    real rise_ns;
    real core_next;
    real tx_next;
    int  first;
    int  expect_first;

    // reset held long, as a SOFT_RESET bit holds it, unless +hold_core sets a pulse of that many core clocks
    @(negedge core_clk);
    tx_rst_n = 1'b0;
    if (mode == 1) core_rst_n = 1'b0;
    if (hold_core > 0) #(hold_core * CORE_PERIOD - 10.2);
    else #(300.0 + draw(700));

    // release at a random point at least 1 ns before the next core and tx edges
    do begin
      #(0.05 + draw(1000) / 100.0);
      core_next = core_edges[core_edges.size() - 1] + CORE_PERIOD;
      tx_next = tx_edges[tx_edges.size() - 1] + TX_PERIOD;
    end while (core_next - $realtime < 1.0 || tx_next - $realtime < 1.0);
    rise_ns = $realtime;
    sent.delete();
    tx_rst_n = 1'b1;
    if (mode == 1) core_rst_n = 1'b1;

    // one rate at each core edge 1 to PULSES after the rise, its low byte the edge
    peer_adv_valid = 1'b1;
    peer_adv_rate = {8'(number), 8'd1};
    for (int k = 1; k <= PULSES; k++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      peer_adv_valid = (k < PULSES);
      peer_adv_rate = {8'(number), 8'(k + 1)};
    end
    #(3000.0);

    if (sent.size() == 0) begin
      $display("PARTNER FAIL: mode %0d trial %0d: no fairness frame after the release", mode, number);
      $finish;
    end
    first = sent[0][7:0];
    foreach (sent[i]) begin
      if (sent[i][15:8] != 8'(number) || (i < 4 && sent[i][7:0] != 8'(first + i))) begin
        $display("PARTNER FAIL: mode %0d trial %0d: rate %04h is frame %0d after the first at edge %0d", mode, number, sent[i], i, first);
        $finish;
      end
    end
    expect_first = predicted_edge(rise_ns);
    if (mode == 0 && first != expect_first) mismatches++;
    counts[mode][first] = counts[mode].exists(first) ? counts[mode][first] + 1 : 1;
    if (first < first_low[mode]) first_low[mode] = first;
    if (first > first_high[mode]) first_high[mode] = first;
    $display("PARTNER mode %s trial %0d: tx edge 1 at +%0.2f ns, core edge 1 at +%0.2f ns, first rate sent from core edge %0d%s, %0d frames",
             mode_name(mode), number, edge_after(tx_edges, rise_ns, 1) - rise_ns,
             edge_after(core_edges, rise_ns, 1) - rise_ns, first,
             (mode == 0) ? $sformatf(" (derived %0d)", expect_first) : "", sent.size());
  endtask

  initial begin
    int trials;
    if (!$value$plusargs("trials=%d", trials)) trials = 200;
    if (!$value$plusargs("hold_core=%d", hold_core)) hold_core = 0;
    mismatches = 0;
    for (int mode = 0; mode < 2; mode++) begin
      first_low[mode] = 1000;
      first_high[mode] = -1;
    end

    // power-on: ring node loads every domain with its reset values
    #(400.0);
    @(negedge ring_clk) ring_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    #(3000.0);

    for (int number = 0; number < trials; number++) begin
      trial(number % 2, number);
    end

    for (int mode = 0; mode < 2; mode++) begin
      string histogram;
      histogram = "";
      foreach (counts[mode][edge_index]) histogram = {histogram, $sformatf(" %0d:%0d", edge_index, counts[mode][edge_index])};
      $display("PARTNER mode %s: first rate sent from core edge %0d to %0d over %0d trials (edge:trials%s)",
               mode_name(mode), first_low[mode], first_high[mode], (trials + 1 - mode) / 2, histogram);
    end
    $display("PARTNER derivation: %0d of %0d transmit-only trials differ from the derived edge", mismatches, (trials + 1) / 2);
    if (mismatches == 0) $display("PARTNER PASS");
    else $display("PARTNER FAIL: the derived edge missed %0d trials", mismatches);
    $finish;
  end

endmodule
