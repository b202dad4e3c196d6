`timescale 1ns/1ps

module rpr_mac_tb;

  import rpr_tb_pkg::*;

  // RUN SETTINGS
  real         core_period;
  real         ring_period;
  real         rx_period [4];
  real         watchdog_ns;
  bit          clocks_ready;
  bit          tests_go;

  // CLOCKS AND RESET
  logic core_clk;
  logic tx_clk;
  logic ring_clk;
  logic por_n;
  logic rx_clk [4];
  bit   rx_running [4];
  real  rx_rise_ns [4];
  real  tx_rise_ns [4];
  real  tx_resume_ns [4];               // first rN_tx_clk edge after the gated clock stood still
  real  tx_resume_phase_ns [4];         // that edge, after the last rN_rx_clk edge
  longint tx_cycles;
  longint core_edges;                   // rising edges of core_clk so far
  real  ring_rise_ns;

  // RINGLET PINS
  logic [7:0] rxd [4];
  logic [1:0] rx_ctl [4];
  logic       los [4];
  logic       tx_fwd [4];
  logic [7:0] txd [4];
  logic [1:0] tx_ctl [4];

  // CLIENT PORTS
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] s_axis_tdata;
  logic [7:0]  s_axis_tkeep;
  logic        s_axis_tlast;
  logic [1:0]  s_axis_tdest;
  logic [1:0]  s_axis_tuser;
  logic [15:0] s_axis_send;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tid;

  // REGISTER RING PORTS
  logic [7:0]  rr_in_data;
  logic        rr_in_valid;
  logic [7:0]  rr_out_data;
  logic        rr_out_valid;

  // SCAN
  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // DESIGN
  rpr_mac dut (
    .core_clk      (core_clk),
    .tx_clk        (tx_clk),
    .ring_clk      (ring_clk),
    .por_n         (por_n),
    .r0_rx_clk     (rx_clk[0]),
    .r0_rxd        (rxd[0]),
    .r0_rx_ctl     (rx_ctl[0]),
    .r0_los        (los[0]),
    .r0_tx_clk     (tx_fwd[0]),
    .r0_txd        (txd[0]),
    .r0_tx_ctl     (tx_ctl[0]),
    .r1_rx_clk     (rx_clk[1]),
    .r1_rxd        (rxd[1]),
    .r1_rx_ctl     (rx_ctl[1]),
    .r1_los        (los[1]),
    .r1_tx_clk     (tx_fwd[1]),
    .r1_txd        (txd[1]),
    .r1_tx_ctl     (tx_ctl[1]),
    .r2_rx_clk     (rx_clk[2]),
    .r2_rxd        (rxd[2]),
    .r2_rx_ctl     (rx_ctl[2]),
    .r2_los        (los[2]),
    .r2_tx_clk     (tx_fwd[2]),
    .r2_txd        (txd[2]),
    .r2_tx_ctl     (tx_ctl[2]),
    .r3_rx_clk     (rx_clk[3]),
    .r3_rxd        (rxd[3]),
    .r3_rx_ctl     (rx_ctl[3]),
    .r3_los        (los[3]),
    .r3_tx_clk     (tx_fwd[3]),
    .r3_txd        (txd[3]),
    .r3_tx_ctl     (tx_ctl[3]),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_send   (s_axis_send),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .rr_in_data    (rr_in_data),
    .rr_in_valid   (rr_in_valid),
    .rr_out_data   (rr_out_data),
    .rr_out_valid  (rr_out_valid),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SCOREBOARD STATE

  // LINE CONTROL
  bit          rx_flush [4];
  bit          rx_down [4];
  real         rx_restart_ns [4];
  real         copy_restart_ns [4];
  bit          tx_reset_hold [4];       // transmit domain held in reset: wire must be idle
  bit          phase_check;             // txd must change only early in the rN_tx_clk period
  bit          reset_settled;
  bit          wire_flush [4];          // por_n cut the frame on the wire
  bit          egress_flush;            // por_n cut the frame at m_axis
  bit          ingress_flush;           // por_n cut the frame at s_axis
  bit          short_por_n;             // the resets run's first por_n lasts two core periods

  // TRAFFIC SOURCES
  int          background_rx [4];       // 0 off, 1 back-to-back 64 bytes, 2 mixed lengths with gaps, 3 STQ transit
  int          transit_gap_permille [4];  // idle bytes ahead of each STQ transit frame, per 1000 of its bytes
  int          background_add [4];      // 0 off, 1 class C 64 bytes, 2 as 1 with a longest frame every 16th
  int          background_count [4];
  bit          client_respect_send [4];
  int          egress_ready_mode;       // 0 always ready, 1 random
  bit          egress_hold;             // m_axis_tready held low
  bit          stall_check;             // tready must not stay low for long
  int          stall_limit;

  // MEASUREMENTS
  longint      wire_byte_total [4];
  longint      wire_sent_bytes [4][4];  // bytes of data frames on txd by class, counted as they leave
  int unsigned wire_tag_now [4];        // tag of the frame on txd once its byte 21 has left, else 0
  int          ingress_min_permille;
  int          egress_min_permille;
  int          ingress_frames_measured;
  int          egress_spans_measured;
  bit          burst_measure;
  bit          egress_measure;          // egress spans count toward the burst figure
  bit          backlog_on;
  bit          fair_inject_on;

  // RING
  bytes_t      ring_responses [$];
  bytes_t      ring_collect;

  // RESTARTS
  tb_restart   restarts [$];
  bit          a0_feed [4];             // keep short class A0 adds queued
  real         oos_out_ns [4];





  // SETTINGS
  tb_board board;

  initial begin
    board = new();
    board.failed = 0;
    clocks_ready = 0;
    egress_flush = 0;
    ingress_flush = 0;
    tests_go = 0;
    board.next_tag = 0;
    board.loss_events = 0;
    backlog_on = 0;
    fair_inject_on = 0;
    tx_cycles = 0;
    reset_settled = 0;
    board.latency_on = 0;
    board.defer_duplicates = 0;
    board.duplicate_total = 0;
    board.latency_max = 0.0;
    board.latency_count = 0;
    ingress_min_permille = 1000;
    egress_min_permille = 1000;
    ingress_frames_measured = 0;
    egress_spans_measured = 0;
    burst_measure = 0;
    egress_measure = 0;
    egress_ready_mode = 0;
    egress_hold = 0;
    phase_check = 0;
    stall_check = 0;
    stall_limit = 16;
    for (int n = 0; n < 4; n++) begin
      rx_running[n] = 1;
      rx_flush[n] = 0;
      wire_flush[n] = 0;
      rx_down[n] = 0;
      rx_restart_ns[n] = -1.0e9;
      copy_restart_ns[n] = -1.0e9;
      board.abort_ok[n] = 0;
      board.cut_ok[n] = 0;
      tx_reset_hold[n] = 0;
      background_rx[n] = 0;
      background_add[n] = 0;
      background_count[n] = 0;
      transit_gap_permille[n] = 0;
      client_respect_send[n] = 1;
      wire_byte_total[n] = 0;
      wire_tag_now[n] = 0;
      for (int c = 0; c < 4; c++) wire_sent_bytes[n][c] = 0;
      board.wire_add_bytes[n] = 0;
      board.wire_fair_frames[n] = 0;
      board.wire_abort_frames[n] = 0;
      board.wire_fair_rate[n] = 16'hFFFF;
      board.wire_last_fair_end_ns[n] = -1.0e9;
      tx_rise_ns[n] = 0.0;
      rx_rise_ns[n] = 0.0;
      tx_resume_ns[n] = 0.0;
      tx_resume_phase_ns[n] = 0.0;
      a0_feed[n] = 0;
      oos_out_ns[n] = 0.0;
      board.ringlet_id[n] = n[0];
      board.copy_enable[n] = 1;
      board.fair_relaxed[n] = 1;
      board.rate_full[n] = 0;
      for (int c = 0; c < 4; c++) board.wire_class_bytes[n][c] = 0;
      for (int s = 0; s < STREAMS; s++) begin
        board.next_seq[n][s] = 1;
        board.last_seq[n][s] = 0;
      end
    end

    if (!$value$plusargs("test=%s", board.test_name)) board.test_name = "workload";
    if (!$value$plusargs("seed=%d", board.seed_state)) board.seed_state = 1;
    board.trace = $test$plusargs("trace");
    short_por_n = $test$plusargs("short_por_n");
    board.seed_state = board.seed_state * 32'h9E3779B9 + 32'h7F4A7C15;
    if (board.seed_state == 0) board.seed_state = 32'h1234_5678;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
    board.tx_period = 12.86;
    ring_period = 40.0;
    board.rx_nominal = 12.86;
    for (int n = 0; n < 4; n++) rx_period[n] = board.rx_nominal;
    watchdog_ns = 2.0e6;

    for (int n = 0; n < 4; n++) begin
      board.station[n] = {board.random32()[15:0], board.random32()} & ~48'h0100_0000_0000;
      board.station_old[n] = 48'd0;
    end
    clocks_ready = 1;
  end

  // WATCHDOG
  initial begin
    wait (clocks_ready);
    #(watchdog_ns);
    board.fail("watchdog: the run did not end");
  end

  // CLOCK GENERATORS
  initial begin : core_clock
    real edge_ns;
    core_clk = 0;
    core_edges = 0;
    wait (clocks_ready);
    edge_ns = $realtime + core_period * (0.2 + 0.6 * board.random_unit());
    forever begin
      #(edge_ns - $realtime);
      core_clk = 1;
      core_edges++;
      edge_ns = edge_ns + core_period / 2.0;
      #(edge_ns - $realtime);
      core_clk = 0;
      edge_ns = edge_ns + core_period / 2.0;
    end
  end

  initial begin : transmit_clock
    real edge_ns;
    tx_clk = 0;
    wait (clocks_ready);
    edge_ns = $realtime + board.tx_period * (0.2 + 0.6 * board.random_unit());
    forever begin
      #(edge_ns - $realtime);
      tx_clk = 1;
      tx_cycles++;
      edge_ns = edge_ns + board.tx_period / 2.0;
      #(edge_ns - $realtime);
      tx_clk = 0;
      edge_ns = edge_ns + board.tx_period / 2.0;
    end
  end

  initial begin : ring_clock
    real edge_ns;
    ring_clk = 0;
    ring_rise_ns = 0.0;
    wait (clocks_ready);
    edge_ns = $realtime + ring_period * (0.2 + 0.6 * board.random_unit());
    forever begin
      #(edge_ns - $realtime);
      ring_clk = 1;
      ring_rise_ns = $realtime;
      edge_ns = edge_ns + ring_period / 2.0;
      #(edge_ns - $realtime);
      ring_clk = 0;
      edge_ns = edge_ns + ring_period / 2.0;
    end
  end

  // RESET PORT CHECKS
  // Outputs are judged only after por_n has been low for a few cycles, so a random start state has been cleared.
  initial begin : reset_checks
    int low_cycles;
    low_cycles = 0;
    wait (clocks_ready);
    forever begin
      @(negedge core_clk);
      if (por_n === 1'b0) begin
        low_cycles++;
      end else begin
        low_cycles = 0;
      end
      reset_settled = (low_cycles >= 8);
      if (reset_settled) begin
        if (s_axis_tready === 1'b1) board.fail("s_axis_tready high while por_n is low");
        if (m_axis_tvalid === 1'b1) board.fail("m_axis_tvalid high while por_n is low");
        if (rr_out_valid === 1'b1) board.fail("rr_out_valid high while por_n is low");
      end
    end
  end
















  // RECEIVE LINE DRIVERS AND TRANSMIT LINE MONITORS
  for (genvar line = 0; line < 4; line++) begin : g_line

    initial begin : rx_clock
      real edge_ns;
      rx_clk[line] = 0;
      wait (clocks_ready);
      edge_ns = $realtime + rx_period[line] * (0.1 + 0.8 * board.random_unit());
      forever begin
        if (!rx_running[line]) begin
          wait (rx_running[line]);
          edge_ns = $realtime + rx_period[line] * (0.1 + 0.9 * board.random_unit());
        end
        #(edge_ns - $realtime);
        rx_clk[line] = 1;
        rx_rise_ns[line] = $realtime;
        edge_ns = edge_ns + rx_period[line] / 2.0;
        #(edge_ns - $realtime);
        rx_clk[line] = 0;
        edge_ns = edge_ns + rx_period[line] / 2.0;
      end
    end

    initial begin : rx_driver
      tb_frame frame;
      int      index;
      int      idle_run;
      real     capture_ns;
      frame = null;
      index = 0;
      idle_run = 0;
      rxd[line] = 8'h00;
      rx_ctl[line] = LINE_IDLE;
      wait (clocks_ready);
      forever begin
        @(negedge rx_clk[line]);
        capture_ns = $realtime + rx_period[line] / 2.0;

        // restart after a clock stop
        // The cut frame is given an end time here. Without one it looks still in flight at rxd, and the wait for
        // pending transit frames after a clock stop never ends.
        if (rx_flush[line]) begin
          rx_flush[line] = 0;
          if (frame != null) begin
            frame.may_lose = 1;
            frame.last_in_ns = capture_ns;
            frame = null;
          end
        end

        // next frame
        if (frame == null && board.rx_queue[line].size() > 0) begin
          if (idle_run >= board.rx_queue[line][0].gap && capture_ns >= board.rx_queue[line][0].start_after_ns) begin
            frame = board.rx_queue[line].pop_front();
            index = 0;
            frame.started = 1;
            frame.first_in_ns = capture_ns;
            frame.down_at_start = rx_down[line];
            if (capture_ns < rx_restart_ns[line] + 512.0 * board.rx_nominal) frame.may_lose = 1;
            if (capture_ns < copy_restart_ns[line] + 512.0 * board.rx_nominal) frame.copy_may_lose = 1;
          end
        end

        if (frame == null) begin
          rx_ctl[line] = LINE_IDLE;
          rxd[line] = 8'h00;
          idle_run++;
        end else if (frame.cut_kind == CUT_IDLE && index == frame.cut_at) begin
          rx_ctl[line] = LINE_IDLE;
          rxd[line] = 8'h00;
          idle_run = 1;
          frame.last_in_ns = capture_ns;
          frame = null;
        end else begin
          rxd[line] = frame.data[index];
          idle_run = 0;
          if (index == frame.data.size() - 1) begin
            rx_ctl[line] = (frame.cut_kind == CUT_ABORT) ? LINE_ABORT : LINE_LAST;
            frame.last_in_ns = capture_ns;
            if (frame.down_at_start && rx_down[line]) begin
              frame.to_wire = 0;
              frame.to_client = 0;
              frame.may_lose = 0;
            end
            frame = null;
          end else begin
            rx_ctl[line] = LINE_DATA;
            index++;
          end
        end
      end
    end

    always @(posedge tx_fwd[line]) begin
      if ($realtime - tx_rise_ns[line] > 2.0 * board.tx_period) begin
        tx_resume_ns[line] = $realtime;
        tx_resume_phase_ns[line] = $realtime - rx_rise_ns[line];
      end
      tx_rise_ns[line] = $realtime;
    end

    // OUTPUT TIMING
    // txd and tx_ctl may move from 0 to 5.8 ns after the rising edge of rN_tx_clk. A change in the same time step
    // as the edge can be seen before the edge itself, a whole period after the last one.
    always @(txd[line] or tx_ctl[line]) begin
      real since;
      since = $realtime - tx_rise_ns[line];
      if (phase_check && por_n === 1'b1 && since > 5.8 && since < board.tx_period - 0.01) begin
        board.fail($sformatf("r%0d_txd changed %0.2f ns after the rising edge of r%0d_tx_clk", line, since, line));
      end
    end

    // The wire is judged from the first idle byte after por_n has been low and released, and is dropped again
    // while por_n is low, because before that the pin registers may hold any value.
    initial begin : wire_monitor
      bytes_t buffer;
      real    first_ns;
      bit     reset_seen;
      bit     armed;
      int     frame_class;
      frame_class = -1;
      first_ns = 0.0;
      reset_seen = 0;
      armed = 0;
      buffer.delete();
      wait (clocks_ready);
      forever begin
        @(negedge tx_fwd[line]);
        if (wire_flush[line]) begin
          wire_flush[line] = 0;
          buffer.delete();
        end
        if (por_n !== 1'b1) begin
          reset_seen = (por_n === 1'b0);
          armed = 0;
          buffer.delete();
          continue;
        end
        if (!armed) begin
          armed = reset_seen && (tx_ctl[line] === LINE_IDLE);
          continue;
        end
        if ($isunknown(tx_ctl[line])) board.fail($sformatf("r%0d_tx_ctl unknown", line));
        if (tx_reset_hold[line] && tx_ctl[line] !== LINE_IDLE) begin
          board.fail($sformatf("r%0d_tx_ctl not idle while the transmit domain is in reset", line));
        end
        if (tx_ctl[line] !== LINE_IDLE) wire_byte_total[line]++;
        if (tx_ctl[line] === LINE_IDLE) begin
          if (buffer.size() > 0) board.wire_frame_done(line, buffer, CUT_IDLE, first_ns);
          buffer.delete();
        end else begin
          if (buffer.size() == 0) first_ns = tx_rise_ns[line];
          buffer.push_back(txd[line]);

          // class bytes as they leave, from byte 1 of a data frame
          if (buffer.size() == 2) begin
            frame_class = (buffer[1][5:4] == TYPE_DATA) ? int'(buffer[1][3:2]) : -1;
            if (frame_class >= 0) wire_sent_bytes[line][frame_class] += 2;
          end else if (buffer.size() > 2 && frame_class >= 0) begin
            wire_sent_bytes[line][frame_class]++;
          end
          if (buffer.size() == 22) wire_tag_now[line] = payload_tag(buffer);

          if (tx_ctl[line] !== LINE_DATA) begin
            board.wire_frame_done(line, buffer, (tx_ctl[line] === LINE_ABORT) ? CUT_ABORT : CUT_NONE, first_ns);
            buffer.delete();
          end
        end
        if (buffer.size() == 0) begin
          frame_class = -1;
          wire_tag_now[line] = 0;
        end
      end
    end

  end



  // CLIENT EGRESS
  bytes_t egress_buffer [4];
  int     egress_open;
  int     egress_span_cycles;
  int     egress_span_beats;
  int     egress_beats;                 // accepted since por_n rose

  initial begin : egress_monitor
    int tid;
    bit beat;
    bit reset_seen;
    reset_seen = 0;
    egress_open = 0;
    egress_span_cycles = 0;
    egress_span_beats = 0;
    egress_beats = 0;
    m_axis_tready = 1'b0;
    wait (clocks_ready);
    forever begin
      @(negedge core_clk);
      if (egress_hold) m_axis_tready = 1'b0;
      else m_axis_tready = (egress_ready_mode == 0) ? 1'b1 : board.random32()[0];
      if (egress_flush) begin
        egress_flush = 0;
        for (int i = 0; i < 4; i++) egress_buffer[i].delete();
        egress_open = 0;
        egress_span_cycles = 0;
        egress_span_beats = 0;
      end
      #0.1;
      if (por_n === 1'b0) reset_seen = 1;
      if (!reset_seen || por_n !== 1'b1) begin
        for (int i = 0; i < 4; i++) egress_buffer[i].delete();
        egress_open = 0;
        egress_beats = 0;
        continue;
      end
      beat = (m_axis_tvalid === 1'b1) && m_axis_tready;
      if (egress_open > 0 || beat) begin
        egress_span_cycles++;
      end
      if (beat) begin
        egress_span_beats++;
        egress_beats++;
        tid = m_axis_tid;
        if ($isunknown(m_axis_tid) || $isunknown(m_axis_tkeep) || $isunknown(m_axis_tlast)) board.fail("m_axis control unknown with tvalid");
        if (egress_buffer[tid].size() == 0) egress_open++;
        if (!m_axis_tlast && m_axis_tkeep != 8'hFF) board.fail($sformatf("m_axis tid %0d: tkeep %02h before the last beat", tid, m_axis_tkeep));
        if (m_axis_tlast && (m_axis_tkeep == 8'h00 || ((m_axis_tkeep + 8'd1) & m_axis_tkeep) != 8'h00)) begin
          board.fail($sformatf("m_axis tid %0d: last tkeep %02h not contiguous from byte 0", tid, m_axis_tkeep));
        end
        for (int i = 0; i < 8; i++) begin
          if (m_axis_tkeep[i]) egress_buffer[tid].push_back(m_axis_tdata[8*i +: 8]);
        end
        if (egress_buffer[tid].size() > LENGTH_MAX) board.fail($sformatf("m_axis tid %0d: frame longer than %0d bytes", tid, LENGTH_MAX));
        if (m_axis_tlast) begin
          board.client_frame_done(tid, egress_buffer[tid]);
          egress_buffer[tid].delete();
          egress_open--;
          if (egress_open == 0) begin
            if (burst_measure && egress_measure && egress_ready_mode == 0 && egress_span_cycles > 0) begin
              int permille;
              permille = egress_span_beats * 1000 / egress_span_cycles;
              if (permille < egress_min_permille) egress_min_permille = permille;
              egress_spans_measured++;
            end
            egress_span_cycles = 0;
            egress_span_beats = 0;
          end
        end
      end
    end
  end

  // CLIENT INGRESS
  int      ingress_rotate;
  tb_frame urgent_unsent [4][$];   // started while s_axis_send was 0: stored, or discarded and counted

  initial begin : ingress_driver
    tb_frame frame;
    int      beat;
    int      beats;
    int      presented;
    int      stall_run;
    int      send_index;
    frame = null;
    beat = 0;
    beats = 0;
    presented = 0;
    stall_run = 0;
    send_index = 0;
    ingress_rotate = 0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 64'd0;
    s_axis_tkeep = 8'd0;
    s_axis_tlast = 1'b0;
    s_axis_tdest = 2'd0;
    s_axis_tuser = 2'd0;
    wait (clocks_ready);
    forever begin
      @(negedge core_clk);

      // A client restarts its frame after por_n: the part already taken is lost.
      if (ingress_flush) begin
        ingress_flush = 0;
        if (frame != null && beat > 0) begin
          frame.may_lose = 1;
          frame = null;
          beat = 0;
          presented = 0;
        end
      end

      // next frame: urgent ones first, then round robin over ringlets
      if (frame == null && board.client_urgent.size() > 0) begin
        frame = board.client_urgent.pop_front();
      end
      if (frame == null) begin
        for (int k = 0; k < 4 && frame == null; k++) begin
          int r;
          r = (ingress_rotate + k) % 4;
          // The first frame whose region has room, so a full region holds back only its own class.
          for (int i = 0; i < board.client_queue[r].size() && frame == null; i++) begin
            if (!client_respect_send[r] || s_axis_send[4 * r + region_of_class(board.client_queue[r][i].sc)] === 1'b1) begin
              frame = board.client_queue[r][i];
              board.client_queue[r].delete(i);
              ingress_rotate = (r + 1) % 4;
            end
          end
        end
      end
      if (frame != null && beat == 0 && presented == 0) begin
        beats = (frame.data.size() + 7) / 8;
        frame.started = 1;
      end

      // present the beat
      if (frame == null) begin
        s_axis_tvalid = 1'b0;
        stall_run = 0;
      end else begin
        s_axis_tvalid = 1'b1;
        s_axis_tdest = frame.ringlet[1:0];
        s_axis_tuser = frame.sc[1:0];
        s_axis_tlast = (beat == beats - 1);
        s_axis_tdata = 64'd0;
        s_axis_tkeep = 8'd0;
        for (int i = 0; i < 8; i++) begin
          if (8 * beat + i < frame.data.size()) begin
            s_axis_tdata[8*i +: 8] = frame.data[8 * beat + i];
            s_axis_tkeep[i] = 1'b1;
          end
        end
        presented++;
        // release 1.1: four regions, send bit 4N + r
        send_index = 4 * frame.ringlet + region_of_class(frame.sc);
        #0.1;
        if (s_axis_tready === 1'b1) begin
          if (beat == 0) begin
            frame.sent_with_send = (s_axis_send[send_index] === 1'b1);
            frame.accepted = 1;
            frame.first_in_ns = $realtime;
            frame.seq = board.next_seq[frame.ringlet][frame.stream];
            board.next_seq[frame.ringlet][frame.stream]++;
            if (!frame.sent_with_send) begin
              frame.may_lose = 1;
              urgent_unsent[frame.ringlet].push_back(frame);
            end
            if (board.trace) begin
              $display("%0.1f client r%0d sc %0d tag %0d %0d bytes, send %04h", $realtime, frame.ringlet, frame.sc,
                       frame.tag, frame.data.size(), s_axis_send);
            end
          end
          stall_run = 0;
          beat++;
          if (beat == beats) begin
            frame.last_in_ns = $realtime;
            if (burst_measure) begin
              int permille;
              permille = beats * 1000 / presented;
              if (permille < ingress_min_permille) ingress_min_permille = permille;
              ingress_frames_measured++;
            end
            frame = null;
            beat = 0;
            presented = 0;
          end
        end else begin
          stall_run++;
          if (stall_check && stall_run > stall_limit) begin
            board.fail($sformatf("s_axis_tready low for %0d cycles with a frame for ringlet %0d", stall_run, frame.ringlet));
          end
        end
      end
    end
  end


  initial begin : background
    wait (clocks_ready);
    forever begin
      @(negedge tx_clk);
      for (int n = 0; n < 4; n++) begin
        if (background_rx[n] != 0 && board.rx_queue[n].size() < 2) begin
          tb_frame f;
          if (background_rx[n] == 1) begin
            f = board.mixed_rx_frame(n, 64);
          end else if (background_rx[n] == 3) begin
            f = board.make_rx_frame(n, board.random_range(64, 200), KIND_TRANSIT, (board.random32() % 2 == 0) ? CLASS_B : CLASS_C);
            f.gap = f.data.size() * transit_gap_permille[n] / 1000;
          end else begin
            f = board.mixed_rx_frame(n, board.random_range(24, 200));
            f.gap = board.random_range(0, 12);
          end
          board.inject_rx(f);
        end
        if (a0_feed[n] && board.client_queue[n].size() < 3) begin
          board.push_add(board.make_add_frame(n, board.random_range(24, 26), CLASS_A0));
        end
        if (background_add[n] != 0 && board.client_queue[n].size() < 2) begin
          background_count[n]++;
          if (background_add[n] == 2 && background_count[n] % 16 == 5) begin
            board.push_add(board.make_add_frame(n, LENGTH_MAX, CLASS_C));
          end else begin
            board.push_add(board.make_add_frame(n, 64, CLASS_C));
          end
        end
      end
    end
  end

  // REGISTER RING
  longint      command_core_edges;      // core_clk edges up to the ring edge that sampled byte 0 of the last command

  initial begin : ring_monitor
    bit reset_seen;
    reset_seen = 0;
    ring_collect.delete();
    rr_in_valid = 1'b0;
    rr_in_data = 8'd0;
    wait (clocks_ready);
    forever begin
      @(negedge ring_clk);
      if (por_n === 1'b0) reset_seen = 1;
      if (!reset_seen || por_n !== 1'b1) begin
        ring_collect.delete();
        continue;
      end
      if (rr_out_valid === 1'b1) begin
        ring_collect.push_back(rr_out_data);
        if (ring_collect.size() == 6) begin
          ring_responses.push_back(ring_collect);
          ring_collect.delete();
        end
      end else if (ring_collect.size() != 0) begin
        board.fail($sformatf("rr_out: packet of %0d bytes, expected 6", ring_collect.size()));
      end
    end
  end

  function automatic int node_hop(input int node);
    return (node == NODE_TOP) ? 4 : 3 - node;
  endfunction

  task automatic ring_transfer(input logic [7:0] head, input logic [7:0] address, input logic [31:0] data,
                           output int status, output logic [31:0] read_data);
    bytes_t packet;
    bytes_t response;
    int     waited;
    ring_responses.delete();
    packet = '{head, address, data[31:24], data[23:16], data[15:8], data[7:0]};
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      rr_in_valid = 1'b1;
      rr_in_data = packet[i];
      if (i == 0) begin
        fork
          begin
            #(ring_period / 2.0);
            command_core_edges = core_edges;
          end
        join_none
      end
    end
    @(negedge ring_clk);
    rr_in_valid = 1'b0;
    rr_in_data = 8'd0;
    waited = 0;
    while (ring_responses.size() == 0 && waited < 600) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_responses.size() == 0) begin
      board.fail($sformatf("register ring: no response to %02h %02h", head, address));
      status = STATUS_TIMEOUT;
      read_data = 32'd0;
    end else begin
      response = ring_responses.pop_front();
      if (response[0][7:6] != 2'b11) board.fail($sformatf("register ring: response op %0d, expected 3", response[0][7:6]));
      if (response[1] != address) board.fail($sformatf("register ring: response address %02h, expected %02h", response[1], address));
      status = response[0][1:0];
      read_data = {response[2], response[3], response[4], response[5]};
      if (head[7:6] == 2'b10 && status == STATUS_OK && read_data != data) begin
        board.fail($sformatf("register ring: write response data %08h, expected %08h", read_data, data));
      end
    end
  endtask


  // One command at a time goes round; callers queue their commands here so the transfer code exists once.
  logic [7:0]  ring_queue_head [$];
  logic [7:0]  ring_queue_address [$];
  logic [31:0] ring_queue_data [$];
  int          ring_issued;
  int          ring_completed;
  int          ring_result_status [int];
  logic [31:0] ring_result_data [int];

  initial begin : ring_server
    logic [7:0]  head;
    logic [7:0]  address;
    logic [31:0] data;
    int          status;
    logic [31:0] read_data;
    ring_issued = 0;
    ring_completed = 0;
    wait (clocks_ready);
    forever begin
      wait (ring_queue_head.size() > 0);
      head = ring_queue_head.pop_front();
      address = ring_queue_address.pop_front();
      data = ring_queue_data.pop_front();
      ring_transfer(head, address, data, status, read_data);
      ring_result_status[ring_completed] = status;
      ring_result_data[ring_completed] = read_data;
      ring_completed++;
    end
  end

  task automatic ring_send(input logic [7:0] head, input logic [7:0] address, input logic [31:0] data,
                           output int status, output logic [31:0] read_data);
    int id;
    id = ring_issued;
    ring_issued++;
    ring_queue_head.push_back(head);
    ring_queue_address.push_back(address);
    ring_queue_data.push_back(data);
    // Each caller gets its own copy of this task in a Verilator build, and a wait on a comparison with the copy's id
    // is then an event of its own, tested in every time step. A wait on the count itself is one event for all.
    while (ring_completed <= id) @(ring_completed);
    status = ring_result_status[id];
    read_data = ring_result_data[id];
    ring_result_status.delete(id);
    ring_result_data.delete(id);
  endtask

  task automatic ring_access(input int node, input bit write, input logic [7:0] address, input logic [31:0] data,
                             output int status, output logic [31:0] read_data);
    logic [7:0] head;
    head = {write ? 2'b10 : 2'b01, 3'(node_hop(node)), 3'b000};
    ring_send(head, address, data, status, read_data);
  endtask

  // A domain answers status 01 while an earlier write is being loaded into it, so plain accesses retry for a while.
  task automatic reg_read(input int node, input logic [7:0] address, output logic [31:0] data);
    int status;
    int tries;
    tries = 0;
    do begin
      ring_access(node, 0, address, 32'd0, status, data);
      tries++;
    end while (status == STATUS_RESET && tries < 50 && !board.failed);
    if (status != STATUS_OK) board.fail($sformatf("read of node %0d register %02h answered status %0d", node, address, status));
  endtask

  task automatic reg_write(input int node, input logic [7:0] address, input logic [31:0] data);
    int          status;
    int          tries;
    logic [31:0] echo;
    tries = 0;
    do begin
      ring_access(node, 1, address, data, status, echo);
      tries++;
    end while (status == STATUS_RESET && tries < 50 && !board.failed);
    if (status != STATUS_OK) board.fail($sformatf("write of node %0d register %02h answered status %0d", node, address, status));
  endtask

  // Waits for a domain reset to show at the ring node as status 01.
  task automatic wait_reset_seen(input int node, input logic [7:0] address);
    int          status;
    int          tries;
    logic [31:0] data;
    tries = 0;
    do begin
      ring_access(node, 0, address, 32'd0, status, data);
      tries++;
      if (status != STATUS_OK && status != STATUS_RESET) begin
        board.fail($sformatf("node %0d register %02h answered status %0d during a reset", node, address, status));
      end
    end while (status != STATUS_RESET && tries < 20 && !board.failed);
    if (status != STATUS_RESET) board.fail($sformatf("node %0d register %02h still answers OK after its domain reset was requested", node, address));
  endtask

  task automatic reg_expect(input int node, input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    reg_read(node, address, data);
    if ((data & mask) != (value & mask)) begin
      board.fail($sformatf("node %0d register %02h reads %08h, expected %08h", node, address, data, value));
    end
  endtask

  // Reads a domain register from the first ring cycle after a reset: errors are allowed, but the first OK must carry
  // the programmed value.
  task automatic read_after_reset(input int node, input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask);
    int          status;
    logic [31:0] data;
    real         deadline;
    deadline = $realtime + 40000.0;
    do begin
      ring_access(node, 0, address, 32'd0, status, data);
      if (status != STATUS_OK && status != STATUS_RESET) begin
        board.fail($sformatf("node %0d register %02h answered status %0d after a reset", node, address, status));
      end
      if ($realtime > deadline) board.fail($sformatf("node %0d register %02h still in reset 40 us after its release", node, address));
    end while (status != STATUS_OK && !board.failed);
    if ((data & mask) != (value & mask)) begin
      board.fail($sformatf("node %0d register %02h reads %08h after a reset, expected the programmed %08h", node, address, data, value));
    end
  endtask

  task automatic expect_status(input int node, input bit write, input logic [7:0] address, input logic [31:0] data, input int expected);
    int          status;
    logic [31:0] read_data;
    ring_access(node, write, address, data, status, read_data);
    if (status != expected) begin
      board.fail($sformatf("node %0d register %02h answered status %0d, expected %0d", node, address, status, expected));
    end
  endtask

  // REGION_Rn: [8:0] A0, [18:10] A1 and [28:20] B words, C the rest of 512
  function automatic logic [31:0] region_word(input int a0, input int a1, input int b);
    return {3'd0, 9'(b), 1'b0, 9'(a1), 1'b0, 9'(a0)};
  endfunction

  // BRING-UP AND CONFIGURATION
  task automatic wait_ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_loaded(input int n);
    logic [31:0] data;
    real         deadline;
    deadline = $realtime + 40000.0;
    do begin
      reg_read(n, REG_STATUS, data);
      if ($realtime > deadline) board.fail($sformatf("ringlet %0d domains not loaded 40 us after reset (status %08h)", n, data));
    end while (data[2:0] != 3'b111 && !board.failed);
  endtask

  task automatic program_station(input int n);
    reg_write(n, REG_STATION_LO, board.station[n][31:0]);
    reg_write(n, REG_STATION_HI, {16'd0, board.station[n][47:32]});
  endtask

  task automatic program_ringlet(input int n, input bit fair_enable);
    program_station(n);
    reg_write(n, REG_TX_CTRL, {30'd0, fair_enable, board.ringlet_id[n]});
    wait_loaded(n);
  endtask

  task automatic por_pulse(input real low_ns);
    por_n = 1'b0;
    #(low_ns);
    por_n = 1'b1;
  endtask

  task automatic bring_up(input bit fair_enable);
    logic [31:0] data;
    for (int n = 0; n < 4; n++) los[n] = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 20'd0;
    por_n = 1'b0;
    wait (clocks_ready);
    #(20.0 * ring_period);
    por_n = 1'b1;
    wait_ring_cycles(4);
    for (int n = 0; n < 4; n++) program_ringlet(n, fair_enable);
    wait_ring_cycles(16);
    #(2000.0);
    for (int n = 0; n < 4; n++) board.fair_relaxed[n] = 0;
  endtask


  task automatic wait_delivered(input real timeout_ns);
    tb_frame first;
    real     deadline;
    int      count;
    deadline = $realtime + timeout_ns;
    count = board.undelivered(first);
    while (count > 0 && $realtime < deadline) begin
      #(1000.0);
      count = board.undelivered(first);
    end
    if (count > 0) begin
      foreach (board.frame_by_tag[tag]) begin
        tb_frame g;
        g = board.frame_by_tag[tag];
        if (!g.may_lose && ((g.to_wire && !g.seen_wire) || (g.to_client && !g.seen_client && !g.copy_may_lose))) begin
          $display("lost: tag %0d ringlet %0d, %0d bytes, %s, first byte in or accepted at %0.1f ns", g.tag, g.ringlet,
                   g.data.size(), g.from_client ? "client add" : (g.to_wire && !g.seen_wire) ? "received, for the wire" : "received, for the client",
                   g.first_in_ns);
        end
      end
      board.fail($sformatf("%0d frames lost, first tag %0d of ringlet %0d, %0d bytes, %s%s, first byte in at %0.1f ns", count,
                     first.tag, first.ringlet, first.data.size(), first.from_client ? "client add" : "received",
                     (first.to_wire && !first.seen_wire) ? " for the wire" : " for the client", first.first_in_ns));
    end
  endtask



  task automatic pass();
    int sent_wire;
    int sent_client;
    int excused;
    sent_wire = 0;
    sent_client = 0;
    excused = 0;
    if (board.failed) return;
    if (board.duplicate_total > 0) begin
      board.fail($sformatf("%0d frames delivered twice", board.duplicate_total));
      return;
    end
    foreach (board.frame_by_tag[tag]) begin
      tb_frame f;
      f = board.frame_by_tag[tag];
      if (f.seen_wire) sent_wire++;
      if (f.seen_client) sent_client++;
      if (f.started && (f.may_lose || f.copy_may_lose) && ((f.to_wire && !f.seen_wire) || (f.to_client && !f.seen_client))) excused++;
    end
    $display("checked %0d frames on the wire and %0d at m_axis; %0d lost where a reset or restart allows it",
             sent_wire, sent_client, excused);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic settle_traffic(input real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    for (int n = 0; n < 4; n++) begin
      background_rx[n] = 0;
      background_add[n] = 0;
    end
    while ($realtime < deadline) begin
      bit busy;
      busy = (board.client_urgent.size() > 0) || s_axis_tvalid;
      for (int n = 0; n < 4; n++) busy = busy || board.rx_queue[n].size() > 0 || board.client_queue[n].size() > 0;
      if (!busy) break;
      #(200.0);
    end
  endtask

  // TEST: SUSTAINED WORKLOAD
  task automatic test_workload();
    longint start_bytes [4];
    longint start_cycle;
    int     line_min;
    phase_check = 1;
    bring_up(1);
    // Class C only: a small class B region leaves C room for a longest frame and a queue of short ones. The
    // regions follow release 1.1's three boundaries.
    reg_write(NODE_TOP, REG_MAX_LEN_AB, {5'd0, 11'd256, 5'd0, 11'd512});
    for (int n = 0; n < 4; n++) reg_write(NODE_TOP, REG_REGION + n, region_word(65, 33, 33));
    wait_ring_cycles(32);

    burst_measure = 1;
    for (int n = 0; n < 4; n++) begin
      background_rx[n] = 1;
      background_add[n] = 1;
    end

    // window
    repeat (600) @(posedge tx_clk);
    start_cycle = tx_cycles;
    for (int n = 0; n < 4; n++) start_bytes[n] = wire_byte_total[n];
    repeat (2000) @(posedge tx_clk);
    line_min = 1000;
    for (int n = 0; n < 4; n++) begin
      int permille;
      permille = int'((wire_byte_total[n] - start_bytes[n]) * 1000 / (tx_cycles - start_cycle));
      $display("ringlet %0d: %0d bytes in %0d tx clocks, %0d fairness frames", n, wire_byte_total[n] - start_bytes[n],
               tx_cycles - start_cycle, board.wire_fair_frames[n]);
      if (permille < line_min) line_min = permille;
    end
    $display("FIGURE line_permille %0d", line_min);

    // longest adds to ringlets that keep adding and forwarding
    for (int n = 0; n < 4; n++) begin
      tb_frame f;
      f = board.make_add_frame(n, LENGTH_MAX, CLASS_C);
      board.push_add(f);
    end
    repeat (600) @(posedge tx_clk);

    // longest copied frames for the egress figure
    // Each copied frame costs m_axis a read cycle for its length word, so short copies that follow one another
    // cannot leave one beat a cycle. The egress figure is taken on the longest copies alone.
    settle_traffic(40000.0);
    egress_measure = 1;
    for (int n = 0; n < 4; n++) board.inject_rx(board.make_rx_frame(n, LENGTH_MAX, KIND_COPY, CLASS_C));
    wait_delivered(60000.0);
    if (ingress_frames_measured == 0 || egress_spans_measured == 0) board.fail("no client burst was measured");
    $display("ingress least %0d permille over %0d frames, egress least %0d permille over %0d bursts",
             ingress_min_permille, ingress_frames_measured, egress_min_permille, egress_spans_measured);
    $display("FIGURE client_burst_permille %0d", (ingress_min_permille < egress_min_permille) ? ingress_min_permille : egress_min_permille);
    pass();
  endtask

  // TEST: CLASS A LATENCY WITH CLOCK OFFSET
  task automatic test_latency();
    int lengths [3] = '{24, 301, LENGTH_MAX};
    // With fairness off every ringlet advertises the full rate.
    for (int n = 0; n < 4; n++) board.rate_full[n] = 1;
    phase_check = 1;
    bring_up(0);
    board.latency_on = 1;

    // receive clocks 100 ppm slow on ringlets 0 and 2, 100 ppm fast on 1 and 3
    for (int n = 0; n < 4; n++) rx_period[n] = board.rx_nominal * ((n % 2 == 0) ? 1.0001 : 0.9999);
    for (int n = 0; n < 4; n++) begin
      foreach (lengths[i]) begin
        tb_frame f;
        f = board.make_rx_frame(n, lengths[i], KIND_TRANSIT, (i % 2 == 0) ? CLASS_A0 : CLASS_A1);
        f.gap = 40;
        board.inject_rx(f);
      end
      for (int i = 0; i < 2; i++) board.inject_rx(board.make_rx_frame(n, LENGTH_MAX, KIND_TRANSIT, CLASS_A0));
    end
    wait_delivered(200000.0);
    if (board.latency_count == 0) board.fail("no class A latency was measured");
    $display("class A latency measured on %0d frames", board.latency_count);
    $display("FIGURE classa_latency_cycles %0d", int'($ceil(board.latency_max - 0.001)));
    if (board.latency_max > 32.0) board.fail($sformatf("class A latency %0.1f receive periods, over the target of 32", board.latency_max));
    for (int n = 0; n < 4; n++) begin
      if (board.wire_fair_frames[n] == 0) board.fail($sformatf("r%0d_txd: no fairness frame in the whole run", n));
      reg_expect(n, REG_TX_FAIR, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    end

    // class C adds held behind transit
    // Each 36-byte class C add is queued once a class A transit frame has started on r3_txd. The top writes the
    // descriptor and twelve words with its 16 credits, the staging takes the descriptor and two words and waits,
    // and the three credits they return let the top write the last six words. All 16 staging entries are then
    // full just before the frame starts. A frame takes 19 entries, so over four frames the read pointer stands at
    // every place modulo 4 at that moment.
    board.latency_on = 0;
    for (int i = 0; i < 4; i++) begin
      tb_frame transit;
      tb_frame held;
      transit = board.make_rx_frame(3, 160, KIND_TRANSIT, CLASS_A0);
      board.inject_rx(transit);
      while (wire_tag_now[3] != transit.tag && !transit.seen_wire && !board.failed) @(negedge core_clk);
      held = board.make_add_frame(3, 36, CLASS_C);
      board.push_add(held);
      while (!held.seen_wire && !board.failed) @(negedge core_clk);
    end
    wait_delivered(20000.0);

    // congestion by forward traffic
    // Ringlet 2 reserves half the line for class A0 and forwards class A1 frames back to back, with nothing added
    // and the STQ empty. The aged forward rate soon exceeds the unreserved half, and at that first congested
    // interval the local fair rate falls to the low-pass add rate, which is 0, and stays there.
    board.latency_on = 0;
    board.rate_full[3] = 0;
    reg_write(2, REG_RATE_A0, 32'h8000_0000);
    reg_write(2, REG_INTERVALS, {16'd128, 16'd128});
    reg_write(2, REG_TX_CTRL, {30'd0, 1'b1, board.ringlet_id[2]});
    for (int i = 0; i < 28; i++) board.inject_rx(board.make_rx_frame(2, 64, KIND_TRANSIT, CLASS_A1));
    #(14000.0);
    begin
      logic [31:0] data;
      reg_read(2, REG_TX_FAIR, data);
      if (data[15:0] != 16'h0000) board.fail($sformatf("ringlet 2 local fair rate %04h while forwarding above the unreserved rate, expected 0", data[15:0]));
      repeat (3 * 128) @(posedge tx_clk);
      if (board.wire_fair_rate[3] != 16'h0000) board.fail($sformatf("r3_txd: fairness frame rate %04h, expected ringlet 2's local fair rate 0", board.wire_fair_rate[3]));
    end
    wait_delivered(100000.0);
    pass();
  endtask

  // RECEIVE CLOCK STOP AND RESTART
  task automatic restart_checks(input int n, input bit longest);
    tb_frame f;
    // a frame exactly 512 periods after the restart, then strip and copy with the programmed station
    f = board.make_rx_frame(n, longest ? LENGTH_MAX : 200, KIND_TRANSIT, CLASS_C);
    f.start_after_ns = rx_restart_ns[n] + 512.0 * board.rx_nominal;
    board.inject_rx(f);
    board.inject_rx(board.make_rx_frame(n, 64, KIND_COPY, CLASS_C));
    board.inject_rx(board.make_rx_frame(n, 64, KIND_STRIP, CLASS_A0));
    board.inject_rx(board.make_rx_frame(n, 100, KIND_GROUP, CLASS_B));
    board.inject_rx(board.make_rx_frame(n, 64, KIND_TRANSIT, CLASS_A0));
  endtask

  task automatic rx_clock_stop(input int n);
    int        saved;
    tb_restart record;
    saved = background_rx[n];
    board.abort_ok[n]++;
    board.allow_loss_rx(n);
    record = new();
    record.ringlet = n;
    record.clock = "rx";
    record.stop_ns = $realtime;
    rx_running[n] = 0;
    rx_restart_ns[n] = 1.0e18;
    #(40.0 * board.random_unit());
    los[n] = 1'b1;
    #(500.0 + 1000.0 * board.random_unit());
    rx_flush[n] = 1;
    rx_running[n] = 1;
    repeat (4) @(posedge rx_clk[n]);
    #(rx_period[n] * board.random_unit());
    los[n] = 1'b0;
    rx_restart_ns[n] = $realtime;
    record.restart_ns = $realtime;
    record.phase_ns = $realtime - rx_rise_ns[n];
    restarts.push_back(record);
    abort_window_close(n);
    background_rx[n] = 0;
    forward_probe(n);
    restart_checks(n, 1);
    background_rx[n] = saved;
  endtask

  // OUT-OF-SERVICE CYCLE
  logic [3:0] oos_mask;

  // The core edge after which each ringlet's four s_axis_send bits (4N + r from release 1.1) are first seen high
  // after a low sample since send_watch_clear, sampled at the falling edge that follows it.
  longint     send_rise_edge [4];
  bit         send_low_seen [4];

  function automatic void send_watch_clear();
    for (int n = 0; n < 4; n++) begin
      send_rise_edge[n] = -1;
      send_low_seen[n] = 0;
    end
  endfunction

  initial begin : send_watch
    send_watch_clear();
    wait (clocks_ready);
    forever begin
      @(negedge core_clk);
      for (int n = 0; n < 4; n++) begin
        if (s_axis_send[4*n +: 4] !== 4'b1111) send_low_seen[n] = 1;
        else if (send_low_seen[n] && send_rise_edge[n] < 0) send_rise_edge[n] = core_edges;
      end
    end
  end

  task automatic wait_oos(input int n, input bit down);
    logic [31:0] data;
    real         deadline;
    deadline = $realtime + 40000.0;
    do begin
      reg_read(NODE_TOP, REG_OOS_STATUS, data);
      if ($realtime > deadline) begin
        board.fail($sformatf("out-of-service sequence of ringlet %0d did not finish (OOS_STATUS %08h)", n, data));
      end
    end while ((data[n] != down || data[4 + n]) && !board.failed);
  endtask

  // Out of service discards the rest of the add frame being sent and the frames queued in the add buffer, and
  // counts them. Only a frame that lay whole in the partition's staging (16 entries of two bytes) and had not
  // started may go uncounted, so an add frame cut on the wire means every lost frame was counted. None may reach
  // the wire once the ringlet is out.
  task automatic oos_discard_check(input int n, input int discards_before, input int aborts_before, input bit adds_only,
                                   input real restart_write_ns);
    int          lost;
    int          staged;
    int          counted;
    int          cut;
    string       note;
    logic [31:0] data;
    lost = 0;
    staged = 0;
    foreach (board.frame_by_tag[tag]) begin
      tb_frame f;
      f = board.frame_by_tag[tag];
      if (f.ringlet != n || !f.from_client || !f.accepted || f.discarded || f.first_in_ns > restart_write_ns) continue;
      if (f.seen_wire) begin
        if (f.wire_ns > oos_out_ns[n]) board.fail($sformatf("r%0d_txd: add frame tag %0d sent after the ringlet was out of service", n, tag));
        continue;
      end
      lost++;
      if (f.data.size() <= 32) staged++;
      f.discarded = 1;
      f.to_wire = 0;
    end
    reg_read(NODE_TOP, REG_ADD_DISCARDS + n, data);
    counted = int'(data[15:0]) - discards_before;
    cut = board.wire_abort_frames[n] - aborts_before;
    note = adds_only ? ", all of them adds" : "";
    $display("ringlet %0d out of service: %0d add frames lost, %0d counted, %0d frames cut on the wire%s", n, lost, counted, cut, note);
    if (counted > lost) begin
      board.fail($sformatf("ADD_DISCARDS_R%0d rose by %0d at out of service, but only %0d add frames were lost", n, counted, lost));
    end else if (adds_only && cut > 0 && counted != lost) begin
      board.fail($sformatf("ADD_DISCARDS_R%0d rose by %0d at out of service with a frame cut on the wire, but %0d add frames were lost",
                           n, counted, lost));
    end else if (lost - counted > staged) begin
      board.fail($sformatf("ADD_DISCARDS_R%0d rose by %0d at out of service, but %0d add frames were lost, %0d of them short enough to lie whole in the staging",
                           n, counted, lost, staged));
    end
  endtask

  // Short class A0 adds of ringlet n queued back to back, and the first of them on the wire. The OOS_REQ write that
  // follows reaches the partition while a later one is on the line, and each is short enough to lie whole in the
  // staging, so that one must still be sent to its end.
  tb_frame     aimed_adds [$];

  task automatic a0_on_line(input int n);
    real deadline;
    aimed_adds.delete();
    for (int k = 0; k < 6; k++) begin
      tb_frame f;
      f = board.make_add_frame(n, 28, CLASS_A0);
      f.may_lose = 1;
      board.push_add(f);
      aimed_adds.push_back(f);
    end
    deadline = $realtime + 20000.0;
    while (wire_tag_now[n] != aimed_adds[0].tag && !aimed_adds[0].seen_wire && !aimed_adds[0].wire_cut && !board.failed) begin
      if ($realtime > deadline) board.fail($sformatf("r%0d_txd: class A0 add tag %0d not on the wire 20 us after it was queued", n, aimed_adds[0].tag));
      @(negedge tx_clk);
    end
  endtask

  task automatic oos_cycle(input int n, input bit restart_checks_on, input bit aim_a0 = 0);
    int          saved_add;
    int          discards_before;
    int          aborts_before;
    bit          adds_only;
    real         restart_write_ns;
    longint      restart_edge;
    logic [31:0] data;
    tb_restart   record;
    saved_add = background_add[n];
    background_add[n] = 0;
    reg_read(NODE_TOP, REG_ADD_DISCARDS + n, data);
    discards_before = data[15:0];
    aborts_before = board.wire_abort_frames[n];
    while (board.client_queue[n].size() > 0) begin
      tb_frame g;
      g = board.client_queue[n].pop_front();
      g.to_wire = 0;
      g.may_lose = 1;
    end
    board.allow_loss_add(n, 0);
    board.allow_loss_rx(n);
    rx_restart_ns[n] = 1.0e18;
    board.abort_ok[n]++;
    record = new();
    record.ringlet = n;
    record.clock = "core_tx";
    record.stop_ns = $realtime;
    adds_only = (background_rx[n] == 0 && !transit_pending(n));
    oos_mask[n] = 1'b1;
    if (aim_a0) a0_on_line(n);
    if (board.trace) $display("%0.1f out of service r%0d", $realtime, n);
    reg_write(NODE_TOP, REG_OOS_REQ, {28'd0, oos_mask});
    board.allow_loss_add(n, 0);
    wait_oos(n, 1);
    oos_out_ns[n] = $realtime;
    rx_down[n] = 1;

    // The receive clock stops and comes back at a new phase while the ringlet is out, so the gated clocks restart
    // at a random phase against it.
    rx_running[n] = 0;
    rx_flush[n] = 1;
    #(1000.0 + 1000.0 * board.random_unit());
    rx_running[n] = 1;
    repeat (2) @(posedge rx_clk[n]);
    rx_down[n] = 0;
    oos_mask[n] = 1'b0;
    if (board.trace) $display("%0.1f back in service r%0d", $realtime, n);
    restart_write_ns = $realtime;
    send_watch_clear();
    reg_write(NODE_TOP, REG_OOS_REQ, {28'd0, oos_mask});
    restart_edge = command_core_edges;
    rx_restart_ns[n] = $realtime;
    record.restart_ns = $realtime;
    // The restart rule (design review, DR-7) forwards every frame whose first byte reaches the pins 512 or more
    // periods after the restart. The frame due at 512 periods is queued now: queued after the register reads
    // below, it reached the pins up to 11 periods late and the run read a late restart.
    // A quick cycle offers one short transit frame there, so that its row too reads the design and not the
    // traffic; the aimed cycles are followed by their own forward probe.
    if (restart_checks_on) begin
      restart_checks(n, 1);
    end else if (!aim_a0) begin
      tb_frame due;
      due = board.make_rx_frame(n, 64, KIND_TRANSIT, CLASS_C);
      due.start_after_ns = rx_restart_ns[n] + 512.0 * board.rx_nominal;
      board.inject_rx(due);
    end
    wait_oos(n, 0);

    // Counted from the ring edge that sampled byte 0 of the restart write.
    while (core_edges < restart_edge + 140) @(negedge core_clk);
    #1.0;
    if (send_rise_edge[n] < 0) begin
      board.fail($sformatf("s_axis_send of ringlet %0d not all 1 140 core edges after the restart write", n));
    end else if (send_rise_edge[n] - restart_edge < 128 || send_rise_edge[n] - restart_edge > 131) begin
      board.fail($sformatf("s_axis_send of ringlet %0d first 1 after the restart at core edge %0d, expected 128 to 131", n,
                           send_rise_edge[n] - restart_edge));
    end else begin
      $display("ringlet %0d restart: s_axis_send all 1 after core edge %0d of the OOS_REQ write", n, send_rise_edge[n] - restart_edge);
    end
    if (tx_resume_ns[n] < oos_out_ns[n]) board.fail($sformatf("r%0d_tx_clk did not stop and restart with the gated clocks", n));
    record.phase_ns = tx_resume_phase_ns[n];
    restarts.push_back(record);
    board.abort_ok[n]--;
    read_after_reset(n, REG_STATION_LO, board.station[n][31:0], 32'hFFFF_FFFF);
    oos_discard_check(n, discards_before, aborts_before, adds_only, restart_write_ns);
    if (aim_a0) begin
      int sent;
      int cut;
      sent = 0;
      cut = 0;
      foreach (aimed_adds[i]) begin
        sent += aimed_adds[i].seen_wire;
        cut += aimed_adds[i].wire_cut;
      end
      $display("ringlet %0d out of service behind class A0 adds: %0d of %0d sent whole, %0d cut", n, sent, aimed_adds.size(), cut);
      if (sent == aimed_adds.size()) begin
        board.fail($sformatf("bench: all %0d class A0 adds of ringlet %0d left before it went out of service", sent, n));
      end
    end
    background_add[n] = saved_add;
  endtask

  // A received frame of the ringlet may still be on its wire.
  function automatic bit transit_pending(input int n);
    if (board.rx_queue[n].size() > 0) return 1;
    foreach (board.frame_by_tag[tag]) begin
      tb_frame f;
      f = board.frame_by_tag[tag];
      if (f.ringlet != n || f.from_client || !f.started || !f.to_wire || f.seen_wire) continue;
      if (!f.may_lose || f.last_in_ns == 0.0 || $realtime - f.last_in_ns < 5000.0) return 1;
    end
    return 0;
  endfunction

  // Short transit frames every 64 periods from the restart on, until one is forwarded. The one at 512 periods is
  // due on the wire, so the probe ends by then at the latest.
  task automatic forward_probe(input int n);
    tb_frame probes [$];
    bit      forwarded;
    for (int k = 0; k <= 8; k++) begin
      tb_frame f;
      f = board.make_rx_frame(n, 24, KIND_TRANSIT, CLASS_A0);
      f.start_after_ns = rx_restart_ns[n] + 64.0 * real'(k) * board.rx_nominal;
      board.inject_rx(f);
      probes.push_back(f);
    end
    do begin
      #(200.0);
      forwarded = 0;
      foreach (probes[i]) forwarded |= probes[i].seen_wire;
    end while (!forwarded && !probes[8].started);
    while (board.rx_queue[n].size() > 0) begin
      tb_frame f;
      f = board.rx_queue[n].pop_back();
      f.to_wire = 0;
      f.may_lose = 1;
    end
    while (transit_pending(n)) #(200.0);
  endtask

  // One line per stop, then a failure for any frame lost or sent twice on the ringlets that kept running.
  task automatic restart_report(input real timeout_ns);
    tb_frame first;
    real     deadline;
    int      bad;
    deadline = $realtime + timeout_ns;
    while (board.undelivered(first) > 0 && $realtime < deadline) #(1000.0);
    if (restarts.size() == 0) board.fail("no clock stop or restart was recorded");
    bad = 0;
    foreach (restarts[i]) begin
      int  checked;
      int  lost;
      int  duplicated;
      real forward;
      board.restart_counts(restarts[i], checked, lost, duplicated, forward);
      $display("RESTART ringlet=%0d clock=%s phase_ns=%0.2f frames_checked=%0d lost=%0d duplicated=%0d forward_periods=%0d",
               restarts[i].ringlet, restarts[i].clock, restarts[i].phase_ns, checked, lost, duplicated, $rtoi(forward));
      if (lost > 0 || duplicated > 0) bad++;
      if (checked == 0) board.fail($sformatf("no frame of the running ringlets was checked across the restart of ringlet %0d", restarts[i].ringlet));
      if (forward < 0.0) board.fail($sformatf("ringlet %0d forwarded no frame after its restart", restarts[i].ringlet));
    end
    if (bad > 0) board.fail($sformatf("%0d restarts lost or duplicated frames of the running ringlets", bad));
  endtask

  // TEST: CLOCK STOP AND RESTART UNDER TRAFFIC
  task automatic test_clock_stop();
    int order [4];
    board.defer_duplicates = 1;
    bring_up(1);
    oos_mask = 4'd0;
    for (int n = 0; n < 4; n++) begin
      background_rx[n] = 2;
      background_add[n] = 1;
      order[n] = n;
    end
    for (int i = 3; i > 0; i--) begin
      int j;
      int t;
      j = board.random_range(0, i);
      t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    #(3000.0);
    foreach (order[i]) begin
      #(500.0 + 2000.0 * board.random_unit());
      rx_clock_stop(order[i]);
      #(500.0 + 2000.0 * board.random_unit());
      oos_cycle(order[i], 1);
    end
    #(10000.0);
    settle_traffic(40000.0);
    restart_report(100000.0);
    wait_delivered(100000.0);
    for (int n = 0; n < 4; n++) reg_expect(n, REG_STATION_HI, {16'd0, board.station[n][47:32]}, 32'h0000_FFFF);
    pass();
  endtask

  // TEST: EACH RESET DOMAIN ALONE IN MID-TRAFFIC
  task automatic domain_reset(input int n, input int domain);
    logic [7:0]  address;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] soft_bits;
    int          event_id;
    tb_frame     f;
    board.loss_events++;
    event_id = board.loss_events;
    board.ringlet_event[n] = event_id;
    case (domain)
      0: begin address = REG_STATION_LO; value = board.station[n][31:0]; mask = 32'hFFFF_FFFF; end
      1: begin address = REG_CORE_CTRL; value = 32'd1; mask = 32'h1; end
      default: begin address = REG_TX_CTRL; value = {30'd0, 1'b1, board.ringlet_id[n]}; mask = 32'h3; end
    endcase
    soft_bits = 32'd1 << (4 * domain + n);
    if (board.trace) $display("%0.1f soft reset r%0d domain %0d", $realtime, n, domain);

    // what a reset of this domain may lose
    if (domain == 0) begin
      board.abort_ok[n]++;
      board.allow_loss_rx(n);
      rx_restart_ns[n] = 1.0e18;
    end
    if (domain == 1) begin
      board.abort_ok[n]++;
      foreach (board.frame_by_tag[tag]) begin
        tb_frame g;
        g = board.frame_by_tag[tag];
        if (g.ringlet == n && !g.from_client && g.to_client && !g.seen_client && g.started) g.copy_may_lose = 1;
      end
      copy_restart_ns[n] = 1.0e18;
      board.allow_loss_add(n, event_id);
    end
    if (domain == 2) begin
      foreach (board.frame_by_tag[tag]) begin
        tb_frame g;
        g = board.frame_by_tag[tag];
        if (g.ringlet == n && !g.from_client && g.to_wire && !g.seen_wire && g.started) g.may_lose = 1;
      end
      board.allow_loss_add(n, event_id);
      rx_restart_ns[n] = 1.0e18;
      board.cut_ok[n]++;
      board.abort_ok[n]++;
    end

    reg_write(NODE_TOP, REG_SOFT_RESET, soft_bits);
    if (domain == 0) rx_down[n] = 1;
    if (domain == 2) begin
      foreach (board.frame_by_tag[tag]) begin
        tb_frame g;
        g = board.frame_by_tag[tag];
        if (g.ringlet == n && !g.from_client && g.to_wire && !g.seen_wire && g.started) g.may_lose = 1;
      end
      board.allow_loss_add(n, event_id);
    end
    if (domain == 1) board.allow_loss_add(n, event_id);
    wait_reset_seen(n, address);
    expect_status(n, 1, address, value ^ mask, STATUS_RESET);
    if (domain == 2) begin
      repeat (4) @(negedge tx_clk);
      tx_reset_hold[n] = 1;
    end
    #(500.0 + 1000.0 * board.random_unit());
    if (domain == 2) tx_reset_hold[n] = 0;
    if (domain == 0) rx_down[n] = 0;
    if (domain == 1 || domain == 2) board.allow_loss_add(n, event_id);
    reg_write(NODE_TOP, REG_SOFT_RESET, 32'd0);

    // first cycle after the reset: a client frame and a register access
    board.push_urgent_add(board.make_add_frame(n, 64, CLASS_C));
    if (domain == 0 || domain == 2) rx_restart_ns[n] = $realtime;
    if (domain == 1) copy_restart_ns[n] = $realtime;
    if (domain == 0) abort_window_close(n);
    read_after_reset(n, address, value, mask);
    if (domain == 2) board.cut_ok[n]--;
    if (domain == 1 || domain == 2) abort_window_close(n);
    if (domain == 0) restart_checks(n, 0);
  endtask

  // A receive reset may end a cut-through frame on the wire with the abort code, until shortly after the restart.
  task automatic abort_window_close(input int n);
    fork
      begin
        #(3000.0);
        board.abort_ok[n]--;
      end
    join_none
  endtask

  task automatic los_pulse(input int n, input real width_ns);
    if (board.trace) $display("%0.1f los pulse r%0d", $realtime, n);
    board.abort_ok[n]++;
    board.allow_loss_rx(n);
    rx_restart_ns[n] = 1.0e18;
    los[n] = 1'b1;
    rx_down[n] = 1;
    #(width_ns);
    rx_down[n] = 0;
    los[n] = 1'b0;
    rx_restart_ns[n] = $realtime;
    abort_window_close(n);
  endtask

  // Both edges of a clock stay at least 1 ns from a point placed this far after one of its rising edges.
  function automatic real random_lead(input real period);
    real lead;
    do lead = 1.0 + (period - 2.0) * board.random_unit();
    while (lead > period / 2.0 - 1.0 && lead < period / 2.0 + 1.0);
    return lead;
  endfunction

  task automatic at_ns(input real when);
    if (when > $realtime) #(when - $realtime);
  endtask

  // A quiet ringlet gets two frames, then rN_los high for 30 to 1000 ns. A read of RX_FRAMES whose byte 0 meets ring
  // edge n - 5 of the fall (edge 0 the last one at or before it) must be answered 00 with the count cleared by the
  // receive reset, never with the count from before.
  task automatic los_count_read(input int n);
    real         width;
    real         fall_ns;
    real         sample_ns;
    int          status;
    logic [31:0] count_before;
    logic [31:0] data;
    tb_frame     quiet [2];
    real         deadline;
    for (int i = 0; i < 2; i++) begin
      quiet[i] = board.make_rx_frame(n, 64, KIND_TRANSIT, CLASS_A0);
      board.inject_rx(quiet[i]);
    end
    deadline = $realtime + 40000.0;
    while (!(quiet[0].seen_wire && quiet[1].seen_wire) && $realtime < deadline && !board.failed) #(200.0);
    if (!(quiet[0].seen_wire && quiet[1].seen_wire)) board.fail($sformatf("r%0d_txd: transit frames ahead of the loss of signal not sent in 40 us", n));
    reg_read(n, REG_RX_FRAMES, count_before);
    wait (ring_issued == ring_completed);
    width = 30.0 + 970.0 * board.random_unit();
    @(posedge rx_clk[n]);
    fall_ns = $realtime + real'(4 + $rtoi((width + 24.0 * ring_period) / rx_period[n])) * rx_period[n] - random_lead(rx_period[n]);
    sample_ns = ring_rise_ns + ($floor((fall_ns - ring_rise_ns) / ring_period) + real'(n - 5)) * ring_period;
    fork
      begin
        at_ns(fall_ns - width);
        los_pulse(n, width);
      end
      begin
        at_ns(sample_ns - ring_period / 2.0 - 1.0);
        ring_transfer({2'b01, 3'(node_hop(n)), 3'b000}, REG_RX_FRAMES, 32'd0, status, data);
      end
    join
    if (board.trace) $display("r%0d los high %0.1f ns, RX_FRAMES %0d before, answer %0d with %0d", n, width, count_before[15:0], status, data[15:0]);
    if (status != STATUS_OK) begin
      board.fail($sformatf("ringlet %0d RX_FRAMES with byte 0 at ring edge %0d of the fall of r%0d_los answered %0d, expected 0",
                           n, n - 5, n, status));
    end else if (data[15:0] != 16'd0) begin
      board.fail($sformatf("ringlet %0d RX_FRAMES with byte 0 at ring edge %0d of the fall of r%0d_los read %0d, %0d before the reset",
                           n, n - 5, n, data[15:0], count_before[15:0]));
    end
    read_after_reset(n, REG_STATION_LO, board.station[n][31:0], 32'hFFFF_FFFF);
  endtask

  // With core_clk slower than about 15.2 ns the top core domain's own wait of 16 gated clocks ends after the transmit
  // report has arrived, so the requests are released at core edge 20 in every phase and s_axis_send rises after edge
  // 22 (edge 1 the first after por_n rises). The clock changes only while por_n is low.
  task automatic power_on_slow_core();
    for (int n = 0; n < 4; n++) begin
      board.fair_relaxed[n] = 1;
      board.abort_ok[n]++;
      board.cut_ok[n]++;
      rx_down[n] = 1;
    end
    for (int round = 0; round < 2 && !board.failed; round++) begin
      longint release_edge;
      por_n = 1'b0;
      if (board.trace) $display("%0.1f por_n low", $realtime);
      core_period = 20.0;
      #(20.0 * ring_period);
      @(posedge core_clk);
      #(random_lead(core_period));
      send_watch_clear();
      egress_flush = 1;
      for (int n = 0; n < 4; n++) wire_flush[n] = 1;
      release_edge = core_edges;
      por_n = 1'b1;
      while (core_edges < release_edge + 40) @(negedge core_clk);
      #1.0;
      for (int n = 0; n < 4; n++) begin
        if (send_rise_edge[n] < 0) begin
          board.fail($sformatf("with core_clk at 20 ns, s_axis_send of ringlet %0d not all 1 40 core edges after por_n", n));
        end else if (send_rise_edge[n] - release_edge != 22) begin
          board.fail($sformatf("with core_clk at 20 ns, s_axis_send of ringlet %0d first 1 after por_n at edge %0d, expected 22",
                               n, send_rise_edge[n] - release_edge));
        end
      end
      $display("core_clk 20 ns: s_axis_send all 1 after core edge %0d %0d %0d %0d of por_n", send_rise_edge[0] - release_edge,
               send_rise_edge[1] - release_edge, send_rise_edge[2] - release_edge, send_rise_edge[3] - release_edge);
    end
  endtask

  task automatic test_resets();
    int      discards_before [4];
    real     release_ns;
    tb_frame urgent;
    int      status;
    logic [31:0] data;
    bring_up(1);
    for (int n = 0; n < 4; n++) begin
      background_rx[n] = 2;
      background_add[n] = 1;
    end
    #(3000.0);

    // por_n in mid-traffic: the top domains
    for (int n = 0; n < 4; n++) begin
      background_rx[n] = 2;
      background_add[n] = 1;
    end
    #(4000.0);
    for (int n = 0; n < 4; n++) begin
      background_rx[n] = 0;
      background_add[n] = 0;
    end
    // por_n comes while the ingress FIFO is full. Longest class B and C frames go to every ringlet back to back while
    // the first of them are on the lines, so the add buffers take read cycles and s_axis_tready falls, and shortest
    // frames follow, so that the FIFO holds last beats at por_n. Every domain starts over at por_n: nothing queued
    // in the FIFO may be counted after the release, and the frame that the client sends then must be taken whole.
    begin
      int waited;
      for (int n = 0; n < 4; n++) begin
        board.push_urgent_add(board.make_add_frame(n, LENGTH_MAX, CLASS_C));
        board.push_urgent_add(board.make_add_frame(n, LENGTH_MAX, CLASS_B));
      end
      for (int k = 0; k < 16; k++) begin
        for (int n = 0; n < 4; n++) board.push_urgent_add(board.make_add_frame(n, LENGTH_MIN, CLASS_C));
      end
      waited = 0;
      while (!(s_axis_tvalid && s_axis_tready === 1'b0) && waited < 4000 && !board.failed) begin
        @(negedge core_clk);
        #0.2;
        waited++;
      end
      if (board.trace) $display("%0.1f tready low with the ingress FIFO full: %0d", $realtime, waited < 4000);
      while (board.client_urgent.size() > 0) begin
        tb_frame g;
        g = board.client_urgent.pop_front();
        g.to_wire = 0;
        g.may_lose = 1;
      end
    end
    for (int n = 0; n < 4; n++) begin
      board.allow_loss_rx(n);
      board.allow_loss_add(n, 0);
      rx_restart_ns[n] = 1.0e18;
      board.fair_relaxed[n] = 1;
      board.abort_ok[n]++;
      board.cut_ok[n]++;
      rx_down[n] = 1;
    end
    por_n = 1'b0;
    ingress_flush = 1;
    if (board.trace) $display("%0.1f por_n low", $realtime);
    for (int n = 0; n < 4; n++) begin
      rx_flush[n] = 1;
      board.forget_queued(n);
      board.allow_loss_rx(n);
      board.allow_loss_add(n, 0);
    end
    // A frame held at s_axis through the reset must wait for tready and then be sent. With +short_por_n the pulse
    // lasts two core periods, far less than the 28 beats that the full ingress FIFO holds, so that no queued beat
    // can drain while the top is still in reset.
    if (short_por_n) begin
      #(2.0 * core_period);
    end else begin
      wait (!s_axis_tvalid || reset_settled);
      wait (reset_settled);
    end
    for (int n = 0; n < 4; n++) begin
      board.allow_loss_add(n, 0);
      while (board.client_queue[n].size() > 0) begin
        tb_frame g;
        g = board.client_queue[n].pop_front();
        g.may_lose = 1;
      end
    end
    urgent = board.make_add_frame(1, 64, CLASS_C);
    board.push_urgent_add(urgent);
    // Short frames that start and end inside the reset must be ignored.
    if (!short_por_n) begin
      for (int n = 0; n < 4; n++) board.inject_rx(board.make_rx_frame(n, 24, KIND_TRANSIT, CLASS_A0));
      #(20.0 * ring_period);
    end
    for (int n = 0; n < 4; n++) begin
      rx_down[n] = 0;
      tx_reset_hold[n] = 0;
    end
    egress_flush = 1;
    for (int n = 0; n < 4; n++) wire_flush[n] = 1;
    por_n = 1'b1;
    release_ns = $realtime;
    if (board.trace) $display("%0.1f por_n high", $realtime);

    // first ring cycle after the ring domain's synchronizer releases
    wait_ring_cycles(3);
    ring_access(NODE_TOP, 0, REG_TOP_ID, 32'd0, status, data);
    if (status != STATUS_OK || data != 32'h5250_1001) begin
      board.fail($sformatf("top ID read right after por_n: status %0d data %08h", status, data));
    end
    for (int n = 0; n < 4; n++) begin
      board.station_old[n] = board.station[n];
      program_ringlet(n, 1);
      rx_restart_ns[n] = $realtime;
      board.abort_ok[n]--;
      board.cut_ok[n]--;
    end
    #(2000.0);
    for (int n = 0; n < 4; n++) begin
      board.fair_relaxed[n] = 0;
      for (int s = 0; s < STREAMS; s++) board.last_seq[n][s] = 0;
    end
    for (int n = 0; n < 4; n++) begin
      background_rx[n] = 2;
      background_add[n] = 1;
    end
    #(10000.0);
    settle_traffic(40000.0);
    wait_delivered(100000.0);
    // Counters restart at por_n, so they hold exactly the frames started with s_axis_send at 0 since then.
    for (int n = 0; n < 4; n++) begin
      int unsent;
      unsent = 0;
      for (int i = 0; i < urgent_unsent[n].size(); i++) begin
        if (urgent_unsent[n][i].first_in_ns > release_ns && !urgent_unsent[n][i].seen_wire) unsent++;
      end
      reg_read(NODE_TOP, REG_ADD_DISCARDS + n, data);
      if (data != unsent) begin
        board.fail($sformatf("ADD_DISCARDS_R%0d reads %0d after por_n, but %0d frames started with s_axis_send 0 were not sent%s",
                             n, data, unsent, (n == 1 && !urgent.seen_wire) ? ", the frame held through the reset among them" : ""));
      end
      urgent_unsent[n].delete();
    end

    // each partition domain alone
    for (int n = 0; n < 4; n++) begin
      reg_read(NODE_TOP, REG_ADD_DISCARDS + n, data);
      discards_before[n] = data;
      background_rx[n] = 2;
      background_add[n] = 1;
    end
    #(3000.0);
    for (int n = 0; n < 4; n++) begin
      #(1000.0 * board.random_unit() + 200.0);
      los_pulse(n, 300.0 + 400.0 * board.random_unit());
      read_after_reset(n, REG_STATION_LO, board.station[n][31:0], 32'hFFFF_FFFF);
      restart_checks(n, 0);
      for (int domain = 0; domain < 3; domain++) begin
        #(1000.0 * board.random_unit() + 500.0);
        domain_reset(n, domain);
      end
    end
    #(5000.0);
    settle_traffic(40000.0);
    wait_delivered(100000.0);
    board.check_loss_budget();
    for (int n = 0; n < 4; n++) begin
      int unsent;
      int cut;
      unsent = 0;
      for (int i = 0; i < urgent_unsent[n].size(); i++) if (!urgent_unsent[n][i].seen_wire) unsent++;
      cut = board.budget_lost(n);
      reg_read(NODE_TOP, REG_ADD_DISCARDS + n, data);
      // Frames cut by a core or transmit reset may or may not be counted.
      if (data < discards_before[n] + unsent || data > discards_before[n] + unsent + cut) begin
        board.fail($sformatf("ADD_DISCARDS_R%0d rose by %0d, but %0d frames started with s_axis_send 0 and %0d frames cut by resets were not sent",
                             n, data - discards_before[n], unsent, cut));
      end
    end

    // por_n again, released at a slow core clock
    power_on_slow_core();
    pass();
  endtask

  // THE LINE'S REGION UNDER OTHER REGIONS' WRITES
  // For each region in turn, a largest frame of that region is on the line of one ringlet while the client sends a
  // largest frame of every other region to the same ringlet, one beat a cycle, lowest region first. The add buffer
  // writes them while the line drains the long frame's staging, and it must still feed that staging in time, so
  // no add frame may end with the abort code. Release 1.1 has four regions: A0 and B take ringlet 2, A1 and C
  // ringlet 3, each case once the one before it on the ringlet has left. Ringlet 1 stays free, because it carries
  // the fair rates that the ramp on ringlet 0 checks. The cases follow one another on the client port, each burst
  // ending inside its long frame. Failures are kept for the end of the run.
  localparam int LINE_REGIONS = REGIONS;
  string late_fault [$];                // checks that fail the run at its end
  bit    line_region_busy;

  function automatic int region_ringlet(input int r);
    return 2 + r % 2;
  endfunction

  function automatic int region_class(input int r);
    return class_of_region(r);
  endfunction

  // largest frames at reset: A0 512, A1 256, B and C 1616 bytes
  function automatic int region_largest(input int r);
    return (r == REGION_A0) ? 512 : (r == REGION_A1) ? 256 : LENGTH_MAX;
  endfunction

  task automatic line_region_cases();
    tb_frame long_frame [LINE_REGIONS];
    tb_frame burst [$];
    int      burst_case [$];
    string   fault [$];
    string   aborted [$];
    for (int r = 0; r < LINE_REGIONS; r++) begin
      int      n;
      int      beats;
      real     cycles;
      tb_frame first;
      tb_frame last;
      string   note;
      n = region_ringlet(r);
      // an earlier case on the same ringlet leaves first
      for (int k = 0; k < r; k++) begin
        if (region_ringlet(k) != n) continue;
        while (!(long_frame[k].seen_wire || long_frame[k].wire_cut) && !board.failed) #(1000.0);
        foreach (burst[i]) begin
          if (burst_case[i] == k) while (!(burst[i].seen_wire || burst[i].wire_cut) && !board.failed) #(1000.0);
        end
      end
      board.abort_ok[n]++;
      long_frame[r] = board.make_add_frame(n, region_largest(r), region_class(r));
      board.push_add(long_frame[r]);
      while (wire_tag_now[n] != long_frame[r].tag && !long_frame[r].seen_wire && !long_frame[r].wire_cut && !board.failed) @(negedge core_clk);
      first = null;
      beats = 0;
      for (int other = 0; other < LINE_REGIONS; other++) begin
        if (other == r) continue;
        last = board.make_add_frame(n, region_largest(other), region_class(other));
        if (first == null) first = last;
        beats += (last.data.size() + 7) / 8;
        burst.push_back(last);
        burst_case.push_back(r);
        board.push_add(last);
      end
      while (last.last_in_ns == 0.0 && !board.failed) @(negedge core_clk);
      cycles = (last.last_in_ns - first.first_in_ns) / core_period + 1.0;
      // A1's largest frame is shorter than the burst, which then covers the whole of it after byte 21.
      note = long_frame[r].wire_cut ? ", which was cut meanwhile" : long_frame[r].seen_wire ? ", which ended first" : "";
      $display("line's region %0d on ringlet %0d: %0d beats of the other regions in %0d cycles while the %0d-byte frame was on the line%s",
               r, n, beats, $rtoi(cycles), long_frame[r].data.size(), note);
      if (long_frame[r].seen_wire && long_frame[r].wire_ns < first.first_in_ns) begin
        fault.push_back($sformatf("bench: the burst of case %0d began after its long frame had left", r));
      end
    end

    // outcome of each case, once every frame has left whole or cut
    begin
      real deadline;
      bit  open_frames;
      deadline = $realtime + 100000.0;
      do begin
        #(1000.0);
        open_frames = 0;
        for (int r = 0; r < LINE_REGIONS; r++) open_frames |= !(long_frame[r].seen_wire || long_frame[r].wire_cut);
        foreach (burst[i]) open_frames |= !(burst[i].seen_wire || burst[i].wire_cut);
      end while (open_frames && $realtime < deadline && !board.failed);
    end
    for (int r = 0; r < LINE_REGIONS; r++) begin
      tb_frame cut [$];
      int      n;
      n = region_ringlet(r);
      cut.delete();
      if (long_frame[r].wire_cut) cut.push_back(long_frame[r]);
      foreach (burst[i]) if (burst_case[i] == r && burst[i].wire_cut) cut.push_back(burst[i]);
      $display("line's region %0d on ringlet %0d: %0d add frames ended with the abort code", r, n, cut.size());
      foreach (cut[i]) begin
        cut[i].may_lose = 1;
        aborted.push_back($sformatf("r%0d_txd: class %0d add frame tag %0d of %0d bytes ended with the abort code after %0d bytes, region %0d on the line under the other regions' writes",
                                    n, cut[i].sc, cut[i].tag, cut[i].data.size(), cut[i].wire_cut_bytes, r));
      end
      board.abort_ok[n]--;
    end
    fault = {aborted, fault};
    foreach (fault[i]) begin
      $display("line's region: %s", fault[i]);
      late_fault.push_back(fault[i]);
    end
  endtask

  // TEST: SHAPERS AND FAIRNESS
  localparam int          HELD_LENGTH     = 128;
  localparam int          HELD_WINDOW     = 4000;
  localparam int          HELD_STQ_WINDOW = 3000;
  localparam int          HELD_LOW        = 256;
  localparam int          HELD_HIGH       = 512;
  localparam int          HELD_STQ_FULL   = 8;
  localparam logic [31:0] HELD_RATE_A1    = 32'h2000_0000;

  // credit steps of 1/64 byte a clock for a rate register, rounded up
  function automatic int held_step(input logic [31:0] rate);
    return int'(({1'b0, rate} + 33'h03FF_FFFF) >> 26);
  endfunction

  bit odd_rates_loaded;

  task automatic held_rates(input int n, input logic [31:0] rate_a0, input logic [31:0] rate_b);
    reg_write(n, REG_RATE_A0, rate_a0);
    reg_write(n, REG_RATE_A1, HELD_RATE_A1);
    if (rate_b != 0) reg_write(n, REG_RATE_B, rate_b);
    reg_write(n, REG_SHAPER_LIMITS, {16'(HELD_HIGH), 16'(HELD_LOW)});
  endtask

  task automatic test_fairness();
    longint start_class [4][4];
    longint start_add [4];
    longint start_total [4];
    longint start_cycle;
    longint window;
    logic [31:0] data;
    int discards_before;
    int lost_before;
    logic [31:0] held_rate_a0 [4] = '{32'h4000_0000, 32'h3F00_0000, 32'h8000_0000, 32'h2A00_0000};
    logic [31:0] held_rate_b [4] = '{32'h2000_0000, 32'h0000_0000, 32'h7FFF_FFFF, 32'h0000_0000};
    longint held_start_a0 [4];
    longint held_start_a1 [4];
    longint held_a0 [2][4];
    longint held_a1 [2][4];
    longint held_clocks [2];
    int     held_least;
    string  held_fault [$];
    string  held_later [$];
    bring_up(1);

    // congestion: ringlet 2 limited by the rate received on its partner, the others add at their full share
    for (int n = 0; n < 4; n++) begin
      while (board.client_queue[n].size() > 0) begin
        tb_frame g;
        g = board.client_queue[n].pop_front();
        g.may_lose = 1;
        g.to_wire = 0;
      end
    end
    settle_traffic(100000.0);
    wait_delivered(200000.0);
    for (int n = 0; n < 4; n++) begin
      reg_write(n, REG_RATE_A0, 32'd0);
      reg_write(n, REG_RATE_A1, 32'd0);
      reg_write(n, REG_RATE_B, 32'd0);
    end
    reg_read(NODE_TOP, REG_ADD_DISCARDS + 2, data);
    discards_before = data;
    lost_before = board.lost_count(2, 1);
    client_respect_send[2] = 0;
    stall_check = 1;
    fair_inject_on = 1;
    fork
      begin
        while (!board.failed && fair_inject_on) begin
          board.inject_rx(board.make_fair_frame(3, 16'h2000));
          board.inject_rx(board.make_fair_frame(1, 16'h1000));
          repeat (400) @(negedge tx_clk);
        end
      end
    join_none
    for (int n = 0; n < 4; n++) background_add[n] = 1;
    repeat (800) @(posedge tx_clk);
    start_cycle = tx_cycles;
    for (int n = 0; n < 4; n++) start_add[n] = board.wire_add_bytes[n];
    repeat (2500) @(posedge tx_clk);
    window = tx_cycles - start_cycle;
    // The aged add rate with coefficient 2^2 lets a limited ringlet catch up by up to four intervals of its allowed
    // rate, plus the two partial intervals at the edges of the window and one frame started in each interval.
    for (int n = 0; n < 4; n++) begin
      longint sent;
      longint limit;
      sent = board.wire_add_bytes[n] - start_add[n];
      limit = (window + 6 * 1000) * ((n == 0) ? 16'h1000 : 16'h2000) / 65536 + 128 * (window / 1000 + 2);
      $display("congestion: ringlet %0d added %0d bytes in %0d clocks", n, sent, window);
      // Failures are kept for the end of the run, so the committed-rate windows below still run.
      if (n == 0 || n == 2) begin
        if (sent > limit || sent == 0) late_fault.push_back($sformatf("ringlet %0d added %0d bytes at its received fair rate, at most %0d allowed", n, sent, limit));
      end else if (n != 3) begin
        if (sent * 100 < window * 95) late_fault.push_back($sformatf("ringlet %0d added %0d bytes in %0d clocks, not its full share", n, sent, window));
      end
    end
    reg_read(2, REG_TX_FAIR, data);
    if (data[31:16] != 16'h2000) board.fail($sformatf("ringlet 2 allowed rate %04h, expected the received 2000", data[31:16]));
    reg_read(0, REG_TX_FAIR, data);
    if (data[31:16] != 16'h1000) board.fail($sformatf("ringlet 0 allowed rate %04h, expected the received 1000", data[31:16]));
    fair_inject_on = 0;
    stall_check = 0;
    for (int n = 0; n < 4; n++) background_add[n] = 0;
    // ringlets 0 and 2 back to the full rate for the shaper checks
    board.inject_rx(board.make_fair_frame(1, 16'hFFFF));
    board.inject_rx(board.make_fair_frame(3, 16'hFFFF));
    // Ringlets 1 and 3 take their committed rates for the windows below while the limited ringlets drain.
    odd_rates_loaded = 0;
    fork
      begin
        for (int n = 1; n < 4; n += 2) held_rates(n, held_rate_a0[n], held_rate_b[n]);
        odd_rates_loaded = 1;
      end
    join_none
    settle_traffic(100000.0);
    foreach (board.frame_by_tag[tag]) begin
      tb_frame g;
      g = board.frame_by_tag[tag];
      if (g.ringlet == 2 && g.from_client && !g.sent_with_send) g.may_lose = 1;
    end
    wait_delivered(400000.0);
    reg_read(NODE_TOP, REG_ADD_DISCARDS + 2, data);
    if (int'(data) - discards_before != board.lost_count(2, 1) - lost_before) begin
      board.fail($sformatf("ringlet 2 ADD_DISCARDS rose by %0d, but %0d frames were not sent", int'(data) - discards_before,
                     board.lost_count(2, 1) - lost_before));
    end
    if (int'(data) == discards_before) board.fail("congestion run discarded no frame on the full region");

    // COMMITTED RATES, A0 UNDER A HELD A1
    // Every ringlet adds classes A0, A1, B and C from a backlog of 128-byte frames. Ringlet 0 commits a quarter of
    // the line to A0 and an eighth to B, ringlet 2 commits the whole line to A0 and B, and ringlets 1 and 3 take A0
    // rates that the shaper rounds up and no B rate. A1 is committed an eighth everywhere. In the first window A1 is
    // held by its own shaper. Shaper D never stops an A1 add, only its own shaper and a full STQ do, so the second
    // window holds A1 by transit frames that keep each STQ above its full threshold.
    reg_read(0, REG_TX_FAIR, data);
    if (data[31:16] != 16'hFFFF) board.fail($sformatf("ringlet 0 allowed rate %04h, expected the received FFFF", data[31:16]));
    for (int n = 0; n < 4; n += 2) held_rates(n, held_rate_a0[n], held_rate_b[n]);
    wait (odd_rates_loaded);

    // backlog of every class
    backlog_on = 1;
    fork
      begin
        while (backlog_on && !board.failed) begin
          for (int n = 0; n < 4; n++) begin
            // two frames of each class waiting, so a blocked class never starves the others
            for (int sc = 0; sc < 4; sc++) begin
              int waiting;
              waiting = 0;
              for (int i = 0; i < board.client_queue[n].size(); i++) if (board.client_queue[n][i].sc == sc) waiting++;
              if (waiting < 2) board.push_add(board.make_add_frame(n, HELD_LENGTH, sc));
            end
          end
          @(negedge core_clk);
        end
      end
    join_none
    for (int n = 0; n < 4; n++) begin
      client_respect_send[n] = 1;
      held_start_a0[n] = wire_sent_bytes[n][CLASS_A0];
    end
    repeat (1000) @(posedge tx_clk);
    // The windows need a credit that has been through a frame start, so each ringlet first sends some A0.
    begin
      int waited;
      bit started;
      waited = 0;
      do begin
        started = 1;
        for (int n = 0; n < 4; n++) started &= (wire_sent_bytes[n][CLASS_A0] > held_start_a0[n]);
        if (!started) @(posedge tx_clk);
        waited++;
      end while (!started && waited < 3000);
    end

    // first window: A1 held by its own shaper
    start_cycle = tx_cycles;
    for (int n = 0; n < 4; n++) begin
      start_total[n] = wire_byte_total[n];
      start_add[n] = board.wire_add_bytes[n];
      for (int c = 0; c < 4; c++) start_class[n][c] = board.wire_class_bytes[n][c];
      held_start_a0[n] = wire_sent_bytes[n][CLASS_A0];
      held_start_a1[n] = wire_sent_bytes[n][CLASS_A1];
    end
    // The STQ thresholds of the second window are loaded meanwhile. With no transit frame the STQ stays empty, so
    // they change nothing here.
    fork
      for (int n = 0; n < 4; n++) begin
        reg_write(n, REG_STQ_LOW_MED, {7'd0, 9'(HELD_STQ_FULL - 2), 7'd0, 9'(HELD_STQ_FULL - 4)});
        reg_write(n, REG_STQ_HIGH_FULL, {7'd0, 9'(HELD_STQ_FULL), 7'd0, 9'(HELD_STQ_FULL - 1)});
      end
      repeat (HELD_WINDOW) @(posedge tx_clk);
    join
    window = tx_cycles - start_cycle;
    for (int n = 0; n < 4; n++) begin
      held_a0[0][n] = wire_sent_bytes[n][CLASS_A0] - held_start_a0[n];
      held_a1[0][n] = wire_sent_bytes[n][CLASS_A1] - held_start_a1[n];
    end
    begin
      longint a0;
      longint b;
      longint c;
      longint total;
      longint slack;
      slack = 512 + 2 * 128;
      a0 = board.wire_class_bytes[0][CLASS_A0] - start_class[0][CLASS_A0];
      b  = board.wire_class_bytes[0][CLASS_B] - start_class[0][CLASS_B];
      c  = board.wire_class_bytes[0][CLASS_C] - start_class[0][CLASS_C];
      total = wire_byte_total[0] - start_total[0];
      $display("ringlet 0 over %0d clocks: A0 %0d A1 %0d B %0d C %0d total %0d", window, a0,
               board.wire_class_bytes[0][CLASS_A1] - start_class[0][CLASS_A1], b, c, total);
      if (a0 > window / 4 + slack) held_later.push_back($sformatf("ringlet 0 class A0 sent %0d bytes, committed %0d", a0, window / 4));
      if (b < window / 8 - slack) held_later.push_back($sformatf("ringlet 0 class B sent %0d bytes, committed %0d", b, window / 8));
      if (total * 100 < window * 97) held_later.push_back($sformatf("ringlet 0 line not full with backlogged adds: %0d bytes in %0d clocks", total, window));
      b  = board.wire_class_bytes[2][CLASS_B] - start_class[2][CLASS_B];
      c  = board.wire_class_bytes[2][CLASS_C] - start_class[2][CLASS_C];
      $display("ringlet 2 over %0d clocks: A0 %0d A1 %0d B %0d C %0d", window, board.wire_class_bytes[2][CLASS_A0] - start_class[2][CLASS_A0],
               board.wire_class_bytes[2][CLASS_A1] - start_class[2][CLASS_A1], b, c);
      // The downstream shaper may still hold its high limit (512 bytes) when the window opens.
      if (c > 512 + 128) held_later.push_back($sformatf("ringlet 2 class C sent %0d bytes with the whole line committed", c));
    end

    // second window: A1 held by a full STQ
    // Transit frames of classes B and C arrive back to back until each STQ holds the words of a longest transit
    // frame above full, then at an eighth of the line above what shaper D lets the STQ send, so it stays above full.
    for (int n = 0; n < 4; n++) begin
      transit_gap_permille[n] = 0;
      background_rx[n] = 3;
    end
    begin
      real deadline;
      bit  filled;
      deadline = $realtime + 60000.0;
      do begin
        filled = 1;
        for (int n = 0; n < 4; n++) begin
          reg_read(n, REG_TX_STQ_WORDS, data);
          if (data[9:0] < HELD_STQ_FULL + 14) filled = 0;
          else transit_gap_permille[n] = 1000 * (held_step(held_rate_a0[n]) - 8) / (72 - held_step(held_rate_a0[n]));
        end
      end while (!filled && $realtime < deadline && !board.failed);
      if (!filled) board.fail($sformatf("bench: the STQ of some ringlet was not filled 60 us after transit began"));
    end
    start_cycle = tx_cycles;
    for (int n = 0; n < 4; n++) begin
      held_start_a0[n] = wire_sent_bytes[n][CLASS_A0];
      held_start_a1[n] = wire_sent_bytes[n][CLASS_A1];
    end
    fork
      for (int k = 0; k < 2; k++) begin
        repeat (HELD_STQ_WINDOW / 2 - 400) @(posedge tx_clk);
        for (int n = 0; n < 4; n++) begin
          logic [31:0] words;
          reg_read(n, REG_TX_STQ_WORDS, words);
          if (words[9:0] < HELD_STQ_FULL) begin
            board.fail($sformatf("bench: ringlet %0d STQ holds %0d words, below the full threshold of %0d, so A1 was not held", n, words[9:0], HELD_STQ_FULL));
          end
        end
      end
      repeat (HELD_STQ_WINDOW) @(posedge tx_clk);
    join
    for (int n = 0; n < 4; n++) begin
      held_a0[1][n] = wire_sent_bytes[n][CLASS_A0] - held_start_a0[n];
      held_a1[1][n] = wire_sent_bytes[n][CLASS_A1] - held_start_a1[n];
      background_rx[n] = 0;
    end
    held_clocks[0] = window;
    held_clocks[1] = tx_cycles - start_cycle;
    backlog_on = 0;
    // Ringlet 2 takes ringlet 0's rates, so its queued class C frames need not wait for the whole line's commitment.
    held_rates(2, held_rate_a0[0], held_rate_b[0]);
    reg_write(0, REG_STQ_LOW_MED, {7'd0, 9'd96, 7'd0, 9'd64});
    reg_write(0, REG_STQ_HIGH_FULL, {7'd0, 9'd384, 7'd0, 9'd128});

    // A0 committed bytes and A1 at its rate
    // The shaper earns c = ceil(rate x 2^F / 2^32) steps of 2^-F byte a clock, F = 6 at the partition's rate width
    // of 24, so c x T / 2^F bytes in a window of T clocks. With its class backlogged a shaper sends every byte it
    // earns, less what its credit gains over the window. Nothing ahead of A0 holds the line long enough for its
    // credit to climb from the low limit Lo to the high limit Hi, so no earned byte is lost at Hi. A frame starts
    // at a credit of Lo or more, and a frame of L bytes takes the credit down by L less the c x L / 2^F it earns
    // meanwhile, so the credit stays between Lo - L (2^F - c) / 2^F and Hi once a frame has started. Hence
    //   committed = floor(c T / 2^F) - (Hi - Lo) - ceil(L (2^F - c) / 2^F)
    // and, the other way round, A1 sends at most ceil(c T / 2^F) + (Hi - Lo) + ceil(L (2^F - c) / 2^F).
    // The bytes are counted on txd, a fixed number of clocks after the shaper spends them.
    held_least = 1000000;
    for (int phase = 0; phase < 2; phase++) begin
      for (int n = 0; n < 4; n++) begin
        longint committed;
        longint a1_most;
        int     c0;
        int     c1;
        int     permille;
        c0 = held_step(held_rate_a0[n]);
        c1 = held_step(HELD_RATE_A1);
        committed = (longint'(c0) * held_clocks[phase]) / 64 - (HELD_HIGH - HELD_LOW) - (HELD_LENGTH * (64 - c0) + 63) / 64;
        a1_most = (longint'(c1) * held_clocks[phase] + 63) / 64 + (HELD_HIGH - HELD_LOW) + (HELD_LENGTH * (64 - c1) + 63) / 64;
        permille = int'(held_a0[phase][n] * 1000 / committed);
        if (permille < held_least) held_least = permille;
        $display("A0 under A1 held by %s: ringlet %0d over %0d clocks, A0 %0d bytes against %0d committed (%0d per mille), A1 %0d bytes against at most %0d",
                 (phase == 0) ? "its shaper" : "a full STQ", n, held_clocks[phase], held_a0[phase][n], committed, permille,
                 held_a1[phase][n], a1_most);
        if (held_a0[phase][n] < committed) begin
          held_fault.push_back($sformatf("ringlet %0d class A0 sent %0d bytes in %0d clocks with A1 held by %s, committed %0d",
                                         n, held_a0[phase][n], held_clocks[phase], (phase == 0) ? "its shaper" : "a full STQ", committed));
        end
        if (held_a1[phase][n] > a1_most) begin
          held_fault.push_back($sformatf("ringlet %0d class A1 sent %0d bytes in %0d clocks, above its rate (at most %0d)",
                                         n, held_a1[phase][n], held_clocks[phase], a1_most));
        end
      end
    end
    $display("FIGURE a0_committed_permille %0d", held_least);
    held_fault = {held_fault, held_later};
    foreach (held_fault[i]) begin
      $display("committed rates: %s", held_fault[i]);
      late_fault.push_back(held_fault[i]);
    end

    for (int n = 0; n < 4; n++) begin
      while (board.client_queue[n].size() > 0) begin
        tb_frame g;
        g = board.client_queue[n].pop_front();
        g.may_lose = 1;
        g.to_wire = 0;
      end
    end
    settle_traffic(100000.0);
    wait_delivered(200000.0);

    // The line's region cases take ringlets 2 and 3, which the ramp leaves idle.
    line_region_busy = 1;
    fork
      begin
        line_region_cases();
        line_region_busy = 0;
      end
    join_none

    // Ramp back up to the unreserved rate. A0 at 0000_FF00 leaves the unreserved rate with zeros below its upper
    // 16 bits at the partition's rate width of 24, so a ramp that stops short of it shows in TX_FAIR. At any other
    // width the upper 16 bits still read FFFF.
    reg_write(0, REG_RATE_A0, 32'h0000_FF00);
    reg_write(0, REG_RATE_B, 32'd0);
    reg_write(0, REG_INTERVALS, {16'd128, 16'd128});
    reg_write(0, REG_FAIR_COEF, 32'h0000_6262);
    reg_write(0, REG_STQ_LOW_MED, {7'd0, 9'd96, 7'd0, 9'd0});
    #(6.0 * 128.0 * board.tx_period);
    reg_read(0, REG_TX_FAIR, data);
    if (data[15:0] == 16'hFFFF) board.fail("ringlet 0 local fair rate still full while congested");
    reg_write(0, REG_STQ_LOW_MED, {7'd0, 9'd96, 7'd0, 9'd64});
    begin
      real deadline;
      deadline = $realtime + 100.0 * 128.0 * board.tx_period;
      do begin
        #(5.0 * 128.0 * board.tx_period);
        reg_read(0, REG_TX_FAIR, data);
      end while (data[15:0] != 16'hFFFF && $realtime < deadline && !board.failed);
      if (data[15:0] != 16'hFFFF) board.fail($sformatf("ringlet 0 local fair rate %04h, not back at the unreserved FFFF", data[15:0]));
    end
    #(3.0 * 128.0 * board.tx_period);
    board.rate_full[1] = 1;
    begin
      int frames_before;
      frames_before = board.wire_fair_frames[1];
      #(3.0 * 128.0 * board.tx_period);
      if (board.wire_fair_frames[1] == frames_before) board.fail("r1_txd: no fairness frame with ringlet 0's rate");
    end
    board.rate_full[1] = 0;

    while (line_region_busy && !board.failed) #(1000.0);

    // At the onset of congestion the rate drops to the low-pass add rate only if that is lower. The rate is first
    // brought down with no adds and held there by a slow ramp (2^15), then adds at the full line raise the
    // low-pass add rate (coefficient 2) above it before congestion returns.
    reg_write(0, REG_FAIR_COEF, 32'h0000_6F22);
    reg_write(0, REG_STQ_LOW_MED, {7'd0, 9'd96, 7'd0, 9'd0});
    #(6.0 * 128.0 * board.tx_period);
    reg_write(0, REG_STQ_LOW_MED, {7'd0, 9'd96, 7'd0, 9'd64});
    client_respect_send[0] = 1;
    background_add[0] = 1;
    #(10.0 * 128.0 * board.tx_period);
    begin
      logic [31:0] earlier;
      reg_read(0, REG_TX_FAIR, earlier);
      reg_write(0, REG_STQ_LOW_MED, {7'd0, 9'd96, 7'd0, 9'd0});
      #(3.0 * 128.0 * board.tx_period);
      reg_read(0, REG_TX_FAIR, data);
      // The slow ramp adds at most two units an interval until congestion is seen.
      if (data[15:0] > earlier[15:0] + 16) begin
        board.fail($sformatf("ringlet 0 local fair rate rose from %04h to %04h when congestion began", earlier[15:0], data[15:0]));
      end
    end
    background_add[0] = 0;
    reg_write(0, REG_STQ_LOW_MED, {7'd0, 9'd96, 7'd0, 9'd64});
    settle_traffic(100000.0);
    wait_delivered(200000.0);
    if (late_fault.size() > 0) board.fail($sformatf("%0d checks failed, the first: %s", late_fault.size(), late_fault[0]));
    pass();
  endtask

  // The add buffers take REGION_Rn and the largest frames only while out of service, so a quiet block applies them
  // by taking every ringlet out of service and back. Each ringlet's four send bits must rise after the restart.
  task automatic apply_layouts();
    logic [31:0] data;
    real         deadline;
    longint      restart_edge;
    reg_write(NODE_TOP, REG_OOS_REQ, 32'h0000_000F);
    deadline = $realtime + 40000.0;
    do begin
      reg_read(NODE_TOP, REG_OOS_STATUS, data);
      if ($realtime > deadline) board.fail($sformatf("out-of-service sequences not finished (OOS_STATUS %08h)", data));
    end while ((data[3:0] != 4'hF || data[7:4] != 4'h0) && !board.failed);
    send_watch_clear();
    reg_write(NODE_TOP, REG_OOS_REQ, 32'd0);
    restart_edge = command_core_edges;
    for (int n = 0; n < 4; n++) rx_restart_ns[n] = $realtime;
    while (core_edges < restart_edge + 140) @(negedge core_clk);
    #1.0;
    for (int n = 0; n < 4; n++) begin
      if (send_rise_edge[n] < 0) board.fail($sformatf("s_axis_send of ringlet %0d not all 1 after the restart that applies the layouts", n));
    end
    // received frames are forwarded again from 512 ringlet periods after the restart
    at_ns(rx_restart_ns[0] + 512.0 * board.rx_nominal);
  endtask

  // REGION LAYOUTS
  // With the largest frames at reset (A0 512, A1 256, B and C 1616 bytes, so 65, 33, 203 and 203 words) the regions
  // have 8 of the 512 words to spare. Ringlet n takes the corner of the allowed layouts that gives all of them to
  // region n, so one region ends at each of its limits, and every other region holds exactly one largest frame.
  function automatic logic [31:0] corner_layout(input int n);
    return region_word(65 + ((n == 0) ? 8 : 0), 33 + ((n == 1) ? 8 : 0), 203 + ((n == 2) ? 8 : 0));
  endfunction

  // Release 1.1 keeps a largest-frame field of A1 apart from A0's. The layouts apply at an out-of-service cycle of
  // all four ringlets, after which every region takes a largest frame, so each ringlet's four send bits rise. Then
  // A0 frames of 24 to 512 bytes and a 256-byte A1 frame go to every ringlet, and a 257-byte A1 frame, one byte over
  // its largest frame, is discarded and counted. Ringlets 3 and 2 also send a longest B and C frame into a region
  // of exactly that size.
  task automatic layout_sweep();
    int          lengths [$];
    lengths = '{24, 25, 26, 27, 28, 29, 30, 31, 65, 255, 320, 505, 511, 512};
    apply_layouts();
    for (int n = 0; n < 4; n++) begin
      tb_frame f;
      client_respect_send[n] = 1;
      foreach (lengths[i]) board.push_add(board.make_add_frame(n, lengths[i], CLASS_A0));
      board.push_add(board.make_add_frame(n, 256, CLASS_A1));
      f = board.make_add_frame(n, 257, CLASS_A1);
      f.to_wire = 0;
      board.push_add(f);
      // a longest B frame where region B is exactly its size, and a longest C frame likewise
      if (n == 3) board.push_add(board.make_add_frame(n, LENGTH_MAX, CLASS_B));
      if (n == 2) board.push_add(board.make_add_frame(n, LENGTH_MAX, CLASS_C));
    end
  endtask

  // TEST: REGISTER RING
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0]  rw_address [10] = '{REG_STATION_LO, REG_STATION_HI, REG_TX_CTRL, REG_STQ_LOW_MED, REG_STQ_HIGH_FULL,
                                     REG_RATE_A0, REG_RATE_A1, REG_RATE_B, REG_FAIR_COEF, REG_INTERVALS};
    logic [31:0] rw_mask [10] = '{32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_0003, 32'h01FF_01FF, 32'h01FF_01FF,
                                  32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF};
    int status;
    int focus;
    for (int n = 0; n < 4; n++) los[n] = 1'b0;
    focus = board.random_range(0, 3);
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 20'd0;
    por_n = 1'b0;
    #(20.0 * ring_period);
    por_n = 1'b1;
    wait_ring_cycles(4);

    // reset values
    reg_expect(NODE_TOP, REG_TOP_ID, 32'h5250_1001, 32'hFFFF_FFFF);
    reg_expect(NODE_TOP, REG_OOS_REQ, 32'd0, 32'hFFFF_FFFF);
    reg_expect(NODE_TOP, REG_SOFT_RESET, 32'd0, 32'hFFFF_FFFF);
    // Release 1.1: REGION_Rn has three boundaries (A0 68, A1 36, B 204 words) and MAX_LEN_A1 at 0x0A is 256.
    for (int n = 0; n < 4; n++) begin
      reg_expect(NODE_TOP, REG_REGION + n, region_word(68, 36, 204), 32'hFFFF_FFFF);
      reg_expect(NODE_TOP, REG_ADD_DISCARDS + n, 32'd0, 32'hFFFF_FFFF);
      reg_expect(NODE_TOP, REG_RCV_DROPS + n, 32'd0, 32'hFFFF_FFFF);
    end
    reg_expect(NODE_TOP, REG_MAX_LEN_AB, {5'd0, 11'd1616, 5'd0, 11'd512}, 32'hFFFF_FFFF);
    reg_expect(NODE_TOP, REG_MAX_LEN_C, 32'd1616, 32'hFFFF_FFFF);
    reg_expect(NODE_TOP, REG_MAX_LEN_A1, 32'd256, 32'hFFFF_FFFF);
    for (int n = 0; n < 4; n++) begin
      wait_loaded(n);
      reg_expect(n, REG_ID, 32'h5250_0001, 32'hFFFF_FFFF);
      reg_expect(n, REG_STATUS, 32'd7, 32'hFFFF_FFFF);
      reg_expect(n, REG_TX_FAIR, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
      if (n != focus) continue;
      reg_expect(n, REG_STATION_LO, 32'd0, 32'hFFFF_FFFF);
      reg_expect(n, REG_STATION_HI, 32'd0, 32'hFFFF_FFFF);
      reg_expect(n, REG_TX_CTRL, 32'd2, 32'hFFFF_FFFF);
      reg_expect(n, REG_STQ_LOW_MED, {7'd0, 9'd96, 7'd0, 9'd64}, 32'hFFFF_FFFF);
      reg_expect(n, REG_STQ_HIGH_FULL, {7'd0, 9'd384, 7'd0, 9'd128}, 32'hFFFF_FFFF);
      reg_expect(n, REG_RATE_A0, 32'd0, 32'hFFFF_FFFF);
      reg_expect(n, REG_RATE_A1, 32'd0, 32'hFFFF_FFFF);
      reg_expect(n, REG_RATE_B, 32'd0, 32'hFFFF_FFFF);
      reg_expect(n, REG_FAIR_COEF, 32'h0000_6662, 32'hFFFF_FFFF);
      reg_expect(n, REG_INTERVALS, {16'd1000, 16'd1000}, 32'hFFFF_FFFF);
      reg_expect(n, REG_SHAPER_LIMITS, {16'd3232, 16'd1616}, 32'hFFFF_FFFF);
      reg_expect(n, REG_CORE_CTRL, 32'd1, 32'hFFFF_FFFF);
      for (logic [7:0] a = REG_RX_FRAMES; a <= REG_RX_ABORTS; a++) reg_expect(n, a, 32'd0, 32'hFFFF_FFFF);
      reg_expect(n, REG_TX_STQ_WORDS, 32'd0, 32'hFFFF_FFFF);
      reg_read(n, REG_TX_FAIR, data);
      reg_read(n, REG_TX_FRAMES, data);
      reg_expect(n, REG_CORE_COPIED, 32'd0, 32'hFFFF_FFFF);
    end

    // write and read back every writable register
    for (int n = focus; n <= focus; n++) begin
      foreach (rw_address[i]) begin
        value = board.random32() & rw_mask[i];
        reg_write(n, rw_address[i], value);
        reg_expect(n, rw_address[i], value, 32'hFFFF_FFFF);
      end
      value = {board.random32()[15:0], board.random32()[15:0]};
      reg_write(n, REG_SHAPER_LIMITS, value);
      reg_expect(n, REG_SHAPER_LIMITS, value, 32'hFFFF_FFFF);
      reg_write(n, REG_CORE_CTRL, 32'd0);
      reg_expect(n, REG_CORE_CTRL, 32'd0, 32'hFFFF_FFFF);
      reg_write(n, REG_CORE_CTRL, 32'd1);
    end
    // Layouts that hold a largest frame of each class at the reset lengths (65, 33, 203 and 203 words).
    for (int n = 0; n < 4; n++) begin
      begin
        int a0;
        int a1;
        a0 = board.random_range(65, 73);
        a1 = board.random_range(33, 309 - 203 - a0);
        value = region_word(a0, a1, board.random_range(203, 309 - a0 - a1));
      end
      reg_write(NODE_TOP, REG_REGION + n, value);
      reg_expect(NODE_TOP, REG_REGION + n, value, 32'hFFFF_FFFF);
    end
    value = {5'd0, 11'(board.random_range(24, 1616)), 5'd0, 11'(board.random_range(24, 512))};
    reg_write(NODE_TOP, REG_MAX_LEN_AB, value);
    reg_expect(NODE_TOP, REG_MAX_LEN_AB, value, 32'hFFFF_FFFF);
    value = 32'(board.random_range(24, 1616));
    reg_write(NODE_TOP, REG_MAX_LEN_C, value);
    reg_expect(NODE_TOP, REG_MAX_LEN_C, value, 32'hFFFF_FFFF);
    value = 32'(board.random_range(24, 1616));
    reg_write(NODE_TOP, REG_MAX_LEN_A1, value);
    reg_expect(NODE_TOP, REG_MAX_LEN_A1, value, 32'hFFFF_FFFF);

    // unknown registers and nodes
    expect_status(0, 0, 8'h0E, 32'd0, STATUS_NOREG);
    expect_status(1, 0, 8'h18, 32'd0, STATUS_NOREG);
    expect_status(2, 1, 8'hFF, 32'h1234_5678, STATUS_NOREG);
    // Release 1.1 takes 0x0A for MAX_LEN_A1, and 0x0B to 0x0F stay unknown.
    expect_status(NODE_TOP, 0, 8'h0B, 32'd0, STATUS_NOREG);
    expect_status(NODE_TOP, 1, 8'h0F, 32'h0000_0100, STATUS_NOREG);
    for (int hop = 5; hop < 8; hop++) begin
      logic [31:0] echo;
      ring_send({2'b01, 3'(hop), 3'b000}, REG_ID, 32'd0, status, echo);
      if (status != STATUS_NOREG) board.fail($sformatf("read with hop %0d answered status %0d, expected 3", hop, status));
    end

    // programmed values, then domain resets with access errors and reload
    // The committed rates are those of the layout sweep further on.
    for (int n = 0; n < 4; n++) begin
      reg_write(n, REG_RATE_A0, 32'h8000_0000);
      reg_write(n, REG_RATE_A1, 32'h2000_0000);
      reg_write(n, REG_RATE_B, 32'd0);
      reg_write(n, REG_SHAPER_LIMITS, {16'd3232, 16'd32});
      reg_write(n, REG_STQ_LOW_MED, {7'd0, 9'd96, 7'd0, 9'd64});
      reg_write(n, REG_STQ_HIGH_FULL, {7'd0, 9'd384, 7'd0, 9'd128});
      reg_write(n, REG_FAIR_COEF, 32'h0000_6662);
      reg_write(n, REG_INTERVALS, {16'd1000, 16'd1000});
      program_ringlet(n, 1);
    end
    for (int n = 0; n < 4; n++) reg_write(NODE_TOP, REG_REGION + n, corner_layout(n));
    reg_write(NODE_TOP, REG_MAX_LEN_AB, {5'd0, 11'd1616, 5'd0, 11'd512});
    reg_write(NODE_TOP, REG_MAX_LEN_C, 32'd1616);
    reg_write(NODE_TOP, REG_MAX_LEN_A1, 32'd256);
    for (int n = focus; n <= focus; n++) begin
      logic [31:0] soft_bits;
      // rx domain: status of STATUS during the reset, error on a station access, reload afterwards
      reg_write(NODE_TOP, REG_SOFT_RESET, 32'd1 << n);
      wait_reset_seen(n, REG_STATION_LO);
      reg_read(n, REG_STATUS, data);
      if (data[0] != 1'b0) board.fail($sformatf("ringlet %0d STATUS %08h shows rx loaded during its reset", n, data));
      expect_status(n, 0, REG_STATION_LO, 32'd0, STATUS_RESET);
      expect_status(n, 1, REG_STATION_LO, 32'h0BAD_0BAD, STATUS_RESET);
      expect_status(n, 0, REG_RX_FRAMES, 32'd0, STATUS_RESET);
      reg_expect(n, REG_CORE_CTRL, 32'd1, 32'hFFFF_FFFF);
      reg_write(NODE_TOP, REG_SOFT_RESET, 32'd0);
      read_after_reset(n, REG_STATION_LO, board.station[n][31:0], 32'hFFFF_FFFF);

      // core and tx domains
      for (int domain = 1; domain < 3; domain++) begin
        logic [7:0] address;
        address = (domain == 1) ? REG_CORE_CTRL : REG_TX_CTRL;
        soft_bits = 32'd1 << (4 * domain + n);
        reg_write(NODE_TOP, REG_SOFT_RESET, soft_bits);
        wait_reset_seen(n, address);
        reg_write(NODE_TOP, REG_SOFT_RESET, 32'd0);
        read_after_reset(n, address, (domain == 1) ? 32'd1 : {30'd0, 1'b1, board.ringlet_id[n]}, 32'hFFFF_FFFF);
      end
    end

    // frames for this station after a reset and after a short loss of signal
    for (int n = 0; n < 4; n++) begin
      board.inject_rx(board.make_rx_frame(n, 64, KIND_COPY, CLASS_C));
      board.inject_rx(board.make_rx_frame(n, 64, KIND_STRIP, CLASS_C));
      board.inject_rx(board.make_rx_frame(n, 64, KIND_TRANSIT, CLASS_A0));
    end
    wait_delivered(40000.0);
    for (int n = 0; n < 4; n++) begin
      los_pulse(n, 100.0);
      read_after_reset(n, REG_STATION_HI, {16'd0, board.station[n][47:32]}, 32'hFFFF_FFFF);
      restart_checks(n, 0);
    end
    wait_delivered(100000.0);
    for (int n = 0; n < 4; n++) begin
      reg_read(n, REG_CORE_COPIED, data);
      if (data == 0) board.fail($sformatf("ringlet %0d CORE_COPIED still 0 after copies", n));
    end

    // copying off: frames for the station are dropped, group frames only forwarded
    for (int n = 0; n < 4; n++) begin
      reg_write(n, REG_CORE_CTRL, 32'd0);
      board.copy_enable[n] = 0;
    end
    for (int n = 0; n < 4; n++) begin
      board.inject_rx(board.make_rx_frame(n, 64, KIND_COPY, CLASS_C));
      board.inject_rx(board.make_rx_frame(n, 80, KIND_GROUP, CLASS_A0));
      board.inject_rx(board.make_rx_frame(n, 64, KIND_COPY, CLASS_B));
    end
    wait_delivered(40000.0);
    for (int n = 0; n < 4; n++) begin
      reg_write(n, REG_CORE_CTRL, 32'd1);
      board.copy_enable[n] = 1;
      board.inject_rx(board.make_rx_frame(n, 64, KIND_COPY, CLASS_C));
    end
    wait_delivered(40000.0);

    // region layouts, sent while the receive counts below are read
    layout_sweep();

    // receive count read across the fall of rN_los, three pulses a ringlet
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < 4; n++) los_count_read(n);
    end
    wait_delivered(100000.0);
    for (int n = 0; n < 4; n++) reg_expect(NODE_TOP, REG_ADD_DISCARDS + n, 32'd1, 32'hFFFF_FFFF);
    pass();
  endtask

  // Runts of 1 to 17 bytes end before the decision, so no byte of them may reach the wire. Each follows a stripped,
  // copied or transit frame and comes before a transit frame, either back to back or with an idle byte on each side,
  // and carries that frame's class.
  task automatic runt_group(input int n, input int lead_length, input int lead_kind, input int length, input int spacing,
                            input int sc);
    tb_frame f;
    f = board.make_rx_frame(n, lead_length, lead_kind, board.random_range(0, 3));
    f.gap = 1;
    board.inject_rx(f);
    f = board.make_rx_frame(n, length, KIND_TRANSIT, sc);
    f.gap = spacing;
    board.inject_rx(f);
    f = board.make_rx_frame(n, LENGTH_MIN, KIND_TRANSIT, sc);
    f.gap = spacing;
    board.inject_rx(f);
  endtask

  task automatic runt_sweep(output int runts);
    int lead_kind [3] = '{KIND_STRIP, KIND_COPY, KIND_TRANSIT};
    int lead_length [12] = '{25, 29, 35, 42, 47, 53, 59, 70, 71, 77, 88, 100};
    runts = 0;

    // shortest frames in front
    // The class turns with the ringlet, so the four ringlets together send every combination of length, spacing,
    // leading frame and class once.
    foreach (lead_kind[k]) begin
      for (int length = 1; length < HEADER_BYTES; length++) begin
        for (int spacing = 0; spacing < 2; spacing++) begin
          for (int n = 0; n < 4; n++) begin
            runt_group(n, LENGTH_MIN, lead_kind[k], length, spacing, (n + length + k + spacing) % 4);
          end
          runts++;
        end
      end
    end
    wait_delivered(200000.0);

    // longer frames in front
    // Leading frames of 13 to 50 entries leave the FIFO and hold buffer pointers at other places when the runt
    // arrives. Every ringlet sends runts of one entry behind a transit frame of each length, one back to back and one
    // with idle bytes, and one longer runt behind a frame of turning kind.
    foreach (lead_length[i]) begin
      for (int n = 0; n < 4; n++) begin
        runt_group(n, lead_length[i], KIND_TRANSIT, 1, (i + 1) % 2, (n + i) % 4);
        runt_group(n, lead_length[i], KIND_TRANSIT, 2, i % 2, (n + i + 1) % 4);
        runt_group(n, lead_length[i], lead_kind[(n + i) % 3], 3 + (5 * i + n) % 15, (n + i) % 2, (n + i + 2) % 4);
      end
      runts += 3;
    end
    wait_delivered(200000.0);
  endtask

  // TEST: RECEIVE ERRORS
  task automatic test_errors();
    int expect_frames [4];
    int expect_hec [4];
    int expect_ttl [4];
    int expect_aborts [4];
    logic [15:0] last_fair_rate [4];
    logic [31:0] data;
    int          runts;
    bring_up(1);

    // runts, with no abort allowed on the wire
    runt_sweep(runts);
    for (int n = 0; n < 4; n++) begin
      expect_frames[n] = 3 * runts;
      expect_hec[n] = 0;
      expect_ttl[n] = 0;
      expect_aborts[n] = runts;
      board.abort_ok[n]++;
    end
    for (int n = 0; n < 4; n++) begin
      for (int round = 0; round < 2; round++) begin
        for (int kind = 0; kind < 10; kind++) begin
          tb_frame f;
          int      sc;
          sc = (round == 0) ? CLASS_A0 : CLASS_C;
          case (kind)
            0: begin  // bad HEC on a transit frame
              f = board.make_rx_frame(n, 80, KIND_TRANSIT, sc);
              f.data[16] = f.data[16] ^ 8'h01;
              expect_hec[n]++;
            end
            1: begin  // bad HEC on a frame for this station
              f = board.make_rx_frame(n, 64, KIND_COPY, sc);
              f.data[5] = f.data[5] ^ 8'h80;
              expect_hec[n]++;
            end
            2: begin  // TTL expiry
              f = board.make_rx_frame(n, 64, KIND_TRANSIT, sc);
              f.data[0] = (round == 0) ? 8'd1 : 8'd0;
              seal_header(f.data);
              expect_ttl[n]++;
            end
            3: begin  // abort code
              f = board.make_rx_frame(n, 300, KIND_TRANSIT, sc);
              f.cut_kind = CUT_ABORT;
              expect_aborts[n]++;
            end
            4: begin  // abort code on a copied frame
              f = board.make_rx_frame(n, 100, KIND_COPY, sc);
              f.cut_kind = CUT_ABORT;
              expect_aborts[n]++;
            end
            5: begin  // idle inside a frame
              f = board.make_rx_frame(n, 200, KIND_TRANSIT, sc);
              f.cut_kind = CUT_IDLE;
              f.cut_at = board.random_range(30, 150);
              expect_aborts[n]++;
            end
            6: begin  // runt, ends before byte 19
              f = board.make_rx_frame(n, (round == 0) ? 12 : 19, KIND_TRANSIT, sc);
              expect_aborts[n]++;
            end
            7: begin  // giant on the first round, one past the limit
              if (round == 0) begin
                f = board.make_rx_frame(n, LENGTH_MAX + 1, KIND_TRANSIT, (n % 2 == 0) ? CLASS_A0 : CLASS_C);
                expect_aborts[n]++;
              end else begin
                f = board.make_rx_frame(n, 40, KIND_STRIP, sc);
              end
            end
            8: begin  // fairness frame is consumed
              f = board.make_fair_frame(n, 16'hFFFF);
            end
            default: begin  // good frames between
              f = board.make_rx_frame(n, 64, KIND_GROUP, CLASS_B);
            end
          endcase
          f.gap = board.random_range(0, 3);
          board.inject_rx(f);
          expect_frames[n]++;
          board.inject_rx(board.mixed_rx_frame(n, board.random_range(24, 90)));
          expect_frames[n]++;
        end
      end
      board.inject_rx(board.make_rx_frame(n, 64, KIND_COPY, CLASS_C));
      expect_frames[n]++;
    end
    wait_delivered(200000.0);

    // counters
    for (int n = 0; n < 4; n++) begin
      reg_expect(n, REG_RX_FRAMES, expect_frames[n], 32'h0000_FFFF);
      reg_expect(n, REG_RX_HEC_ERRORS, expect_hec[n], 32'h0000_FFFF);
      reg_expect(n, REG_RX_TTL, expect_ttl[n], 32'h0000_FFFF);
      reg_expect(n, REG_RX_ABORTS, expect_aborts[n], 32'h0000_FFFF);
    end

    // fair rates for the partners
    // Five more fairness frames make seven rates received on each ringlet since por_n, more than the partner's rate
    // FIFO holds, so a receive reset that sent old rates again would leave the partner at an older one.
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 5; i++) begin
        last_fair_rate[n] = 16'h1000 * 16'(n + 1) + 16'h0100 * 16'(i) + 16'h0011;
        board.inject_rx(board.make_fair_frame(n, last_fair_rate[n]));
      end
    end

    // loss of signal in mid-frame, then recovery
    for (int n = 0; n < 4; n++) begin
      tb_frame f;
      f = board.make_rx_frame(n, 600, KIND_TRANSIT, (n % 2 == 0) ? CLASS_A0 : CLASS_C);
      board.inject_rx(f);
      while (!f.started) @(negedge core_clk);
      #(100.0 * board.rx_nominal);
      los_pulse(n, 200.0);
      if (f.to_wire) f.may_lose = 1;
      restart_checks(n, 0);
    end
    wait_delivered(200000.0);

    // A receive reset ends the rate stream of its ringlet, so each partner still holds the last rate received.
    for (int n = 0; n < 4; n++) begin
      reg_read(n ^ 1, REG_TX_FAIR, data);
      if (data[31:16] != last_fair_rate[n]) begin
        board.fail($sformatf("ringlet %0d allowed rate %04h, expected %04h, the last rate received on ringlet %0d", n ^ 1,
                             data[31:16], last_fair_rate[n], n));
      end
    end
    pass();
  endtask

  // TEST: FRAME-LENGTH SWEEP THROUGH EVERY QUEUE
  task automatic test_lengths();
    int lengths [$];
    int add_class [4] = '{CLASS_A0, CLASS_B, CLASS_C, CLASS_A1};
    tb_frame add;
    tb_frame slow_a1;
    phase_check = 1;
    bring_up(1);
    // Shapers pass from 32 bytes, so committed adds start after 256 clocks at 1/8 instead of 12,928. Ringlet 1 earns
    // class A1 credit in single 1/64 steps, the smallest and odd step at width 24, so its class A1 frame leaves
    // only on credit earned one step at a time.
    for (int n = 0; n < 4; n++) begin
      reg_write(n, REG_RATE_A0, 32'h2000_0000);
      reg_write(n, REG_RATE_A1, (n == 1) ? 32'h0400_0000 : 32'h2000_0000);
      reg_write(n, REG_RATE_B, 32'h2000_0000);
      reg_write(n, REG_SHAPER_LIMITS, {16'd1616, 16'd32});
      reg_write(NODE_TOP, REG_REGION + n, region_word(66, 33, 207));
    end
    wait_ring_cycles(32);

    // every residue of a 16-byte word, then one past the word boundaries of long frames
    for (int length = 24; length <= 40; length++) lengths.push_back(length);
    lengths = {lengths, 65, 129, 513, 1601, 1615, 1616};
    foreach (lengths[i]) begin
      int length;
      length = lengths[i];
      board.inject_rx(board.make_rx_frame(0, length, KIND_TRANSIT, (i % 2 == 0) ? CLASS_A0 : CLASS_A1));
      board.inject_rx(board.make_rx_frame(1, length, KIND_TRANSIT, (i % 2 == 0) ? CLASS_C : CLASS_B));
      board.inject_rx(board.make_rx_frame(2, length, KIND_COPY, board.random_range(0, 3)));
      board.inject_rx(board.make_rx_frame(3, length, KIND_GROUP, (i % 2 == 0) ? CLASS_B : CLASS_C));
      begin
        int n;
        int sc;
        n = i % 4;
        sc = add_class[(i / 4) % 4];
        // release 1.1: the largest class A1 frame is 256 bytes at reset, A0's 512
        if (sc == CLASS_A0 && length > 512 || sc == CLASS_A1 && length > 256) sc = CLASS_B;
        add = board.make_add_frame(n, length, sc);
        if (n == 1 && sc == CLASS_A1) slow_a1 = add;
        board.push_add(add);
      end
    end

    // 32 bytes of class A1 credit take 2048 transmit clocks at 1/64, so 60 us covers the frames ahead as well.
    while (!slow_a1.started) @(negedge core_clk);
    begin
      real deadline;
      deadline = $realtime + 60000.0;
      while (!slow_a1.seen_wire && $realtime < deadline) #(1000.0);
      if (!slow_a1.seen_wire) board.fail("r1_txd: class A1 frame not sent 60 us after it was added, at a committed rate of 1/64");
    end
    wait_delivered(900000.0);
    pass();
  endtask

  // TEST: OUT OF SERVICE WITH A BLOCKED ADD AND DURING A CUT-THROUGH FRAME
  task automatic test_oos();
    logic [31:0] data;
    int discards_before;
    int lost_before;
    tb_frame f;
    board.defer_duplicates = 1;
    bring_up(1);
    oos_mask = 4'd0;

    // ringlet 2: out of service while short class A0 adds leave from the staging, the others under traffic
    for (int n = 0; n < 4; n++) background_rx[n] = (n == 2) ? 0 : 2;
    background_add[0] = 1;
    background_add[3] = 1;
    reg_write(2, REG_RATE_A0, 32'hC000_0000);
    reg_write(2, REG_SHAPER_LIMITS, {16'd3232, 16'd32});
    a0_feed[2] = 1;
    #(1500.0);
    for (int i = 0; i < 3; i++) begin
      #(2000.0 * board.random_unit());
      a0_feed[2] = 0;
      oos_cycle(2, 0, 1);
      a0_feed[2] = 1;
      forward_probe(2);
    end
    a0_feed[2] = 0;
    while (board.client_queue[2].size() > 0 || s_axis_tvalid) #(200.0);
    #(2000.0);
    reg_write(2, REG_RATE_A0, 32'd0);
    reg_write(2, REG_SHAPER_LIMITS, {16'd3232, 16'd1616});

    // ringlet 1: every region stopped inside a frame
    // Class A0 and A1 adds with no committed rate stay blocked by shaper credit, a longest class C frame is on the
    // line and a longest class B frame waits behind it, so each of the four regions has fetched a descriptor and not
    // sent its last word when the ringlet goes out. Release 1.1 counts each of them in ADD_DISCARDS, four at once,
    // and its A1 frames are at most 256 bytes. None of these frames can lie whole in the staging, so the discard
    // check below needs the count to match the lost frames exactly.
    reg_read(NODE_TOP, REG_ADD_DISCARDS + 1, data);
    discards_before = data;
    for (int i = 0; i < 2; i++) begin
      f = board.make_add_frame(1, 250, CLASS_A0);
      f.may_lose = 1;
      board.push_add(f);
      f = board.make_add_frame(1, 250, CLASS_A1);
      f.may_lose = 1;
      board.push_add(f);
    end
    for (int n = 0; n < 4; n++) background_rx[n] = 2;
    background_add[0] = 1;
    background_add[3] = 1;
    #(4000.0);
    begin
      tb_frame on_line;
      tb_frame behind;
      on_line = board.make_add_frame(1, LENGTH_MAX, CLASS_C);
      on_line.may_lose = 1;
      board.push_add(on_line);
      while (wire_tag_now[1] != on_line.tag && !on_line.seen_wire && !board.failed) @(negedge core_clk);
      behind = board.make_add_frame(1, LENGTH_MAX, CLASS_B);
      behind.may_lose = 1;
      board.push_add(behind);
      while (behind.last_in_ns == 0.0 && !board.failed) @(negedge core_clk);
      repeat (64) @(negedge core_clk);
      if (on_line.seen_wire) board.fail("bench: the class C frame left before ringlet 1 went out of service");
    end
    lost_before = board.lost_count(1, 1);
    oos_cycle(1, 1);
    reg_read(NODE_TOP, REG_ADD_DISCARDS + 1, data);
    $display("ringlet 1: ADD_DISCARDS rose by %0d", int'(data) - discards_before);
    if (int'(data) - discards_before < 4) board.fail($sformatf("ADD_DISCARDS_R1 rose by %0d with all four regions stopped inside a frame", int'(data) - discards_before));

    // ringlet 2: out of service while a cut-through class A frame is on the wire
    background_rx[2] = 0;
    #(2000.0);
    f = board.make_rx_frame(2, LENGTH_MAX, KIND_TRANSIT, CLASS_A0);
    f.gap = 40;
    board.inject_rx(f);
    while (!f.started) @(negedge core_clk);
    wait (tx_ctl[2] == LINE_DATA);
    repeat (100) @(negedge tx_clk);
    f.may_lose = 1;
    oos_cycle(2, 1);
    background_rx[2] = 2;

    // ringlet 0: out of service while a longest class A0 add is on the wire, under traffic
    // The top stops the add stream, so the staging of region A0 runs dry inside the frame and the frame must end
    // with the abort code. Then quick cycles of ringlets 3 and 1 while copies arrive.
    reg_write(0, REG_RATE_A0, 32'hC000_0000);
    reg_write(0, REG_SHAPER_LIMITS, {16'd3232, 16'd32});
    f = board.make_add_frame(0, 512, CLASS_A0);
    board.push_add(f);
    while (wire_tag_now[0] != f.tag && !f.seen_wire && !board.failed) @(negedge core_clk);
    if (f.seen_wire) board.fail("bench: the class A0 frame left before ringlet 0 went out of service");
    oos_cycle(0, 1);
    if (f.seen_wire) board.fail("r0_txd: the class A0 add on the wire at out of service was sent whole after the add stream stopped");
    reg_write(0, REG_RATE_A0, 32'd0);
    reg_write(0, REG_SHAPER_LIMITS, {16'd3232, 16'd1616});
    #(1000.0 * board.random_unit());
    oos_cycle(3, 0);
    #(1000.0 * board.random_unit());
    oos_cycle(1, 0);
    #(5000.0);
    settle_traffic(40000.0);
    restart_report(100000.0);
    wait_delivered(100000.0);
    pass();
  endtask

  // Each hold starts once the count of accepted beats modulo 8 is the hold's index. The output register and the
  // eight egress FIFO entries then fill, and the write pointer rests on a different entry in every hold while no
  // beat arrives. A 400-cycle hold stores under 40 words a ringlet, far from a full region, so nothing may drop.
  task automatic egress_holds();
    int cycles [8] = '{140, 310, 100, 230, 400, 170, 260, 120};
    for (int k = 0; k < 8; k++) begin
      int waited;
      waited = 0;
      repeat (24) @(negedge core_clk);
      #0.2;
      while (egress_beats % 8 != k && waited < 2000) begin
        @(negedge core_clk);
        #0.2;
        waited++;
      end
      if (egress_beats % 8 != k) begin
        board.fail($sformatf("egress hold %0d: copied beats stopped before the hold began", k));
        return;
      end
      egress_hold = 1;
      repeat (cycles[k]) @(negedge core_clk);
      #0.2;
      if (m_axis_tvalid !== 1'b1) board.fail($sformatf("egress hold %0d: no beat waiting at m_axis after %0d cycles", k, cycles[k]));
      egress_hold = 0;
    end
  endtask

  // four longest copies finishing together, 60 short ones per ringlet, and the egress held at eight places
  task automatic copy_bursts();
    real     start_ns;
    tb_frame longest [4];
    tb_frame copies [$];
    start_ns = $realtime + 2000.0;
    for (int n = 0; n < 4; n++) begin
      longest[n] = board.make_rx_frame(n, LENGTH_MAX, KIND_COPY, CLASS_C);
      longest[n].start_after_ns = start_ns;
      board.inject_rx(longest[n]);
      copies.push_back(longest[n]);
      for (int i = 0; i < 60; i++) begin
        copies.push_back(board.make_rx_frame(n, 24, KIND_COPY, board.random_range(0, 3)));
        board.inject_rx(copies[$]);
      end
    end

    // held egress
    // Mixed lengths behind the short frames keep copies arriving until the last hold ends.
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 16; i++) begin
        copies.push_back(board.make_rx_frame(n, board.random_range(24, 160), KIND_COPY, board.random_range(0, 3)));
        board.inject_rx(copies[$]);
      end
    end
    while (!(longest[0].seen_client && longest[1].seen_client && longest[2].seen_client && longest[3].seen_client) && !board.failed) #(100.0);
    egress_holds();
    begin
      real deadline;
      int  waiting;
      deadline = $realtime + 100000.0;
      do begin
        #(1000.0);
        waiting = 0;
        foreach (copies[i]) if (!copies[i].seen_client) waiting++;
      end while (waiting > 0 && $realtime < deadline && !board.failed);
      if (waiting > 0) board.fail($sformatf("%0d copied frames not delivered 100 us after the held egress", waiting));
    end
  endtask

  // Class A0 frames over the largest class A0 frame (512 bytes) are discarded and counted, and each returns its
  // reservation, so the 512-byte frame behind them still fits in region A0 (68 words against 65).
  // The A0 credit stays at 0 while RATE_A0 is 0, so that frame starts only when a quarter of a byte a clock has
  // earned the low limit of 1616 bytes, 6464 transmit clocks, and 3 more for the rate and pass registers. The bench
  // sees the new rate loaded between the write and a few ring clocks after its response, and a fairness frame may
  // go first.
  task automatic first_a0_wait();
    tb_frame first_a0 [4];
    real     write_ns [4];
    real     answer_ns [4];
    real     end_ns [4];
    int      wait_clocks;
    int      waiting;
    wait_clocks = 1616 * 4 + 3;
    for (int n = 0; n < 4; n++) begin
      write_ns[n] = $realtime;
      reg_write(n, REG_RATE_A0, 32'h4000_0000);
      answer_ns[n] = $realtime;
      for (int i = 0; i < 2; i++) begin
        tb_frame f;
        f = board.make_add_frame(n, 600, CLASS_A0);
        f.to_wire = 0;
        board.push_add(f);
      end
      first_a0[n] = board.make_add_frame(n, 512, CLASS_A0);
      board.push_add(first_a0[n]);
      end_ns[n] = -1.0;
    end
    waiting = 4;
    while (waiting > 0 && !board.failed && $realtime < answer_ns[3] + (wait_clocks + 24 + 512 + 16) * board.tx_period) begin
      @(posedge tx_clk);
      for (int n = 0; n < 4; n++) begin
        if (end_ns[n] < 0.0 && first_a0[n].seen_wire) begin
          end_ns[n] = $realtime;
          waiting--;
        end
      end
    end
    for (int n = 0; n < 4; n++) begin
      real waited;
      real latest;
      if (end_ns[n] < 0.0) begin
        board.fail($sformatf("r%0d_txd: first class A0 frame not sent %0d clocks after RATE_A0 was raised", n,
                             wait_clocks + 24 + 512));
        break;
      end
      // the first byte left 512 clocks before the edge that found the frame done
      waited = (end_ns[n] - 512.0 * board.tx_period - write_ns[n]) / board.tx_period;
      latest = (answer_ns[n] - write_ns[n] + 4.0 * ring_period) / board.tx_period + wait_clocks + 24;
      $display("ringlet %0d: first class A0 frame started %0.1f transmit clocks after the write of RATE_A0", n, waited);
      if (waited < wait_clocks) begin
        board.fail($sformatf("r%0d_txd: first class A0 frame started %0.1f clocks after RATE_A0 was raised, before its credit reached the low limit at %0d",
                             n, waited, wait_clocks));
      end
      if (waited > latest) begin
        board.fail($sformatf("r%0d_txd: first class A0 frame started %0.1f clocks after RATE_A0 was raised, later than %0.1f",
                             n, waited, latest));
      end
    end
  endtask

  // TEST: COPIED FRAMES FINISHING TOGETHER, AND TWO CLIENT FRAMES OF ONE CLASS
  // The first class A0 frame after RATE_A0 is raised waits about 90 us for its credit. Copied frames use only the
  // receive side and m_axis, so that wait runs beside the copy bursts.
  task automatic test_copy_burst();
    logic [31:0] data;
    int          discards_before;
    tb_frame     first;
    tb_frame     second;
    int          discards_b [4];
    bring_up(1);
    egress_ready_mode = 0;
    fork
      copy_bursts();
      first_a0_wait();
    join
    wait_delivered(20000.0);
    // ADD_DISCARDS count from por_n, and only the two over-long class A0 frames of each ringlet were discarded.
    for (int n = 0; n < 4; n++) reg_expect(NODE_TOP, REG_ADD_DISCARDS + n, 32'd2, 32'hFFFF_FFFF);
    for (int n = 0; n < 4; n++) reg_expect(NODE_TOP, REG_RCV_DROPS + n, 32'd0, 32'hFFFF_FFFF);
    for (int n = 0; n < 4; n++) begin
      int copied;
      copied = 0;
      foreach (board.frame_by_tag[tag]) if (board.frame_by_tag[tag].ringlet == n && board.frame_by_tag[tag].seen_client) copied++;
      reg_expect(n, REG_CORE_COPIED, copied, 32'hFFFF_FFFF);
    end

    // 24 bytes then 1616 bytes of class C, each started while s_axis_send is 1
    reg_read(NODE_TOP, REG_ADD_DISCARDS + 3, data);
    discards_before = data;
    client_respect_send[3] = 1;
    first = board.make_add_frame(3, 24, CLASS_C);
    second = board.make_add_frame(3, LENGTH_MAX, CLASS_C);
    board.push_add(first);
    board.push_add(second);
    wait_delivered(60000.0);
    if (!first.sent_with_send || !second.sent_with_send) board.fail("s_axis_send fell between the 24-byte and the longest frame");
    reg_expect(NODE_TOP, REG_ADD_DISCARDS + 3, discards_before, 32'hFFFF_FFFF);

    // Longest class B frames fill region B (204 words) one at a time: each must be started only when it fits.
    for (int n = 0; n < 4; n++) begin
      reg_read(NODE_TOP, REG_ADD_DISCARDS + n, data);
      discards_b[n] = data;
      client_respect_send[n] = 1;
      for (int i = 0; i < 2; i++) board.push_add(board.make_add_frame(n, LENGTH_MAX, CLASS_B));
    end
    wait_delivered(100000.0);
    for (int n = 0; n < 4; n++) reg_expect(NODE_TOP, REG_ADD_DISCARDS + n, discards_b[n], 32'hFFFF_FFFF);

    // reservation returned after a class change
    // An over-long class A1 frame follows a class C frame, with tuser still at class C in the idle cycles between.
    // Its discard must return the class A1 reservation, not the class C one. Release 1.1 gives A1 a region of its
    // own (36 words) and a largest frame of its own (256 bytes, 33 words). A1 has no committed rate here, so a
    // 256-byte A1 frame stays in its region and leaves 3 of the 36 words, too few for another.
    begin
      tb_frame leader;
      tb_frame held;
      leader = board.make_add_frame(3, 64, CLASS_C);
      board.push_add(leader);
      while (!leader.started || s_axis_tvalid) @(negedge core_clk);
      repeat (4) @(negedge core_clk);
      begin
        tb_frame f;
        f = board.make_add_frame(3, 300, CLASS_A1);
        f.to_wire = 0;
        board.push_add(f);
      end
      held = board.make_add_frame(3, 256, CLASS_A1);
      board.push_add(held);
      while (!held.started || s_axis_tvalid) @(negedge core_clk);
      repeat (8) @(negedge core_clk);
      repeat (64) begin
        @(negedge core_clk);
        if (s_axis_send[13] !== 1'b0) board.fail("s_axis_send[13] is 1 with 3 words of region A1 free, fewer than a largest frame");
      end
      reg_write(3, REG_SHAPER_LIMITS, {16'd3232, 16'd0});
      wait_delivered(40000.0);
      begin
        int waited;
        waited = 0;
        while (s_axis_send[13] !== 1'b1 && waited < 512) begin
          @(negedge core_clk);
          waited++;
        end
        if (s_axis_send[13] !== 1'b1) board.fail("s_axis_send[13] still 0 after region A1 of ringlet 3 emptied");
      end
      reg_expect(NODE_TOP, REG_ADD_DISCARDS + 3, discards_b[3] + 1, 32'hFFFF_FFFF);
    end
    pass();
  endtask

  // TEST: PARTNER RATES ACROSS A TRANSMIT RESET
  // Ringlet 2 advertises every 128 transmit clocks, and ringlet 3 sends each of its rates as a fairness frame. The
  // bench finds the transmit edge of ringlet 2's advertisements from ringlet 3's frames, and from the clock edges it
  // drives it works out the core edge at which each rate reaches ringlet 3's peer_adv pins.
  localparam int PARTNER_CORE     = 0;
  localparam int PARTNER_TX       = 1;
  localparam int PARTNER_RING     = 2;
  localparam int PARTNER_INTERVAL = 128;
  localparam int PARTNER_ROUNDS   = 12;
  localparam int PARTNER_SEARCH   = 16;     // advertisements tried for an offset not yet reached

  bit  partner_on;
  real partner_core_edges [$];
  real partner_tx_edges [$];
  real partner_ring_edges [$];
  real partner_frames [$];              // tx edge after which byte 0 of a fairness frame is on r3_txd
  int  partner_aborts;
  real partner_command_ns;              // ring edge that sampled byte 0 of the last command
  bit  partner_valid_before;

  initial begin
    partner_on = 0;
    partner_aborts = 0;
    partner_command_ns = 0.0;
    partner_valid_before = 0;
  end

  always @(posedge core_clk) if (partner_on) partner_core_edges.push_back($realtime);
  always @(posedge tx_clk) if (partner_on) partner_tx_edges.push_back($realtime);

  always @(posedge ring_clk) begin
    if (partner_on) begin
      partner_ring_edges.push_back($realtime);
      if (rr_in_valid === 1'b1 && !partner_valid_before) partner_command_ns = $realtime;
    end
    partner_valid_before = (rr_in_valid === 1'b1);
  end

  initial begin : partner_monitor
    int  length;
    bit  fairness;
    real start_ns;
    length = 0;
    fairness = 0;
    start_ns = 0.0;
    forever begin
      @(negedge tx_fwd[3]);
      if (!partner_on || tx_ctl[3] !== LINE_DATA && tx_ctl[3] !== LINE_LAST && tx_ctl[3] !== LINE_ABORT) begin
        length = 0;
        continue;
      end
      if (length == 0) start_ns = tx_rise_ns[3];
      if (length == 1) fairness = (txd[3][5:4] == TYPE_FAIRNESS);
      length++;
      if (tx_ctl[3] != LINE_DATA) begin
        if (fairness && tx_ctl[3] == LINE_ABORT) partner_aborts++;
        else if (fairness) partner_frames.push_back(start_ns);
        length = 0;
      end
    end
  end

  // EDGE ARITHMETIC
  // Recorded edges, and beyond the last one the clock's period.
  function automatic real partner_period(input int clock);
    case (clock)
      PARTNER_CORE: return core_period;
      PARTNER_TX:   return board.tx_period;
      default:      return ring_period;
    endcase
  endfunction

  function automatic int partner_count(input int clock);
    case (clock)
      PARTNER_CORE: return partner_core_edges.size();
      PARTNER_TX:   return partner_tx_edges.size();
      default:      return partner_ring_edges.size();
    endcase
  endfunction

  function automatic real partner_recorded(input int clock, input int index);
    case (clock)
      PARTNER_CORE: return partner_core_edges[index];
      PARTNER_TX:   return partner_tx_edges[index];
      default:      return partner_ring_edges[index];
    endcase
  endfunction

  function automatic real partner_edge(input int clock, input int index);
    int last;
    last = partner_count(clock) - 1;
    if (index <= last) return partner_recorded(clock, index);
    return partner_recorded(clock, last) + (index - last) * partner_period(clock);
  endfunction

  // first edge strictly after a time
  function automatic int partner_after(input int clock, input real when);
    int low;
    int high;
    int last;
    last = partner_count(clock) - 1;
    if (partner_recorded(clock, last) <= when) begin
      return last + 1 + int'($floor((when - partner_recorded(clock, last)) / partner_period(clock)));
    end
    low = 0;
    high = last;
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (partner_recorded(clock, middle) > when) high = middle;
      else low = middle + 1;
    end
    return low;
  endfunction

  // An edge of the clock within 20 ps of the time leaves the order of the two open.
  function automatic bit partner_close(input int clock, input real when);
    int index;
    index = partner_after(clock, when);
    return (partner_edge(clock, index) - when < 0.02) || (index > 0 && when - partner_edge(clock, index - 1) < 0.02);
  endfunction

  // TIMING OF THE RATE PATH
  // A rate written by ringlet 2's transmit side at tx edge t passes two synchronizer flops and the output register of
  // ringlet 2 and two registers of the exchange, so ringlet 3 samples it at the fifth core edge after the first one
  // after t.
  function automatic int partner_arrival(input int t, output bit unsure);
    real written;
    written = partner_edge(PARTNER_TX, t);
    unsure = partner_close(PARTNER_CORE, written);
    return partner_after(PARTNER_CORE, written) + 5;
  endfunction

  // byte 0 of its fairness frame after the third tx edge, on an idle line
  function automatic int partner_start(input int arrival, output bit unsure);
    real sampled;
    sampled = partner_edge(PARTNER_CORE, arrival);
    unsure = partner_close(PARTNER_TX, sampled);
    return partner_after(PARTNER_TX, sampled) + 2;
  endfunction

  // The top core domain takes a SOFT_RESET write at the third core edge after ring edge 20 of its byte 0, and the
  // transmit request of the partition follows two core edges later.
  function automatic int partner_request(input real command_ns, output bit unsure);
    real load;
    load = partner_edge(PARTNER_RING, partner_after(PARTNER_RING, command_ns - 0.01) + 20);
    unsure = partner_close(PARTNER_CORE, load);
    return partner_after(PARTNER_CORE, load) + 4;
  endfunction

  // First core edge whose rate is sent when the request rises at core edge rise. The link's transmit side is ready
  // at tx edge 6 of the rise and runs at tx edge 7. The core side runs from the third core edge after the first one
  // after tx edge 6 when the next core edge also comes before tx edge 7, and a core edge later otherwise.
  function automatic int partner_first(input int rise, output bit unsure);
    real rise_ns;
    real ready_ns;
    real run_ns;
    int  first_core;
    rise_ns = partner_edge(PARTNER_CORE, rise);
    ready_ns = partner_edge(PARTNER_TX, partner_after(PARTNER_TX, rise_ns) + 5);
    run_ns = ready_ns + board.tx_period;
    first_core = partner_after(PARTNER_CORE, ready_ns);
    unsure = partner_close(PARTNER_TX, rise_ns) || partner_close(PARTNER_CORE, ready_ns)
             || partner_close(PARTNER_TX, partner_edge(PARTNER_CORE, first_core + 1));
    return (partner_edge(PARTNER_CORE, first_core + 1) < run_ns) ? first_core + 4 : first_core + 5;
  endfunction

  // A write of SOFT_RESET whose byte 0 is sampled at ring edge ring0. The ring server sends it from the next falling
  // edge, so it is queued just after the rising edge before ring0.
  task automatic partner_soft_reset(input int ring0, input logic [31:0] value, output real command_ns);
    real planned_ns;
    planned_ns = partner_edge(PARTNER_RING, ring0);
    if (partner_edge(PARTNER_RING, ring0 - 1) < $realtime || ring_issued != ring_completed) begin
      board.fail("bench: the ring is not free for the SOFT_RESET write at its planned edge");
      return;
    end
    #(partner_edge(PARTNER_RING, ring0 - 1) + 1.0 - $realtime);
    reg_write(NODE_TOP, REG_SOFT_RESET, value);
    command_ns = partner_command_ns;
    if (command_ns < planned_ns - 0.01 || command_ns > planned_ns + 0.01) begin
      board.fail($sformatf("bench: SOFT_RESET write sampled at %0.2f ns, planned %0.2f ns", command_ns, planned_ns));
    end
  endtask

  task automatic test_partner_rate();
    int  offsets [PARTNER_ROUNDS];
    int  round_fall [PARTNER_ROUNDS];
    int  round_rise [PARTNER_ROUNDS];
    int  round_first [PARTNER_ROUNDS];
    bit  round_unsure [PARTNER_ROUNDS];
    int  round_target [PARTNER_ROUNDS];
    int  calibration [$];
    int  phase;
    int  candidates;
    int  next_advert;
    real end_ns;
    logic [31:0] intervals;

    bring_up(0);
    board.rate_full[3] = 1;
    reg_read(2, REG_INTERVALS, intervals);
    reg_write(2, REG_INTERVALS, {intervals[31:16], 16'(PARTNER_INTERVAL)});
    partner_on = 1;
    #(2.5 * PARTNER_INTERVAL * board.tx_period);
    partner_frames.delete();

    // PHASE OF THE ADVERTISEMENTS
    // Each frame on ringlet 3 leaves a few tx edges open for ringlet 2's write. The phase is the one tx edge that
    // explains eight frames in a row, 128 tx edges apart.
    while (partner_frames.size() < 8) #(board.tx_period * PARTNER_INTERVAL);
    for (int i = 0; i < 8; i++) calibration.push_back(partner_after(PARTNER_TX, partner_frames[i] - 0.01));
    for (int i = 1; i < 8; i++) begin
      if (calibration[i] - calibration[i - 1] < PARTNER_INTERVAL - 2 || calibration[i] - calibration[i - 1] > PARTNER_INTERVAL + 2) begin
        board.fail($sformatf("r3_txd: fairness frames %0d tx clocks apart, ringlet 2 advertises every %0d",
                             calibration[i] - calibration[i - 1], PARTNER_INTERVAL));
      end
    end
    candidates = 0;
    phase = 0;
    for (int t = calibration[0] - 12; t <= calibration[0] - 3; t++) begin
      int fits;
      fits = 0;
      for (int i = 0; i < 8; i++) begin
        bit unsure_arrival;
        bit unsure_start;
        int start;
        start = partner_start(partner_arrival(t + i * PARTNER_INTERVAL, unsure_arrival), unsure_start);
        if (start == calibration[i] || unsure_arrival || unsure_start) fits++;
      end
      if (fits == 8) begin
        candidates++;
        phase = t;
      end
    end
    if (candidates != 1) begin
      board.fail($sformatf("bench: %0d phases of ringlet 2's advertisements explain ringlet 3's frames", candidates));
      return;
    end
    next_advert = 9;

    // RESETS
    // Round r releases ringlet 3's transmit side so that an advertisement reaches it offsets[r] core edges after
    // the first edge whose rate must be sent. The reset is requested half an interval before the advertisement
    // ahead of that one, which must be lost.
    for (int r = 0; r < PARTNER_ROUNDS; r++) offsets[r] = r - 6;
    for (int r = 0; r < PARTNER_ROUNDS && !board.failed; r++) begin
      int  chosen_advert;
      int  chosen_ring;
      int  set_ring;
      real command_ns;
      bit  unsure;
      bit  edge_reached;
      bit  before_reached;
      edge_reached = 0;
      before_reached = 0;
      for (int i = 0; i < r; i++) begin
        if (offsets[i] == 0) edge_reached = 1;
        if (offsets[i] == -1) before_reached = 1;
      end
      chosen_advert = -1;
      for (int k = next_advert; k < next_advert + 4 * PARTNER_SEARCH && chosen_advert < 0; k++) begin
        int  arrival;
        real arrival_ns;
        int  center;
        arrival = partner_arrival(phase + k * PARTNER_INTERVAL, unsure);
        arrival_ns = partner_edge(PARTNER_CORE, arrival);
        if (unsure || arrival_ns - 1.5 * PARTNER_INTERVAL * board.tx_period - 26.0 * ring_period - 6.0 * core_period < $realtime) continue;
        center = partner_after(PARTNER_RING, arrival_ns - 24.0 * ring_period);
        for (int ring0 = center - 3; ring0 <= center + 3 && chosen_advert < 0; ring0++) begin
          int  rise;
          int  first;
          bit  unsure_rise;
          bit  unsure_first;
          rise = partner_request(partner_edge(PARTNER_RING, ring0), unsure_rise);
          first = partner_first(rise, unsure_first);
          for (int i = r; i < PARTNER_ROUNDS && chosen_advert < 0; i++) begin
            if (!unsure_rise && !unsure_first && (arrival - first == offsets[i]
                || k >= next_advert + PARTNER_SEARCH && edge_reached && before_reached && i == r
                   && arrival - first >= -6 && arrival - first <= 5)) begin
              chosen_advert = k;
              chosen_ring = ring0;
              offsets[i] = offsets[r];
              offsets[r] = arrival - first;
            end
          end
        end
      end
      if (chosen_advert < 0) begin
        board.fail($sformatf("bench: no release found for round %0d", r));
        break;
      end
      set_ring = partner_after(PARTNER_RING, partner_edge(PARTNER_CORE, partner_arrival(phase + chosen_advert * PARTNER_INTERVAL, unsure))
                               - 1.5 * PARTNER_INTERVAL * board.tx_period - 20.0 * ring_period - 6.0 * core_period);
      round_target[r] = partner_arrival(phase + chosen_advert * PARTNER_INTERVAL, unsure);

      partner_soft_reset(set_ring, 32'h0000_0800, command_ns);
      round_fall[r] = partner_request(command_ns, unsure);
      partner_soft_reset(chosen_ring, 32'h0000_0000, command_ns);
      round_rise[r] = partner_request(command_ns, round_unsure[r]);
      round_first[r] = partner_first(round_rise[r], unsure);
      round_unsure[r] = round_unsure[r] || unsure;
      $display("partner_rate round %0d: request falls at core edge %0d and rises at %0d, rates sent from edge %0d (edge %0d of the partition, %0d after ring edge 0), advertisement at offset %0d",
               r, round_fall[r], round_rise[r], round_first[r], round_first[r] - round_rise[r],
               round_first[r] - partner_after(PARTNER_CORE, command_ns) + 1, round_target[r] - round_first[r]);
      next_advert = chosen_advert + 3;
    end
    #(2.2 * PARTNER_INTERVAL * board.tx_period);
    end_ns = $realtime - 40.0 * board.tx_period;

    // FRAME BY FRAME
    // Each advertisement before a reset request or from the first edge after it leaves as a fairness frame, at its
    // exact tx edge on an idle line or a little later while the transmit domain loads, and none in between does.
    begin
      int matched;
      int lost;
      int used [$];
      foreach (partner_frames[i]) used.push_back(0);
      matched = 0;
      lost = 0;
      for (int k = 0; !board.failed; k++) begin
        int  arrival;
        int  start;
        int  frame_tx;
        bit  unsure_arrival;
        bit  unsure_start;
        bit  send;
        bit  optional;
        int  latest;
        int  round_of;
        arrival = partner_arrival(phase + k * PARTNER_INTERVAL, unsure_arrival);
        start = partner_start(arrival, unsure_start);
        if (partner_edge(PARTNER_TX, start) > end_ns) break;
        send = 1;
        optional = unsure_arrival || unsure_start;
        latest = start;
        round_of = -1;
        for (int r = 0; r < PARTNER_ROUNDS; r++) begin
          if (arrival >= round_fall[r] - 48 && arrival < round_first[r] + 40) round_of = r;
        end
        if (round_of >= 0) begin
          if (arrival < round_fall[round_of] + 48) begin
            board.fail($sformatf("bench: an advertisement reached ringlet 3 at core edge %0d, near the reset request at %0d",
                                 arrival, round_fall[round_of]));
          end
          send = (arrival >= round_first[round_of]);
          latest = start + 14;
          if (round_unsure[round_of] && (arrival - round_first[round_of] <= 1 && arrival - round_first[round_of] >= -1)) begin
            optional = 1;
          end
        end
        frame_tx = -1;
        foreach (partner_frames[i]) begin
          int index;
          index = partner_after(PARTNER_TX, partner_frames[i] - 0.01);
          if (!used[i] && frame_tx < 0 && index >= start - (optional ? 1 : 0) && index <= latest + (optional ? 1 : 0)) begin
            frame_tx = index;
            used[i] = 1;
          end
        end
        if (send && frame_tx < 0 && !optional) begin
          board.fail($sformatf("r3_txd: the partner rate that reached ringlet 3 at core edge %0d was not sent%s", arrival,
                               (round_of >= 0) ? $sformatf(" (%0d core edges from the first edge of reset %0d)", arrival - round_first[round_of], round_of) : ""));
        end
        if (!send && frame_tx >= 0 && !optional) begin
          board.fail($sformatf("r3_txd: the partner rate that reached ringlet 3 at core edge %0d, %0d core edges before the first edge of reset %0d, was sent at tx edge %0d",
                               arrival, round_first[round_of] - arrival, round_of, frame_tx));
        end
        if (round_of >= 0 && arrival >= round_first[round_of] - 8) begin
          $display("partner_rate reset %0d: rate at core edge %0d, offset %0d from the first edge: %s", round_of, arrival,
                   arrival - round_first[round_of], (frame_tx >= 0) ? $sformatf("sent at tx edge %0d", frame_tx) : "lost");
        end
        if (frame_tx >= 0) matched++;
        if (!send) lost++;
      end
      foreach (partner_frames[i]) begin
        if (!used[i] && partner_frames[i] <= end_ns && !board.failed) begin
          board.fail($sformatf("r3_txd: fairness frame at %0.1f ns carries no rate that the partner advertised", partner_frames[i]));
        end
      end
      if (partner_aborts > 0) board.fail($sformatf("r3_txd: %0d fairness frames cut by a reset", partner_aborts));
      $display("partner_rate: %0d fairness frames matched to the partner's advertisements, %0d advertisements lost in %0d resets",
               matched, lost, PARTNER_ROUNDS);
    end
    pass();
  endtask

  initial begin : run_partner_rate
    wait (tests_go);
    if (board.test_name == "partner_rate") test_partner_rate();
  end

  // SEQUENCE
  initial begin : main
    bytes_t check;
    por_n = 1'b0;
    los[0] = 1'b0;
    los[1] = 1'b0;
    los[2] = 1'b0;
    los[3] = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 20'd0;
    wait (clocks_ready);

    // HEC self-test on the usual check string
    check = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (crc16(check, 9) != 16'h29B1) board.fail("bench HEC function is wrong");

    $display("test %s, core_clk %0.3f ns", board.test_name, core_period);
    case (board.test_name)
      "workload", "latency", "clock_stop", "resets", "fairness", "registers", "errors", "lengths", "oos", "copy_burst",
      "partner_rate": ;
      default: board.fail($sformatf("unknown test %s", board.test_name));
    endcase
    tests_go = 1;
  end

  initial begin : run_workload
    wait (tests_go);
    if (board.test_name == "workload") test_workload();
  end

  initial begin : run_latency
    wait (tests_go);
    if (board.test_name == "latency") test_latency();
  end

  initial begin : run_clock_stop
    wait (tests_go);
    if (board.test_name == "clock_stop") test_clock_stop();
  end

  initial begin : run_resets
    wait (tests_go);
    if (board.test_name == "resets") test_resets();
  end

  initial begin : run_fairness
    wait (tests_go);
    if (board.test_name == "fairness") test_fairness();
  end

  initial begin : run_registers
    wait (tests_go);
    if (board.test_name == "registers") test_registers();
  end

  initial begin : run_errors
    wait (tests_go);
    if (board.test_name == "errors") test_errors();
  end

  initial begin : run_lengths
    wait (tests_go);
    if (board.test_name == "lengths") test_lengths();
  end

  initial begin : run_oos
    wait (tests_go);
    if (board.test_name == "oos") test_oos();
  end

  initial begin : run_copy_burst
    wait (tests_go);
    if (board.test_name == "copy_burst") test_copy_burst();
  end

endmodule
