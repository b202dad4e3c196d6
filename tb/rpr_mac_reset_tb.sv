`timescale 1ns/1ps

module rpr_mac_reset_tb;

  import rpr_tb_pkg::*;

  // RUN SETTINGS
  real    core_period;
  real    ring_period;
  real    rx_period;
  bit     clocks_ready;
  tb_board board;

  // CLOCKS AND RESET
  logic   core_clk;
  logic   tx_clk;
  logic   ring_clk;
  logic   por_n;
  logic   rx_clk [4];
  longint ring_edges;                   // rising edges of ring_clk so far
  real    ring_rise_ns;

  // CLOCK SCHEDULE
  // Every clock can be moved to a new schedule while por_n is low, so that a
  // release can be repeated with the same phases and an access moved by one edge.
  localparam int CLOCK_CORE = 0;
  localparam int CLOCK_TX   = 1;
  localparam int CLOCK_RING = 2;
  localparam int CLOCK_RX   = 3;        // plus ringlet
  localparam int CLOCKS     = 7;

  int     clock_generation;
  real    clock_period [CLOCKS];
  real    clock_first_ns [CLOCKS];      // first rising edge of the present schedule
  real    clock_rise_ns [CLOCKS];       // last rising edge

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

  // SETTINGS
  initial begin
    board = new();
    board.failed = 0;
    board.next_tag = 0;
    board.trace = $test$plusargs("trace");
    board.defer_duplicates = 0;
    board.duplicate_total = 0;
    clocks_ready = 0;
    if (!$value$plusargs("test=%s", board.test_name)) board.test_name = "snapshot";
    if (!$value$plusargs("seed=%d", board.seed_state)) board.seed_state = 1;
    board.seed_state = board.seed_state * 32'h9E3779B9 + 32'h7F4A7C15;
    if (board.seed_state == 0) board.seed_state = 32'h1234_5678;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
    board.tx_period = 12.86;
    board.rx_nominal = 12.86;
    ring_period = 40.0;
    rx_period = board.rx_nominal;
    clock_generation = 0;
    clock_period[CLOCK_CORE] = core_period;
    clock_period[CLOCK_TX] = board.tx_period;
    clock_period[CLOCK_RING] = ring_period;
    for (int n = 0; n < 4; n++) clock_period[CLOCK_RX + n] = rx_period;
    for (int n = 0; n < 4; n++) begin
      board.station[n] = {board.random32()[15:0], board.random32()} & ~48'h0100_0000_0000;
      board.station_old[n] = 48'd0;
      board.ringlet_id[n] = n[0];
      board.copy_enable[n] = 1;
      board.fair_relaxed[n] = 1;
      board.rate_full[n] = 0;
      board.abort_ok[n] = 0;
      board.cut_ok[n] = 0;
      board.wire_fair_frames[n] = 0;
      board.wire_abort_frames[n] = 0;
      board.wire_last_fair_end_ns[n] = -1.0e9;
      board.wire_last_end_ns[n] = -1.0e9;
      for (int s = 0; s < STREAMS; s++) begin
        board.next_seq[n][s] = 1;
        board.last_seq[n][s] = 0;
      end
    end
    clocks_ready = 1;
  end

  // WATCHDOG
  initial begin
    wait (clocks_ready);
    #(1.0e6);
    board.fail("watchdog: the run did not end");
  end

  // CLOCK GENERATORS
  initial begin : core_clock
    core_clk = 0;
    wait (clocks_ready);
    clock_first_ns[CLOCK_CORE] = $realtime + core_period * (0.2 + 0.6 * board.random_unit());
    forever begin
      int  generation;
      real edge_ns;
      generation = clock_generation;
      edge_ns = clock_first_ns[CLOCK_CORE];
      while (generation == clock_generation) begin
        #(edge_ns - $realtime);
        if (generation != clock_generation) break;
        core_clk = 1;
        clock_rise_ns[CLOCK_CORE] = $realtime;
        edge_ns = edge_ns + clock_period[CLOCK_CORE] / 2.0;
        #(edge_ns - $realtime);
        core_clk = 0;
        edge_ns = edge_ns + clock_period[CLOCK_CORE] / 2.0;
      end
    end
  end

  initial begin : transmit_clock
    tx_clk = 0;
    wait (clocks_ready);
    clock_first_ns[CLOCK_TX] = $realtime + board.tx_period * (0.2 + 0.6 * board.random_unit());
    forever begin
      int  generation;
      real edge_ns;
      generation = clock_generation;
      edge_ns = clock_first_ns[CLOCK_TX];
      while (generation == clock_generation) begin
        #(edge_ns - $realtime);
        if (generation != clock_generation) break;
        tx_clk = 1;
        clock_rise_ns[CLOCK_TX] = $realtime;
        edge_ns = edge_ns + clock_period[CLOCK_TX] / 2.0;
        #(edge_ns - $realtime);
        tx_clk = 0;
        edge_ns = edge_ns + clock_period[CLOCK_TX] / 2.0;
      end
    end
  end

  initial begin : ring_clock
    ring_clk = 0;
    ring_edges = 0;
    ring_rise_ns = 0.0;
    wait (clocks_ready);
    clock_first_ns[CLOCK_RING] = $realtime + ring_period * (0.2 + 0.6 * board.random_unit());
    forever begin
      int  generation;
      real edge_ns;
      generation = clock_generation;
      edge_ns = clock_first_ns[CLOCK_RING];
      while (generation == clock_generation) begin
        #(edge_ns - $realtime);
        if (generation != clock_generation) break;
        ring_clk = 1;
        ring_edges++;
        ring_rise_ns = $realtime;
        clock_rise_ns[CLOCK_RING] = $realtime;
        edge_ns = edge_ns + ring_period / 2.0;
        #(edge_ns - $realtime);
        ring_clk = 0;
        edge_ns = edge_ns + ring_period / 2.0;
      end
    end
  end

  // Rising edge n of clock k counted from a reference time: edge 0 is the last at or before it.
  function automatic real edge_at(input int k, input real reference, input int n);
    real first;
    real period;
    first = clock_first_ns[k];
    period = clock_period[k];
    return first + ($floor((reference - first) / period + 1.0e-6) + real'(n)) * period;
  endfunction

  function automatic int edge_index(input int k, input real reference, input real when);
    return $rtoi($floor((when - edge_at(k, reference, 0)) / clock_period[k] + 0.5));
  endfunction

  task automatic at_ns(input real when);
    if (when > $realtime) #(when - $realtime);
  endtask

  // RECEIVE LINE DRIVERS AND TRANSMIT LINE MONITORS
  for (genvar line = 0; line < 4; line++) begin : g_line

    initial begin : rx_clock
      rx_clk[line] = 0;
      wait (clocks_ready);
      clock_first_ns[CLOCK_RX + line] = $realtime + rx_period * (0.1 + 0.8 * board.random_unit());
      forever begin
        int  generation;
        real edge_ns;
        generation = clock_generation;
        edge_ns = clock_first_ns[CLOCK_RX + line];
        while (generation == clock_generation) begin
          #(edge_ns - $realtime);
          if (generation != clock_generation) break;
          rx_clk[line] = 1;
          clock_rise_ns[CLOCK_RX + line] = $realtime;
          edge_ns = edge_ns + rx_period / 2.0;
          #(edge_ns - $realtime);
          rx_clk[line] = 0;
          edge_ns = edge_ns + rx_period / 2.0;
        end
      end
    end

    initial begin : rx_driver
      tb_frame frame;
      int      index;
      real     capture_ns;
      frame = null;
      index = 0;
      rxd[line] = 8'h00;
      rx_ctl[line] = LINE_IDLE;
      wait (clocks_ready);
      forever begin
        @(negedge rx_clk[line]);
        capture_ns = $realtime + rx_period / 2.0;
        if (frame == null && board.rx_queue[line].size() > 0) begin
          if (capture_ns >= board.rx_queue[line][0].start_after_ns) begin
            frame = board.rx_queue[line].pop_front();
            index = 0;
            frame.started = 1;
            frame.first_in_ns = capture_ns;
          end
        end
        if (frame == null) begin
          rx_ctl[line] = LINE_IDLE;
          rxd[line] = 8'h00;
        end else begin
          rxd[line] = frame.data[index];
          if (index == frame.data.size() - 1) begin
            rx_ctl[line] = LINE_LAST;
            frame.last_in_ns = capture_ns;
            frame = null;
          end else begin
            rx_ctl[line] = LINE_DATA;
            index++;
          end
        end
      end
    end

    // The wire is judged from the first idle byte after a por_n release.
    initial begin : wire_monitor
      bytes_t buffer;
      bit     armed;
      armed = 0;
      wait (clocks_ready);
      forever begin
        @(negedge tx_fwd[line]);
        if (por_n !== 1'b1) begin
          armed = 0;
          buffer.delete();
          continue;
        end
        if (!armed) begin
          armed = (tx_ctl[line] === LINE_IDLE);
          continue;
        end
        case (tx_ctl[line])
          LINE_DATA: buffer.push_back(txd[line]);
          LINE_LAST, LINE_ABORT: begin
            buffer.push_back(txd[line]);
            board.wire_frame_done(line, buffer, (tx_ctl[line] == LINE_ABORT) ? CUT_ABORT : CUT_NONE, $realtime);
            buffer.delete();
          end
          default: begin
            if (buffer.size() > 0) begin
              board.wire_frame_done(line, buffer, CUT_IDLE, $realtime);
              buffer.delete();
            end
          end
        endcase
      end
    end

  end

  // REGISTER RING
  bytes_t ring_responses [$];
  real    ring_response_ns [$];

  initial begin : ring_monitor
    bytes_t collect;
    rr_in_valid = 1'b0;
    rr_in_data = 8'd0;
    wait (clocks_ready);
    forever begin
      @(negedge ring_clk);
      if (por_n !== 1'b1) begin
        collect.delete();
        continue;
      end
      if (rr_out_valid === 1'b1) begin
        collect.push_back(rr_out_data);
        if (collect.size() == 6) begin
          ring_responses.push_back(collect);
          ring_response_ns.push_back($realtime);
          collect.delete();
        end
      end else if (collect.size() != 0) begin
        board.fail($sformatf("rr_out: packet of %0d bytes, expected 6", collect.size()));
      end
    end
  end

  function automatic logic [7:0] command_head(input int node, input bit write);
    return {write ? 2'b10 : 2'b01, 3'((node == NODE_TOP) ? 4 : 3 - node), 3'b000};
  endfunction

  // Drives a command from the next falling edge of ring_clk and returns the index of the rising edge that samples
  // its first byte.
  task automatic ring_command(input logic [7:0] head, input logic [7:0] address, input logic [31:0] data,
                              output longint first_edge);
    bytes_t packet;
    packet = '{head, address, data[31:24], data[23:16], data[15:8], data[7:0]};
    ring_responses.delete();
    ring_response_ns.delete();
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      rr_in_valid = 1'b1;
      rr_in_data = packet[i];
      if (i == 0) first_edge = ring_edges + 1;
    end
    @(negedge ring_clk);
    rr_in_valid = 1'b0;
    rr_in_data = 8'd0;
  endtask

  task automatic ring_answer(input logic [7:0] address, input int limit, output bit answered, output int status,
                             output logic [31:0] data);
    int waited;
    bytes_t response;
    waited = 0;
    while (ring_responses.size() == 0 && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
    answered = (ring_responses.size() > 0);
    status = STATUS_TIMEOUT;
    data = 32'd0;
    if (answered) begin
      response = ring_responses.pop_front();
      if (response[0][7:6] != 2'b11) board.fail($sformatf("register ring: response op %0d, expected 3", response[0][7:6]));
      if (response[1] != address) board.fail($sformatf("register ring: response address %02h, expected %02h", response[1], address));
      status = response[0][1:0];
      data = {response[2], response[3], response[4], response[5]};
    end
  endtask

  task automatic ring_access(input int node, input bit write, input logic [7:0] address, input logic [31:0] value,
                             output int status, output logic [31:0] data);
    longint first_edge;
    bit     answered;
    ring_command(command_head(node, write), address, value, first_edge);
    ring_answer(address, 600, answered, status, data);
    if (!answered) board.fail($sformatf("register ring: no response to node %0d register %02h", node, address));
  endtask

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

  task automatic reg_write(input int node, input logic [7:0] address, input logic [31:0] value);
    int          status;
    int          tries;
    logic [31:0] echo;
    tries = 0;
    do begin
      ring_access(node, 1, address, value, status, echo);
      tries++;
    end while (status == STATUS_RESET && tries < 50 && !board.failed);
    if (status != STATUS_OK) board.fail($sformatf("write of node %0d register %02h answered status %0d", node, address, status));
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

  // BRING-UP
  task automatic bring_up();
    por_n = 1'b0;
    #(20.0 * ring_period);
    por_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    for (int n = 0; n < 4; n++) begin
      reg_write(n, REG_STATION_LO, board.station[n][31:0]);
      reg_write(n, REG_STATION_HI, {16'd0, board.station[n][47:32]});
      reg_write(n, REG_TX_CTRL, {30'd0, 1'b1, board.ringlet_id[n]});
      wait_loaded(n);
    end
    #(2000.0);
    for (int n = 0; n < 4; n++) board.fair_relaxed[n] = 0;
  endtask

  task automatic pass();
    if (board.failed) return;
    $display("BENCH PASS");
    $finish;
  endtask

  // TEST: RING DOMAIN RELEASE AFTER POR_N
  // por_n rises at least 1 ns before a ring_clk edge, which is edge 1. The ring domain leaves reset on edge 2, so a
  // command whose first byte edge 2 samples is not answered, and one that starts at edge 3 is.
  task automatic test_ring_release();
    for (int round = 0; round < 4; round++) begin
      longint edge_one;
      longint first_edge;
      int     start_edge;
      bit     answered;
      int     status;
      logic [31:0] data;
      real    lead;
      start_edge = (round % 2 == 0) ? 2 : 3;
      por_n = 1'b0;
      #(20.0 * ring_period);
      @(posedge ring_clk);
      lead = 1.0 + (ring_period - 2.0) * board.random_unit();
      #(ring_period - lead);
      por_n = 1'b1;
      edge_one = ring_edges + 1;
      // a command is driven from the falling edge before the rising edge that samples its first byte
      while (ring_edges < edge_one + start_edge - 2) @(posedge ring_clk);
      ring_command(command_head(NODE_TOP, 0), REG_TOP_ID, 32'd0, first_edge);
      if (first_edge != edge_one + start_edge - 1) begin
        board.fail($sformatf("bench: command started at edge %0d, meant for edge %0d", first_edge - edge_one + 1, start_edge));
      end
      ring_answer(REG_TOP_ID, 320, answered, status, data);
      $display("por_n released %0.2f ns before edge 1, command from edge %0d: %s", lead, start_edge,
               answered ? $sformatf("status %0d, data %08h", status, data) : "no answer");
      if (start_edge == 2 && answered) board.fail("a command whose first byte met edge 2 after por_n was answered");
      if (start_edge == 3 && !answered) board.fail("a command whose first byte met edge 3 after por_n got no answer");
      if (start_edge == 3 && answered && (status != STATUS_OK || data != 32'h5250_1001)) begin
        board.fail($sformatf("top ID read from edge 3 after por_n: status %0d data %08h", status, data));
      end
    end
    pass();
  endtask

  // TEST: STATUS SNAPSHOT ROUND TRIP
  // After por_n the first RX_FRAMES read that a ringlet answers with status 00 must show the reset value, so no
  // snapshot taken before the receive domain ran may reach the register.
  task automatic first_counter_reads();
    logic [31:0] data;
    int          status;
    bit          done [4];
    int          left;
    real         deadline;
    for (int n = 0; n < 4; n++) done[n] = 0;
    left = 4;
    deadline = $realtime + 40000.0;
    while (left > 0 && !board.failed) begin
      for (int n = 0; n < 4; n++) begin
        if (done[n]) continue;
        ring_access(n, 0, REG_RX_FRAMES, 32'd0, status, data);
        if (status == STATUS_OK) begin
          done[n] = 1;
          left--;
          if (data != 32'd0) board.fail($sformatf("ringlet %0d RX_FRAMES reads %08h in its first answer after por_n, expected 0", n, data));
        end else if (status != STATUS_RESET) begin
          board.fail($sformatf("ringlet %0d RX_FRAMES answered status %0d after por_n", n, status));
        end
      end
      if ($realtime > deadline) board.fail("receive domains not ready 40 us after por_n");
    end
  endtask

  // One frame is taken on the ringlet, and RX_FRAMES is read with its first byte at a chosen ring edge against the
  // rxd edge that sampled the frame's byte 0. The node answers the new count from its 6th ring edge after the
  // change and the old one up to its 2nd, and the node and the pin lie a fixed number of edges from the top, so
  // no read may answer the old count at more than 3 edges after a read that answered the new one.
  task automatic test_snapshot();
    int old_last [4];
    int new_first [4];
    por_n = 1'b0;
    #(20.0 * ring_period);
    por_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    first_counter_reads();
    bring_up();
    for (int n = 0; n < 4; n++) begin
      logic [31:0] count;
      old_last[n] = -1000;
      new_first[n] = 1000;
      reg_read(n, REG_RX_FRAMES, count);
      for (int offset = -20; offset <= 6; offset++) begin
        tb_frame     f;
        longint      first_edge;
        longint      command_edge;
        real         command_ns;
        bit          answered;
        int          status;
        int          edges;
        logic [31:0] data;
        @(posedge ring_clk);
        command_edge = ring_edges + 24;
        command_ns = ring_rise_ns + 24.0 * ring_period;
        f = board.make_rx_frame(n, 64, KIND_TRANSIT, CLASS_A0);
        f.start_after_ns = command_ns - (real'(offset) - 1.0 + board.random_unit()) * ring_period;
        board.inject_rx(f);
        while (ring_edges < command_edge - 1) @(posedge ring_clk);
        ring_command(command_head(n, 0), REG_RX_FRAMES, 32'd0, first_edge);
        if (first_edge != command_edge) board.fail("bench: read started off its edge");
        ring_answer(REG_RX_FRAMES, 600, answered, status, data);
        while (!f.started) @(posedge ring_clk);
        edges = $rtoi($floor((command_ns - f.first_in_ns) / ring_period)) + 1;
        if (!answered || status != STATUS_OK) board.fail($sformatf("RX_FRAMES of ringlet %0d not read", n));
        if (data[15:0] == count[15:0] + 16'd1) begin
          if (edges < new_first[n]) new_first[n] = edges;
        end else if (data[15:0] == count[15:0]) begin
          if (edges > old_last[n]) old_last[n] = edges;
        end else begin
          board.fail($sformatf("ringlet %0d RX_FRAMES %0d, expected %0d or %0d", n, data[15:0], count[15:0], count[15:0] + 1));
        end
        if (board.trace) $display("ringlet %0d read from ring edge %0d after byte 0: %0d", n, edges, data[15:0]);
        count = count + 1;
        repeat (16) @(negedge ring_clk);
      end
      $display("SNAPSHOT ringlet=%0d counter=RX_FRAMES old_until=%0d new_from=%0d", n, old_last[n], new_first[n]);
      if (old_last[n] == -1000 || new_first[n] == 1000) begin
        board.fail($sformatf("ringlet %0d RX_FRAMES reads did not show both the old and the new count", n));
      end else if (old_last[n] - new_first[n] > 3) begin
        board.fail($sformatf("ringlet %0d RX_FRAMES answered the old count %0d ring edges after byte 0 and the new one from %0d edges",
                             n, old_last[n], new_first[n]));
      end
    end
    pass();
  endtask

  // EGRESS
  initial begin : egress_monitor
    bytes_t buffer [4];
    wait (clocks_ready);
    forever begin
      @(negedge core_clk);
      if (por_n !== 1'b1) begin
        for (int n = 0; n < 4; n++) buffer[n].delete();
        continue;
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        int tid;
        tid = m_axis_tid;
        for (int i = 0; i < 8; i++) begin
          if (m_axis_tkeep[i]) buffer[tid].push_back(m_axis_tdata[8*i +: 8]);
        end
        if (m_axis_tlast) begin
          board.client_frame_done(tid, buffer[tid]);
          buffer[tid].delete();
        end
      end
    end
  end

  // CLIENT PINS AFTER A RELEASE
  // The core edge after which s_axis_tready, and each ringlet's four s_axis_send bits (bit 4N + r in release 1.1), are
  // first seen high after a low sample since watch_clear.
  real tready_rise_ns;
  bit  tready_low_seen;
  real send_rise_ns [4];
  real send_any_rise_ns [4];
  bit  send_low_seen [4];
  bit  send_any_low_seen [4];
  bit  send_fell [4];

  function automatic void watch_clear();
    tready_rise_ns = -1.0;
    tready_low_seen = 0;
    for (int n = 0; n < 4; n++) begin
      send_rise_ns[n] = -1.0;
      send_any_rise_ns[n] = -1.0;
      send_low_seen[n] = 0;
      send_any_low_seen[n] = 0;
      send_fell[n] = 0;
    end
  endfunction

  initial begin : client_pin_watch
    logic [15:0] send_last;
    send_last = '0;
    wait (clocks_ready);
    watch_clear();
    forever begin
      @(posedge core_clk);
      #0.1;
      if (s_axis_tready !== 1'b1) tready_low_seen = 1;
      else if (tready_low_seen && tready_rise_ns < 0.0) tready_rise_ns = clock_rise_ns[CLOCK_CORE];
      for (int n = 0; n < 4; n++) begin
        logic [3:0] bits;
        bits = s_axis_send[4*n +: 4];
        if (bits !== 4'b1111) send_low_seen[n] = 1;
        else if (send_low_seen[n] && send_rise_ns[n] < 0.0) send_rise_ns[n] = clock_rise_ns[CLOCK_CORE];
        if (bits === 4'b0000) send_any_low_seen[n] = 1;
        else if (send_any_low_seen[n] && send_any_rise_ns[n] < 0.0) send_any_rise_ns[n] = clock_rise_ns[CLOCK_CORE];
        if (por_n === 1'b1 && !$isunknown(bits) && !$isunknown(send_last[4*n +: 4]) && (send_last[4*n +: 4] & ~bits) != 4'b0000) begin
          send_fell[n] = 1;
        end
      end
      send_last = s_axis_send;
    end
  end

  // RELEASE WITH CHOSEN PHASES
  real release_ns;
  real lead_ns [CLOCKS];                // first rising edge of each clock after por_n rises

  // Both edges of every clock stay at least 1 ns from the reference.
  function automatic real random_lead(input real period);
    real lead;
    do lead = 1.0 + (period - 2.0) * board.random_unit();
    while (lead > period / 2.0 - 1.0 && lead < period / 2.0 + 1.0);
    return lead;
  endfunction

  function automatic void random_leads();
    for (int k = 0; k < CLOCKS; k++) lead_ns[k] = random_lead(clock_period[k]);
  endfunction

  function automatic void round_clear();
    board.frame_by_tag.delete();
    for (int n = 0; n < 4; n++) begin
      board.rx_queue[n].delete();
      board.station[n] = 48'd0;
      board.abort_ok[n] = 0;
      board.cut_ok[n] = 0;
      for (int s = 0; s < STREAMS; s++) begin
        board.next_seq[n][s] = 1;
        board.last_seq[n][s] = 0;
      end
    end
    ring_responses.delete();
    ring_response_ns.delete();
  endfunction

  // por_n falls, every clock moves to the schedule of lead_ns and por_n rises 20 ring periods later. Nothing of the
  // round before is kept, so a round repeats the one before edge for edge.
  task automatic release_round();
    por_n = 1'b0;
    for (int n = 0; n < 4; n++) los[n] = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    rr_in_valid = 1'b0;
    #(3.0 * ring_period);
    round_clear();
    release_ns = $realtime + 100.0 + 20.0 * ring_period;
    for (int k = 0; k < CLOCKS; k++) begin
      real first;
      first = release_ns + lead_ns[k];
      while (first - clock_period[k] > $realtime + 60.0) first = first - clock_period[k];
      clock_first_ns[k] = first;
    end
    clock_generation++;
    watch_clear();
    at_ns(release_ns);
    por_n = 1'b1;
  endtask

  // ACCESSES AT CHOSEN EDGES
  // A client frame from the falling edge before core edge first_edge, or from now when first_edge is 0. Returns the
  // edge that took its first beat.
  task automatic client_frame(input tb_frame f, input real reference, input int first_edge, output int taken_edge);
    int  beats;
    int  beat;
    int  n;
    real period;
    period = clock_period[CLOCK_CORE];
    beats = (f.data.size() + 7) / 8;
    beat = 0;
    taken_edge = 0;
    n = (first_edge != 0) ? first_edge : edge_index(CLOCK_CORE, reference, $realtime) + 1;
    if (edge_at(CLOCK_CORE, reference, n) - period / 2.0 < $realtime) board.fail("bench: client frame planned in the past");
    f.seq = board.next_seq[f.ringlet][f.stream];
    board.next_seq[f.ringlet][f.stream]++;
    board.register_frame(f);
    f.started = 1;
    while (beat < beats) begin
      at_ns(edge_at(CLOCK_CORE, reference, n) - period / 2.0 + 0.05);
      s_axis_tvalid = 1'b1;
      s_axis_tdest = f.ringlet[1:0];
      s_axis_tuser = f.sc[1:0];
      s_axis_tlast = (beat == beats - 1);
      s_axis_tdata = 64'd0;
      s_axis_tkeep = 8'd0;
      for (int i = 0; i < 8; i++) begin
        if (8 * beat + i < f.data.size()) begin
          s_axis_tdata[8*i +: 8] = f.data[8 * beat + i];
          s_axis_tkeep[i] = 1'b1;
        end
      end
      at_ns(edge_at(CLOCK_CORE, reference, n) - 0.05);
      if (s_axis_tready === 1'b1) begin
        if (beat == 0) taken_edge = n;
        beat++;
      end
      n++;
    end
    at_ns(edge_at(CLOCK_CORE, reference, n) - period / 2.0 + 0.05);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // A frame whose byte 0 is sampled by rx_clk edge rx_edge of ringlet n.
  function automatic tb_frame rx_frame_at(input int n, input int kind, input real reference, input int rx_edge);
    tb_frame f;
    f = board.make_rx_frame(n, 64, kind, CLASS_A0);
    f.start_after_ns = edge_at(CLOCK_RX + n, reference, rx_edge) - rx_period / 4.0;
    board.inject_rx(f);
    return f;
  endfunction

  function automatic void check_rx_edge(input tb_frame f, input real reference, input int rx_edge);
    if (!f.started || edge_index(CLOCK_RX + f.ringlet, reference, f.first_in_ns) != rx_edge) begin
      board.fail($sformatf("bench: byte 0 on r%0d_rxd missed receive edge %0d", f.ringlet, rx_edge));
    end
  endfunction

  // A command whose byte 0 is sampled by ring edge ring_edge.
  task automatic ring_command_at(input logic [7:0] head, input logic [7:0] address, input logic [31:0] data,
                                 input real reference, input int ring_edge);
    longint first_edge;
    real    sample_ns;
    sample_ns = edge_at(CLOCK_RING, reference, ring_edge);
    if (sample_ns - ring_period / 2.0 - 1.0 < $realtime) board.fail("bench: ring command planned in the past");
    at_ns(sample_ns - ring_period / 2.0 - 1.0);
    ring_command(head, address, data, first_edge);
    if (ring_rise_ns < sample_ns - 0.5 * ring_period || ring_rise_ns > sample_ns + 5.5 * ring_period) begin
      board.fail("bench: ring command off its edge");
    end
  endtask

  task automatic expect_answer(input logic [7:0] address, input string what, output int status, output logic [31:0] data);
    bit answered;
    ring_answer(address, 600, answered, status, data);
    if (!answered) board.fail($sformatf("%s: no response", what));
  endtask

  task automatic read_count(input int node, input logic [7:0] address, output int count);
    logic [31:0] data;
    reg_read(node, address, data);
    count = data[15:0];
  endtask

  // Keeps the lowest and highest of a measured edge.
  function automatic void widen(inout int low, inout int high, input int value);
    if (value < low) low = value;
    if (value > high) high = value;
  endfunction

  function automatic void expect_range(input string what, input int value, input int low, input int high);
    if (value < low || value > high) board.fail($sformatf("%s at edge %0d, expected %0d to %0d", what, value, low, high));
  endfunction

  // TEST: RELEASE AFTER POR_N AT THE CLIENT AND LINE PINS
  // Each setting of clock phases is released four times. The first round measures the edges of s_axis_tready and
  // s_axis_send, and the later ones put a client frame one edge before the send bits rise, at that edge and one
  // after. On the receive lines the first two rounds try the last edge that must be ignored and the first that must
  // be served, and the other two find the boundary between them by halving.
  task automatic test_power_on();
    int settings;
    int tready_low, tready_high, send_low, send_high, take_low, take_high, forward_low, forward_high, copy_low, copy_high;
    if (!$value$plusargs("settings=%d", settings)) settings = 14;
    tready_low = 1000; tready_high = -1000; send_low = 1000; send_high = -1000;
    take_low = 1000; take_high = -1000; forward_low = 1000; forward_high = -1000; copy_low = 1000; copy_high = -1000;
    for (int setting = 0; setting < settings && !board.failed; setting++) begin
      int client, take_line, forward_line, copy_line;
      int take_below, take_from, forward_below, forward_from, copy_below, copy_from;
      int tready_edge;
      int send_edge [4];
      random_leads();
      client = setting % 4;
      take_line = (setting + 1) % 4;
      forward_line = (setting + 2) % 4;
      copy_line = (setting + 3) % 4;
      take_below = 27; take_from = 31;
      forward_below = 28; forward_from = 31;
      copy_below = 40; copy_from = 43;
      for (int round = 0; round < 4 && !board.failed; round++) begin
        tb_frame take_frame, forward_frame, copy_frame, add_frame;
        int take_edge, forward_edge, copy_edge, taken_edge, count;
        bit taken, forwarded, copied;
        case (round)
          0: begin take_edge = take_below; forward_edge = forward_below; copy_edge = copy_below; end
          1: begin take_edge = take_from; forward_edge = forward_from; copy_edge = copy_from; end
          default: begin
            take_edge = (take_below + take_from + 1) / 2;
            forward_edge = (forward_below + forward_from + 1) / 2;
            copy_edge = (copy_below + copy_from + 1) / 2;
          end
        endcase
        release_round();
        take_frame = rx_frame_at(take_line, KIND_TRANSIT, release_ns, take_edge);
        forward_frame = rx_frame_at(forward_line, KIND_TRANSIT, release_ns, forward_edge);
        copy_frame = rx_frame_at(copy_line, KIND_COPY, release_ns, copy_edge);
        add_frame = board.make_add_frame(client, 64, CLASS_C);

        // client frame
        if (round == 0) begin
          add_frame.discarded = 1;
          client_frame(add_frame, release_ns, 0, taken_edge);
          tready_edge = edge_index(CLOCK_CORE, release_ns, tready_rise_ns);
          expect_range("s_axis_tready first high after por_n", tready_edge, 13, 18);
          if (taken_edge != tready_edge + 1) begin
            board.fail($sformatf("a beat held on s_axis from por_n was taken at core edge %0d, s_axis_tready rose after edge %0d",
                                 taken_edge, tready_edge));
          end
          widen(tready_low, tready_high, tready_edge);
          at_ns(release_ns + 60.0 * core_period);
          for (int n = 0; n < 4; n++) begin
            send_edge[n] = edge_index(CLOCK_CORE, release_ns, send_rise_ns[n]);
            expect_range($sformatf("s_axis_send of ringlet %0d first 1 after por_n", n), send_edge[n], 32, 34);
            if (send_any_rise_ns[n] != send_rise_ns[n]) board.fail($sformatf("s_axis_send bits of ringlet %0d rose apart", n));
            widen(send_low, send_high, send_edge[n]);
          end
        end else begin
          add_frame.discarded = (round == 1);
          client_frame(add_frame, release_ns, send_edge[client] + round - 2, taken_edge);
          if (taken_edge != send_edge[client] + round - 2) board.fail("bench: client frame not taken at its edge");
          at_ns(release_ns + 60.0 * core_period);
          if (edge_index(CLOCK_CORE, release_ns, tready_rise_ns) != tready_edge ||
              edge_index(CLOCK_CORE, release_ns, send_rise_ns[client]) != send_edge[client]) begin
            board.fail("bench: a repeated release did not repeat the edges of the first");
          end
        end

        // outcomes
        at_ns(release_ns + 3000.0);
        for (int wait_ns = 0; wait_ns < 20000 && round >= 2 && !add_frame.seen_wire; wait_ns += 100) #100.0;
        check_rx_edge(take_frame, release_ns, take_edge);
        check_rx_edge(forward_frame, release_ns, forward_edge);
        check_rx_edge(copy_frame, release_ns, copy_edge);
        read_count(take_line, REG_RX_FRAMES, count);
        taken = (count == 1);
        if (count > 1) board.fail($sformatf("ringlet %0d RX_FRAMES %0d after one frame", take_line, count));
        read_count(forward_line, REG_RX_FRAMES, count);
        if (forward_frame.seen_wire && count != 1) board.fail($sformatf("ringlet %0d forwarded a frame that RX_FRAMES did not count", forward_line));
        if (take_frame.seen_wire && !taken) board.fail($sformatf("ringlet %0d forwarded a frame that RX_FRAMES did not count", take_line));
        forwarded = forward_frame.seen_wire;
        copied = copy_frame.seen_client;
        read_count(NODE_TOP, REG_RCV_DROPS + 8'(copy_line), count);
        if (count != 0) board.fail($sformatf("RCV_DROPS_R%0d is %0d after a copied frame dropped while masked", copy_line, count));
        read_count(NODE_TOP, REG_ADD_DISCARDS + 8'(client), count);
        if (board.trace) $display("round %0d: take %0d %0d forward %0d %0d copy %0d %0d, client at %0d: discards %0d sent %0d",
                                  round, take_edge, taken, forward_edge, forwarded, copy_edge, copied, taken_edge, count, add_frame.seen_wire);
        case (round)
          0: begin
            if (taken || take_frame.seen_wire) board.fail($sformatf("r%0d_rxd: a frame with byte 0 at receive edge %0d after por_n was taken", take_line, take_edge));
            if (forwarded) board.fail($sformatf("r%0d_rxd: a frame with byte 0 at receive edge %0d after por_n was forwarded", forward_line, forward_edge));
            if (copied) board.fail($sformatf("r%0d_rxd: a frame with byte 0 at receive edge %0d after por_n reached m_axis", copy_line, copy_edge));
            if (count != 1) board.fail($sformatf("ADD_DISCARDS_R%0d is %0d after a frame to a ringlet still out of service", client, count));
          end
          1: begin
            if (!taken || !take_frame.seen_wire) board.fail($sformatf("r%0d_rxd: a frame with byte 0 at receive edge %0d after por_n was not taken and forwarded", take_line, take_edge));
            if (!forwarded) board.fail($sformatf("r%0d_rxd: a frame with byte 0 at receive edge %0d after por_n was not forwarded", forward_line, forward_edge));
            if (!copied) board.fail($sformatf("r%0d_rxd: a copied frame with byte 0 at receive edge %0d after por_n did not reach m_axis", copy_line, copy_edge));
            if (count != 1) board.fail($sformatf("ADD_DISCARDS_R%0d is %0d after a frame whose first beat came one edge before s_axis_send rose", client, count));
          end
          default: begin
            if (!add_frame.seen_wire || count != 0) begin
              board.fail($sformatf("a frame to ringlet %0d whose first beat came %0d edges after s_axis_send rose was %s (ADD_DISCARDS %0d)",
                                   client, round - 2, add_frame.seen_wire ? "counted" : "not sent", count));
            end
            if (taken) take_from = take_edge; else take_below = take_edge;
            if (forwarded) forward_from = forward_edge; else forward_below = forward_edge;
            if (copied) copy_from = copy_edge; else copy_below = copy_edge;
          end
        endcase
      end
      if (take_from - take_below != 1 || forward_from - forward_below != 1 || copy_from - copy_below != 1) begin
        board.fail("bench: a boundary was not found in four rounds");
      end
      $display("POWER_ON setting %0d: tready after core edge %0d, send after %0d %0d %0d %0d; r%0d taken from rx edge %0d, r%0d forwarded from %0d, r%0d copied from %0d",
               setting, tready_edge, send_edge[0], send_edge[1], send_edge[2], send_edge[3], take_line, take_from,
               forward_line, forward_from, copy_line, copy_from);
      widen(take_low, take_high, take_from);
      widen(forward_low, forward_high, forward_from);
      widen(copy_low, copy_high, copy_from);
    end
    $display("POWER_ON edges over %0d settings: tready %0d to %0d, send %0d to %0d, taken %0d to %0d, forwarded %0d to %0d, copied %0d to %0d",
             settings, tready_low, tready_high, send_low, send_high, take_low, take_high, forward_low, forward_high, copy_low, copy_high);
    power_on_slow_core();
    pass();
  endtask

  // With core_clk slower than about 15.2 ns the top core domain's own wait of 16 gated clocks ends after the transmit
  // report has arrived, so the requests are released at core edge 20 (edge 2, 16 clocks, then the release state) in
  // every phase, and s_axis_send rises after edge 22.
  task automatic power_on_slow_core();
    core_period = 20.0;
    clock_period[CLOCK_CORE] = 20.0;
    for (int round = 0; round < 2 && !board.failed; round++) begin
      random_leads();
      release_round();
      at_ns(release_ns + 40.0 * core_period);
      for (int n = 0; n < 4; n++) begin
        int send_edge;
        send_edge = edge_index(CLOCK_CORE, release_ns, send_rise_ns[n]);
        $display("POWER_ON core_clk 20 ns: s_axis_send of ringlet %0d after core edge %0d", n, send_edge);
        expect_range($sformatf("with core_clk at 20 ns, s_axis_send of ringlet %0d first 1 after por_n", n), send_edge, 22, 22);
      end
    end
  endtask

  // TEST: RECEIVE DOMAIN AFTER LOSS OF SIGNAL
  // rN_los of every ringlet rises and falls at its own time in each round, high for 30 to 1000 ns, so that settings
  // meet the ring node's repeated load request at different points. A frame follows on each line at a chosen receive
  // edge: edge 6 is ignored, edge 17 is taken and later rounds halve between them. One ringlet's receive registers
  // are read with the address reaching the node at ring edge 4 (answered 01) or 8 (answered 00), that is with byte 0
  // nine or five edges less the hop before the fall. Two frames ahead of the pulse leave a count of 2, which a read
  // answered 00 must no longer return.
  task automatic test_los();
    int settings;
    int take_low, take_high;
    if (!$value$plusargs("settings=%d", settings)) settings = 8;
    take_low = 1000; take_high = -1000;
    for (int setting = 0; setting < settings && !board.failed; setting++) begin
      int  below [4];
      int  from [4];
      real fall_lead [4];
      real width [4];
      bit  searching;
      random_leads();
      for (int n = 0; n < 4; n++) begin
        below[n] = 6;
        from[n] = 17;
        fall_lead[n] = random_lead(rx_period);
        width[n] = 30.0 + 970.0 * board.random_unit();
      end
      searching = 1;
      for (int round = 0; round < 6 && searching && !board.failed; round++) begin
        real     fall_ns [4];
        tb_frame frames [4];
        int      edges [4];
        int      reader;
        int      read_edge;
        int      status;
        logic [31:0] data;
        release_round();

        // two frames ahead of the pulse, so a count from before the reset can be told from a new one
        for (int n = 0; n < 4; n++) begin
          void'(rx_frame_at(n, KIND_TRANSIT, release_ns, 50));
          void'(rx_frame_at(n, KIND_TRANSIT, release_ns, 120));
        end

        for (int n = 0; n < 4; n++) begin
          fall_ns[n] = edge_at(CLOCK_RX + n, release_ns + 3500.0 + 40.0 * n, 1) - fall_lead[n];
          edges[n] = (round == 0) ? below[n] : (round == 1) ? from[n] : (below[n] + from[n] + 1) / 2;
          frames[n] = rx_frame_at(n, KIND_TRANSIT, fall_ns[n], edges[n]);
        end
        for (int n = 0; n < 4; n++) begin
          automatic int line = n;
          fork
            begin
              at_ns(fall_ns[line] - width[line]);
              los[line] = 1'b1;
              at_ns(fall_ns[line]);
              los[line] = 1'b0;
            end
          join_none
        end
        reader = (setting + round) % 4;
        read_edge = reader - ((round % 2 == 0) ? 9 : 5);
        ring_command_at(command_head(reader, 0), REG_RX_FRAMES, 32'd0, fall_ns[reader], read_edge);
        expect_answer(REG_RX_FRAMES, "read across the fall of los", status, data);
        if (status != ((round % 2 == 0) ? STATUS_RESET : STATUS_OK)) begin
          board.fail($sformatf("ringlet %0d RX_FRAMES with byte 0 at ring edge %0d of the fall of r%0d_los answered %0d, expected %0d",
                               reader, read_edge, reader, status, (round % 2 == 0) ? STATUS_RESET : STATUS_OK));
        end
        if (status == STATUS_OK && data[15:0] > 16'd1) begin
          board.fail($sformatf("ringlet %0d RX_FRAMES with byte 0 at ring edge %0d of the fall of r%0d_los read %0d, the count from before the reset",
                               reader, read_edge, reader, data[15:0]));
        end
        at_ns(fall_ns[3] + 3000.0);
        searching = 0;
        for (int n = 0; n < 4; n++) begin
          int count;
          if (board.trace) $display("r%0d los high %0.1f ns, fell %0.3f, byte 0 at %0.3f, rx edge 1 at %0.3f", n, width[n], fall_ns[n],
                                    frames[n].first_in_ns, edge_at(CLOCK_RX + n, fall_ns[n], 1));
          check_rx_edge(frames[n], fall_ns[n], edges[n]);
          read_count(n, REG_RX_FRAMES, count);
          if (round == 0 && count != 0) board.fail($sformatf("r%0d_rxd: a frame with byte 0 at receive edge %0d after los fell was taken", n, edges[n]));
          if (round == 1 && count != 1) board.fail($sformatf("r%0d_rxd: a frame with byte 0 at receive edge %0d after los fell was not taken", n, edges[n]));
          if (round >= 2) begin
            if (count == 1) from[n] = edges[n];
            else below[n] = edges[n];
          end
          if (from[n] - below[n] > 1) searching = 1;
        end
      end
      for (int n = 0; n < 4; n++) begin
        if (from[n] - below[n] != 1) board.fail("bench: a boundary was not found in six rounds");
        widen(take_low, take_high, from[n]);
      end
      $display("LOS setting %0d: frames taken from receive edge %0d %0d %0d %0d", setting, from[0], from[1], from[2], from[3]);
    end
    $display("LOS edges over %0d settings: taken from %0d to %0d", settings, take_low, take_high);
    pass();
  endtask

  longint first_unused;

  // TEST: RELEASE OF THE SOFT_RESET BITS
  // Ring edge 0 samples byte 0 of the write that clears the bits, and a read of ringlet reader follows it at once, so
  // the master holds it and the node handles it as if byte 0 had come at ring edge 15.
  task automatic soft_reset_cycle(input logic [11:0] bits, input int reader, input logic [7:0] read_address,
                                  output real zero_ns, output int status);
    logic [31:0] data;
    int          write_status;
    ring_command_at(command_head(NODE_TOP, 1), REG_SOFT_RESET, {20'd0, bits}, release_ns + 3100.0, 1);
    expect_answer(REG_SOFT_RESET, "SOFT_RESET write", write_status, data);
    if (write_status != STATUS_OK) board.fail($sformatf("SOFT_RESET write answered %0d", write_status));
    zero_ns = edge_at(CLOCK_RING, release_ns + 5000.0, 1);
    ring_command_at(command_head(NODE_TOP, 1), REG_SOFT_RESET, 32'd0, zero_ns, 0);
    ring_command(command_head(reader, 0), read_address, 32'd0, first_unused);
    expect_answer(REG_SOFT_RESET, "SOFT_RESET write", write_status, data);
    if (write_status != STATUS_OK) board.fail($sformatf("SOFT_RESET write answered %0d", write_status));
    expect_answer(read_address, "read held behind the SOFT_RESET write", status, data);
  endtask

  task automatic test_soft_reset();
    int settings;
    int take_low, take_high;
    if (!$value$plusargs("settings=%d", settings)) settings = 6;
    take_low = 1000; take_high = -1000;
    for (int setting = 0; setting < settings && !board.failed; setting++) begin
      int below [4];
      int from [4];
      random_leads();
      for (int n = 0; n < 4; n++) begin
        below[n] = 70;
        from[n] = 78;
      end

      // receive bits: edge 70 is ignored, edge 78 is taken and later rounds halve between them
      for (int round = 0; round < 5 && !board.failed; round++) begin
        real     zero_ns;
        tb_frame frames [4];
        int      edges [4];
        int      reader;
        int      status;
        release_round();
        zero_ns = edge_at(CLOCK_RING, release_ns + 5000.0, 1);
        for (int n = 0; n < 4; n++) begin
          edges[n] = (round == 0) ? below[n] : (round == 1) ? from[n] : (below[n] + from[n] + 1) / 2;
          frames[n] = rx_frame_at(n, KIND_TRANSIT, zero_ns, edges[n]);
        end
        reader = (setting + round) % 4;
        soft_reset_cycle(12'h00F, reader, REG_RX_FRAMES, zero_ns, status);
        if (reader < 2 ? status != STATUS_OK : (status != STATUS_OK && status != STATUS_RESET)) begin
          board.fail($sformatf("ringlet %0d RX_FRAMES read held behind the write that cleared its receive bit answered %0d", reader, status));
        end
        at_ns(zero_ns + 3000.0);
        for (int n = 0; n < 4; n++) begin
          int count;
          check_rx_edge(frames[n], zero_ns, edges[n]);
          read_count(n, REG_RX_FRAMES, count);
          if (round == 0 && count != 0) board.fail($sformatf("r%0d_rxd: a frame with byte 0 at receive edge %0d after the receive bit cleared was taken", n, edges[n]));
          if (round == 1 && count != 1) board.fail($sformatf("r%0d_rxd: a frame with byte 0 at receive edge %0d after the receive bit cleared was not taken", n, edges[n]));
          if (round >= 2) begin
            if (count == 1) from[n] = edges[n];
            else below[n] = edges[n];
          end
        end
      end
      for (int n = 0; n < 4; n++) begin
        if (from[n] - below[n] != 1) board.fail("bench: a boundary was not found in five rounds");
        widen(take_low, take_high, from[n]);
      end
      $display("SOFT_RESET setting %0d: receive bit, frames taken from receive edge %0d %0d %0d %0d", setting, from[0], from[1], from[2], from[3]);

      // core and transmit bits: frames of ringlets 0 and 1 are taken while the bits are set and leave after the
      // release, and the send bits of ringlets 2 and 3, which get no frames, never fall. The frames are class C
      // because classes A1 and B earn no credit while RATE_A1 and RATE_B keep their reset value of 0.
      begin
        real     zero_ns;
        tb_frame frames [2];
        int      taken_edge;
        int      reader;
        int      status;
        logic [31:0] data;
        release_round();
        reader = setting % 4;
        fork
          begin
            at_ns(release_ns + 4500.0);
            for (int n = 0; n < 2; n++) begin
              frames[n] = board.make_add_frame(n, 64, CLASS_C);
              client_frame(frames[n], release_ns, 0, taken_edge);
            end
          end
        join_none
        at_ns(release_ns + 3000.0);
        watch_clear();
        soft_reset_cycle((setting % 3 == 0) ? 12'hFF0 : (setting % 3 == 1) ? 12'h0F0 : 12'hF00, reader,
                         (setting % 3 == 2) ? REG_TX_FRAMES : REG_CORE_COPIED, zero_ns, status);
        // The transmit domain can be ready as late as ring edge 27, so only ringlet 0, and ringlet 1's core
        // registers, must answer 00 to the held read.
        if ((reader == 0 || (reader == 1 && setting % 3 != 2)) ? status != STATUS_OK : (status != STATUS_OK && status != STATUS_RESET)) begin
          board.fail($sformatf("ringlet %0d read held behind the write that cleared its core and transmit bits answered %0d", reader, status));
        end
        ring_access(reader, 0, (setting % 3 == 2) ? REG_TX_FRAMES : REG_CORE_COPIED, 32'd0, status, data);
        if (status != STATUS_OK) board.fail($sformatf("ringlet %0d read after the SOFT_RESET response answered %0d", reader, status));
        for (int wait_ns = 0; wait_ns < 20000 && !(frames[0].seen_wire && frames[1].seen_wire); wait_ns += 100) #100.0;
        for (int n = 0; n < 2; n++) begin
          int count;
          read_count(NODE_TOP, REG_ADD_DISCARDS + 8'(n), count);
          if (!frames[n].seen_wire || count != 0) begin
            board.fail($sformatf("a frame to ringlet %0d taken while its core and transmit resets were held was %s",
                                 n, frames[n].seen_wire ? "counted as discarded" : "not sent after the release"));
          end
        end
        if (send_fell[2] || send_fell[3]) board.fail("s_axis_send fell while SOFT_RESET bits were set");
      end
    end
    $display("SOFT_RESET edges over %0d settings: taken from %0d to %0d", settings, take_low, take_high);
    pass();
  endtask

  // TEST: OUT-OF-SERVICE RESTART
  // Ring edge 0 samples byte 0 of the write that clears bit N of OOS_REQ. The first round measures the edge of
  // s_axis_send and the next three put a client frame one edge before it, at it and one after. A transit frame on
  // the ringlet tries the last edge that must not be forwarded, the first that must, and then halves between them.
  task automatic test_oos_restart();
    int settings;
    int send_low, send_high, forward_low, forward_high;
    if (!$value$plusargs("settings=%d", settings)) settings = 6;
    send_low = 1000; send_high = -1000; forward_low = 1000; forward_high = -1000;
    for (int setting = 0; setting < settings && !board.failed; setting++) begin
      int ringlet;
      int below, from;
      int send_edge;
      random_leads();
      ringlet = setting % 4;
      below = 92;
      from = 100;
      for (int round = 0; round < 5 && !board.failed; round++) begin
        real         zero_ns;
        tb_frame     transit, add_frame;
        int          try_edge, taken_edge, status, count;
        logic [31:0] data;
        logic [7:0]  read_address;
        try_edge = (round == 0) ? below : (round == 1) ? from : (below + from + 1) / 2;
        read_address = (round % 3 == 0) ? REG_RX_FRAMES : (round % 3 == 1) ? REG_CORE_COPIED : REG_TX_FRAMES;
        release_round();
        zero_ns = edge_at(CLOCK_RING, release_ns + 8000.0, 1);
        ring_command_at(command_head(NODE_TOP, 1), REG_OOS_REQ, 32'(1 << ringlet), release_ns + 3000.0, 1);
        expect_answer(REG_OOS_REQ, "OOS_REQ write", status, data);
        at_ns(release_ns + 6000.0);
        reg_read(NODE_TOP, REG_OOS_STATUS, data);
        if (data[ringlet] !== 1'b1) board.fail($sformatf("ringlet %0d not out of service 3 us after OOS_REQ (OOS_STATUS %08h)", ringlet, data));
        watch_clear();
        transit = rx_frame_at(ringlet, KIND_TRANSIT, zero_ns, try_edge);
        add_frame = null;
        if (round >= 1 && round <= 3) begin
          add_frame = board.make_add_frame(ringlet, 64, CLASS_C);
          add_frame.discarded = (round == 1);
        end

        // The client frame is planned from the send edge of round 0 and goes in while the restart write and the read
        // are still on the ring.
        fork
          if (add_frame != null) begin
            client_frame(add_frame, zero_ns, send_edge + round - 2, taken_edge);
            if (taken_edge != send_edge + round - 2) board.fail("bench: client frame not taken at its edge");
          end
          begin
            ring_command_at(command_head(NODE_TOP, 1), REG_OOS_REQ, 32'd0, zero_ns, 0);
            if (round % 2 == 0) ring_command(command_head(ringlet, 0), read_address, 32'd0, first_unused);
            expect_answer(REG_OOS_REQ, "OOS_REQ write", status, data);
            if (status != STATUS_OK) board.fail($sformatf("OOS_REQ write answered %0d", status));
            if (round % 2 == 0) begin
              expect_answer(read_address, "read held behind the OOS_REQ write", status, data);
              if (status != STATUS_RESET) board.fail($sformatf("ringlet %0d register %02h read held behind the restart write answered %0d", ringlet, read_address, status));
            end else begin
              ring_access(ringlet, 0, read_address, 32'd0, status, data);
              if (status != STATUS_OK) board.fail($sformatf("ringlet %0d register %02h read after the restart write's response answered %0d", ringlet, read_address, status));
            end
          end
        join

        // send edge
        at_ns(zero_ns + 140.0 * core_period);
        if (round == 0) begin
          send_edge = edge_index(CLOCK_CORE, zero_ns, send_rise_ns[ringlet]);
          expect_range($sformatf("s_axis_send of ringlet %0d first 1 after the restart", ringlet), send_edge, 128, 131);
          if (send_any_rise_ns[ringlet] != send_rise_ns[ringlet]) board.fail($sformatf("s_axis_send bits of ringlet %0d rose apart", ringlet));
          widen(send_low, send_high, send_edge);
        end else if (edge_index(CLOCK_CORE, zero_ns, send_rise_ns[ringlet]) != send_edge) begin
          board.fail("bench: a repeated restart did not repeat the edges of the first");
        end

        // outcomes
        at_ns(zero_ns + 3000.0);
        if (add_frame != null) begin
          for (int wait_ns = 0; wait_ns < ((round >= 1) ? 20000 : 6000) && !add_frame.seen_wire; wait_ns += 100) #100.0;
        end
        check_rx_edge(transit, zero_ns, try_edge);
        if (round == 0 && transit.seen_wire) board.fail($sformatf("r%0d_rxd: a frame with byte 0 at receive edge %0d after the restart was forwarded", ringlet, try_edge));
        if (round == 1 && !transit.seen_wire) board.fail($sformatf("r%0d_rxd: a frame with byte 0 at receive edge %0d after the restart was not forwarded", ringlet, try_edge));
        if (round >= 2) begin
          if (transit.seen_wire) from = try_edge;
          else below = try_edge;
        end
        if (add_frame != null) begin
          read_count(NODE_TOP, REG_ADD_DISCARDS + 8'(ringlet), count);
          if (round == 1 && count != 1) begin
            board.fail($sformatf("ADD_DISCARDS_R%0d is %0d after a frame whose first beat came one edge before s_axis_send rose", ringlet, count));
          end
          if (round >= 2 && (!add_frame.seen_wire || count != 0)) begin
            board.fail($sformatf("a frame to ringlet %0d whose first beat came %0d edges after s_axis_send rose was %s (ADD_DISCARDS %0d)",
                                 ringlet, round - 2, add_frame.seen_wire ? "counted" : "not sent", count));
          end
        end
      end
      if (from - below != 1) board.fail("bench: the forwarding boundary was not found in five rounds");
      widen(forward_low, forward_high, from);
      $display("OOS setting %0d: ringlet %0d, s_axis_send after core edge %0d, transit frames forwarded from receive edge %0d",
               setting, ringlet, send_edge, from);
    end
    $display("OOS edges over %0d settings: send %0d to %0d, forwarded from %0d to %0d", settings, send_low, send_high, forward_low, forward_high);
    pass();
  endtask

  // TEST: COUNTER READS WHILE THE COUNTER RUNS
  // One-beat frames to ringlet N are runts, so ADD_DISCARDS_Rn counts one for each. A read may never go below the
  // one before (modulo 2^16) nor above the frames sent. The crossings of multiples of 256 come every 256 core
  // clocks, and one read of each is placed so that its last two data bytes leave the node on either side of the
  // copy's renewal, at a point that moves by one ring clock from crossing to crossing. Other reads follow back to back.
  int runts_sent;
  real runt_ns [$];                     // core edge that took each runt

  task automatic runt_stream(input int ringlet, input int total);
    int beat_edge;
    runts_sent = 0;
    runt_ns.delete();
    beat_edge = edge_index(CLOCK_CORE, release_ns, $realtime) + 2;
    while (runts_sent < total && !board.failed) begin
      real sample_ns;
      sample_ns = edge_at(CLOCK_CORE, release_ns, beat_edge);
      at_ns(sample_ns - core_period / 2.0 + 0.05);
      s_axis_tvalid = 1'b1;
      s_axis_tdest = ringlet[1:0];
      s_axis_tuser = 2'(CLASS_C);
      s_axis_tlast = 1'b1;
      s_axis_tkeep = 8'hFF;
      s_axis_tdata = {32'h5250_0000, 32'(runts_sent)};
      at_ns(sample_ns - 0.05);
      if (s_axis_tready === 1'b1) begin
        runt_ns.push_back(sample_ns);
        runts_sent++;
      end
      beat_edge++;
    end
    at_ns(edge_at(CLOCK_CORE, release_ns, beat_edge) - core_period / 2.0 + 0.05);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic test_counters();
    int  crossings;
    int  ringlet;
    int  total;
    int  reads;
    int  previous;
    bit  streaming;
    if (!$value$plusargs("crossings=%d", crossings)) crossings = 24;
    random_leads();
    release_round();
    ringlet = board.random_range(0, 3);
    at_ns(release_ns + 3000.0);
    total = 256 * crossings + 128;
    fork
      runt_stream(ringlet, total);
    join_none
    previous = 0;
    reads = 0;
    for (int crossing = 1; crossing <= crossings && !board.failed; crossing++) begin
      real         cross_ns;
      real         byte5_ns;
      int          byte0_edge;
      int          status;
      logic [31:0] data;

      // The 256*crossing-th runt's edge, assuming one runt per core clock from the last one taken.
      cross_ns = runt_ns[runts_sent - 1] + real'(256 * crossing - runts_sent) * core_period;
      byte5_ns = cross_ns + real'(2 + crossing % 8) * ring_period;
      byte0_edge = edge_index(CLOCK_RING, release_ns, byte5_ns) - 19;

      // back to back until the placed read
      while (edge_at(CLOCK_RING, release_ns, byte0_edge) - $realtime > 32.0 * ring_period && !board.failed) begin
        ring_access(NODE_TOP, 0, REG_ADD_DISCARDS + 8'(ringlet), 32'd0, status, data);
        check_count_read(status, data, previous, reads);
      end
      if (edge_at(CLOCK_RING, release_ns, byte0_edge) - ring_period < $realtime) continue;
      ring_command_at(command_head(NODE_TOP, 0), REG_ADD_DISCARDS + 8'(ringlet), 32'd0, release_ns, byte0_edge);
      expect_answer(REG_ADD_DISCARDS + 8'(ringlet), "ADD_DISCARDS read", status, data);
      check_count_read(status, data, previous, reads);
    end
    wait (runts_sent == total || board.failed);
    #(2000.0);
    begin
      int count;
      read_count(NODE_TOP, REG_ADD_DISCARDS + 8'(ringlet), count);
      if (count != total % 65536) board.fail($sformatf("ADD_DISCARDS_R%0d is %0d after %0d runts", ringlet, count, total));
    end
    $display("COUNTERS ringlet %0d: %0d reads over %0d crossings of a multiple of 256, last %0d", ringlet, reads, crossings, previous);
    pass();
  endtask

  function automatic void check_count_read(input int status, input logic [31:0] data, inout int previous, inout int reads);
    logic [15:0] step;
    if (status != STATUS_OK) board.fail($sformatf("ADD_DISCARDS read answered status %0d", status));
    step = data[15:0] - 16'(previous);
    if (data[31:16] != 16'd0) board.fail($sformatf("ADD_DISCARDS read %08h, upper half not 0", data));
    if (step[15]) board.fail($sformatf("ADD_DISCARDS read %04h after %04h: a read went back", data[15:0], previous[15:0]));
    if (int'(data[15:0]) > runts_sent) board.fail($sformatf("ADD_DISCARDS read %0d with %0d runts sent", data[15:0], runts_sent));
    if (board.trace) $display("%0.1f ADD_DISCARDS %04h, %0d runts sent", $realtime, data[15:0], runts_sent);
    previous = data[15:0];
    reads++;
  endfunction

  // SEQUENCE
  initial begin : main
    por_n = 1'b0;
    for (int n = 0; n < 4; n++) los[n] = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 20'd0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 64'd0;
    s_axis_tkeep = 8'd0;
    s_axis_tlast = 1'b0;
    s_axis_tdest = 2'd0;
    s_axis_tuser = 2'd0;
    m_axis_tready = 1'b1;
    wait (clocks_ready);
    $display("test %s, core_clk %0.3f ns", board.test_name, core_period);
    case (board.test_name)
      "ring_release": test_ring_release();
      "snapshot":     test_snapshot();
      "power_on":     test_power_on();
      "los":          test_los();
      "soft_reset":   test_soft_reset();
      "oos_restart":  test_oos_restart();
      "counters":     test_counters();
      default: board.fail($sformatf("unknown test %s", board.test_name));
    endcase
  end

endmodule
