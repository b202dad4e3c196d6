`timescale 1ns/100fs

module xing_settle_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real TX_PERIOD   = 12.86;
  localparam int  OBSERVE     = 200;      // core edges watched after the last release
  localparam int  KINDS       = 6;

  localparam logic [1:0] DOWN = 2'b00;
  localparam logic [1:0] RUN  = 2'b11;

  // SEED
  int unsigned seed;
  bit          seeded = 0;
  real         core_phase;
  real         tx_phase;

  function automatic int unsigned draw(input int unsigned range);
    seed = seed * 32'd1664525 + 32'd1013904223;
    return (seed >> 4) % (range + 1);
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed = seed * 32'h9E3779B9 + 32'h7F4A7C15;
    core_phase = CORE_PERIOD * draw(9999) / 10000.0;
    tx_phase = TX_PERIOD * draw(9999) / 10000.0;
    seeded = 1;
  end

  // CLOCKS
  // The time precision of 100 fs holds both half periods exactly, so the
  // periods never drift from their specified values.
  logic    core_clk = 1'b0;
  logic    tx_clk = 1'b0;
  realtime core_first = -1.0;
  realtime core_last;
  int      core_edges = 0;
  realtime tx_first = -1.0;
  realtime tx_last;
  int      tx_edges = 0;

  initial begin
    wait (seeded);
    #(core_phase);
    forever begin
      core_clk = 1'b1;
      if (core_first < 0.0) core_first = $realtime;
      core_last = $realtime;
      core_edges++;
      #(CORE_PERIOD / 2.0) core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    wait (seeded);
    #(tx_phase);
    forever begin
      tx_clk = 1'b1;
      if (tx_first < 0.0) tx_first = $realtime;
      tx_last = $realtime;
      tx_edges++;
      #(TX_PERIOD / 2.0) tx_clk = 1'b0;
      #(TX_PERIOD / 2.0);
    end
  end

  // CROSSING
  // The partner-rate FIFO of the partition: write side on core_clk, read side
  // on tx_clk, each reset through its own synchronizer.
  logic        core_request_n = 1'b0;
  logic        tx_request_n = 1'b0;
  logic        core_reset_n;
  logic        tx_reset_n;
  logic        wr_ready;
  logic        wr_run;
  logic        rd_valid;
  logic [15:0] rd_data;
  logic        rd_run;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_req_n (core_request_n),
    .test_mode (1'b0),
    .por_n     (core_request_n),
    .rst_n     (core_reset_n)
  );

  reset_sync u_tx_reset (
    .clk       (tx_clk),
    .rst_req_n (tx_request_n),
    .test_mode (1'b0),
    .por_n     (tx_request_n),
    .rst_n     (tx_reset_n)
  );

  async_fifo #(.WIDTH(16), .DEPTH_LOG2(2)) dut (
    .wr_clk   (core_clk),
    .wr_rst_n (core_reset_n),
    .wr_valid (1'b0),
    .wr_ready (wr_ready),
    .wr_data  (16'h0000),
    .wr_run   (wr_run),
    .rd_clk   (tx_clk),
    .rd_rst_n (tx_reset_n),
    .rd_valid (rd_valid),
    .rd_pop   (1'b0),
    .rd_data  (rd_data),
    .rd_run   (rd_run),
    .scan_en  (1'b0)
  );

  // LINK STATES
  logic [1:0] link_state [2];
  logic       link_reset_n [2];

  assign link_state[0] = dut.u_wr_link.state;
  assign link_state[1] = dut.u_rd_link.state;
  assign link_reset_n[0] = core_reset_n;
  assign link_reset_n[1] = tx_reset_n;

  // DOWN EPISODES
  // A side leaves RUN only on seeing the peer down. It is a chase when none
  // of the peer's down episodes since this side entered RUN came from a
  // reset, because the peer then went down only by following this side.
  typedef struct {
    realtime start;
    realtime finish;
    bit      by_reset;
  } episode_t;

  episode_t episodes [2][$];
  realtime  run_entry [2];
  realtime  count_from = 1.0e30;
  int       changes [2];
  int       chases;
  int       trial_number;

  function automatic bit reset_behind(input int side, input realtime since);
    for (int i = 0; i < episodes[side].size(); i++) begin
      if (episodes[side][i].by_reset && (episodes[side][i].finish < 0.0 || episodes[side][i].finish >= since)) return 1;
    end
    return 0;
  endfunction

  task automatic observe_change(input int side, input logic [1:0] previous, input logic [1:0] current);
    int peer;
    peer = 1 - side;
    if ($test$plusargs("trace")) begin
      $display("XING trace: trial %0d at %0.3f ns: %s side %0d to %0d, resets core %0b tx %0b, last release at %0.3f ns",
               trial_number, $realtime, (side == 1) ? "tx" : "core", previous, current, core_reset_n, tx_reset_n, count_from);
    end
    if ($realtime > count_from) changes[side]++;
    if (previous == RUN && current == DOWN && link_reset_n[side] && !reset_behind(peer, run_entry[side])) begin
      chases++;
      $display("XING CHASE: trial %0d: %s side left RUN at %0.3f ns without a reset behind it",
               trial_number, (side == 1) ? "tx" : "core", $realtime);
    end
    if (previous == DOWN && episodes[side].size() > 0) episodes[side][$].finish = $realtime;
    if (current == DOWN) begin
      episodes[side].push_back('{start: $realtime, finish: -1.0, by_reset: !link_reset_n[side]});
      if (episodes[side].size() > 16) void'(episodes[side].pop_front());
    end
    if (current == RUN) run_entry[side] = $realtime;
  endtask

  logic [1:0] core_state_q = DOWN;
  logic [1:0] tx_state_q = DOWN;

  always @(link_state[0]) begin
    observe_change(0, core_state_q, link_state[0]);
    core_state_q = link_state[0];
  end

  always @(link_state[1]) begin
    observe_change(1, tx_state_q, link_state[1]);
    tx_state_q = link_state[1];
  end

  // A reset that falls while a side is already down marks that episode.
  always @(negedge core_reset_n) if (link_state[0] == DOWN && episodes[0].size() > 0) episodes[0][$].by_reset = 1;
  always @(negedge tx_reset_n) if (link_state[1] == DOWN && episodes[1].size() > 0) episodes[1][$].by_reset = 1;

  // RESET SCHEDULE
  // Pulses are intervals of ns on the core (0) or transmit (1) request. A
  // length of less than a period may miss every edge of its clock, which
  // still resets the synchronizer and the link at once.
  real pulse_start [$];
  real pulse_end [$];
  int  pulse_side [$];

  function automatic real pulse_length();
    int unsigned choice;
    choice = draw(99);
    if (choice < 25) return 0.001 + CORE_PERIOD * draw(9999) / 10000.0;
    if (choice < 75) return CORE_PERIOD * (1.0 + draw(9999) / 1111.0);
    return CORE_PERIOD * (10.0 + draw(9999) / 111.0);
  endfunction

  function automatic real handshake_gap();
    return CORE_PERIOD * draw(40000) / 1000.0;
  endfunction

  function automatic void add_pulse(input int side, input real start, input real length);
    if (side == 2) begin
      add_pulse(0, start, length);
      add_pulse(1, start, length);
    end else begin
      pulse_start.push_back(start);
      pulse_end.push_back(start + length);
      pulse_side.push_back(side);
    end
  endfunction

  function automatic void plan_trial(input int kind);
    real core_length;
    real tx_length;
    real offset;
    real finish;
    int  pulses;
    pulse_start.delete();
    pulse_end.delete();
    pulse_side.delete();

    // core, transmit, joint, overlapping, a core reset in the handshake, a random run
    case (kind)
      0: add_pulse(0, 0.0, pulse_length());
      1: add_pulse(1, 0.0, pulse_length());
      2: add_pulse(2, 0.0, pulse_length());
      3: begin
        core_length = pulse_length();
        tx_length = pulse_length();
        offset = (core_length + tx_length) * draw(10000) / 10000.0 - tx_length;
        add_pulse(0, (offset < 0.0) ? -offset : 0.0, core_length);
        add_pulse(1, (offset < 0.0) ? 0.0 : offset, tx_length);
      end
      4: begin
        core_length = pulse_length();
        add_pulse(int'(draw(2)), 0.0, core_length);
        offset = core_length + handshake_gap();
        add_pulse(0, offset, pulse_length());
      end
      default: begin
        pulses = 2 + int'(draw(2));
        finish = 0.0;
        for (int index = 0; index < pulses; index++) begin
          core_length = pulse_length();
          offset = (index == 0) ? 0.0 : finish + handshake_gap() - CORE_PERIOD * draw(10000) / 1000.0;
          if (offset < 0.0) offset = 0.0;
          add_pulse(int'(draw(2)), offset, core_length);
          if (offset + core_length > finish) finish = offset + core_length;
        end
      end
    endcase
  endfunction

  function automatic bit held_low(input int side, input real when);
    foreach (pulse_side[i]) begin
      if (pulse_side[i] == side && pulse_start[i] <= when && when < pulse_end[i]) return 1;
    end
    return 0;
  endfunction

  // SETTLE MEASURE
  int mask_edge;
  int settle_count [int];
  int kind_worst [KINDS];
  int kind_trials [KINDS];
  int change_count [2][int];
  int last_worst [3];
  int last_trials [3];
  int worst_settle;
  int worst_trial;
  int late_trials;
  int unsettled_trials;

  task automatic trial(input int kind);
    real bounds [$];
    real elapsed;
    real last_release;
    int  last_bad;
    int  last_side;
    bit  core_low;
    bit  tx_low;

    plan_trial(kind);
    foreach (pulse_side[i]) begin
      bounds.push_back(pulse_start[i]);
      bounds.push_back(pulse_end[i]);
    end
    bounds.sort();
    last_release = bounds[$];
    last_side = 0;
    foreach (pulse_side[i]) begin
      if (pulse_end[i] == last_release) last_side |= pulse_side[i] + 1;
    end
    last_side = last_side - 1;
    changes = '{0, 0};

    // idle of up to one transmit period
    #(0.0001 + draw(12860) / 1000.0);
    count_from = $realtime + last_release;
    elapsed = 0.0;
    foreach (bounds[i]) begin
      #(bounds[i] - elapsed);
      elapsed = bounds[i];
      core_low = held_low(0, bounds[i]);
      tx_low = held_low(1, bounds[i]);
      core_request_n = !core_low;
      tx_request_n = !tx_low;
    end

    // Edge 1 is the first core edge after the last release, as the top's
    // mask counts edges with the core request high.
    last_bad = 0;
    for (int edge_index = 1; edge_index <= OBSERVE; edge_index++) begin
      @(posedge core_clk);
      if (link_state[0] != RUN || link_state[1] != RUN) last_bad = edge_index;
    end

    kind_trials[kind]++;
    for (int side = 0; side < 2; side++) begin
      change_count[side][changes[side]] = change_count[side].exists(changes[side]) ? change_count[side][changes[side]] + 1 : 1;
    end
    if (last_bad == OBSERVE) begin
      unsettled_trials++;
      $display("XING FAIL: trial %0d kind %0d: not settled %0d core edges after the last release", trial_number, kind, OBSERVE);
      return;
    end
    settle_count[last_bad + 1] = settle_count.exists(last_bad + 1) ? settle_count[last_bad + 1] + 1 : 1;
    if (last_bad + 1 > kind_worst[kind]) kind_worst[kind] = last_bad + 1;
    last_trials[last_side]++;
    if (last_bad + 1 > last_worst[last_side]) last_worst[last_side] = last_bad + 1;
    if (last_bad + 1 > worst_settle) begin
      worst_settle = last_bad + 1;
      worst_trial = trial_number;
    end
    if (last_bad + 1 > mask_edge) begin
      late_trials++;
      $display("XING LATE: trial %0d kind %0d: both sides run from core edge %0d after the last release, past edge %0d",
               trial_number, kind, last_bad + 1, mask_edge);
    end
    if ($test$plusargs("verbose")) begin
      $display("XING trial %0d kind %0d: %0d pulses, last release at +%0.3f ns, both run from core edge %0d, changes core %0d tx %0d",
               trial_number, kind, pulse_side.size(), last_release, last_bad + 1, changes[0], changes[1]);
    end
  endtask

  initial begin
    int    trials;
    string line;
    if (!$value$plusargs("trials=%d", trials)) trials = 2000;
    if (!$value$plusargs("mask_edge=%d", mask_edge)) mask_edge = 66;
    chases = 0;
    worst_settle = 0;
    late_trials = 0;
    unsettled_trials = 0;

    // power-on
    wait (seeded);
    #(100.0);
    core_request_n = 1'b1;
    tx_request_n = 1'b1;
    #(2000.0);
    if (link_state[0] != RUN || link_state[1] != RUN) begin
      $display("XING FAIL: the crossing does not run after power-on");
      $finish;
    end

    for (trial_number = 0; trial_number < trials; trial_number++) begin
      trial(trial_number % KINDS);
    end

    line = "";
    foreach (settle_count[edge_index]) line = {line, $sformatf(" %0d:%0d", edge_index, settle_count[edge_index])};
    $display("XING settle: both sides run from core edge %0d at worst (trial %0d) over %0d trials (edge:trials%s)",
             worst_settle, worst_trial, trials, line);
    line = "";
    for (int kind = 0; kind < KINDS; kind++) line = {line, $sformatf(" %0d:%0d/%0d", kind, kind_worst[kind], kind_trials[kind])};
    $display("XING worst by kind (kind:edge/trials):%s", line);
    $display("XING worst by last release: core %0d/%0d, tx %0d/%0d, joint %0d/%0d (edge/trials)",
             last_worst[0], last_trials[0], last_worst[1], last_trials[1], last_worst[2], last_trials[2]);
    for (int side = 0; side < 2; side++) begin
      int side_count [int];
      side_count = change_count[side];
      line = "";
      foreach (side_count[number]) line = {line, $sformatf(" %0d:%0d", number, side_count[number])};
      $display("XING state changes after the last release, %s side (changes:trials):%s", (side == 1) ? "tx" : "core", line);
    end
    $display("XING chases: %0d, trials past core edge %0d: %0d, not settled: %0d", chases, mask_edge, late_trials, unsettled_trials);
    $display("XING periods: core %0.6f ns over %0d edges, tx %0.6f ns over %0d edges", (core_last - core_first) / (core_edges - 1),
             core_edges - 1, (tx_last - tx_first) / (tx_edges - 1), tx_edges - 1);
    if (chases == 0 && late_trials == 0 && unsettled_trials == 0) $display("XING PASS");
    else $display("XING FAIL: %0d chases, %0d trials past core edge %0d, %0d not settled", chases, late_trials, mask_edge, unsettled_trials);
    $finish;
  end

endmodule
