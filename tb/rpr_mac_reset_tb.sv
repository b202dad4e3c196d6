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
  logic [11:0] s_axis_send;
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
    real edge_ns;
    core_clk = 0;
    wait (clocks_ready);
    edge_ns = $realtime + core_period * (0.2 + 0.6 * board.random_unit());
    forever begin
      #(edge_ns - $realtime);
      core_clk = 1;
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
      edge_ns = edge_ns + board.tx_period / 2.0;
      #(edge_ns - $realtime);
      tx_clk = 0;
      edge_ns = edge_ns + board.tx_period / 2.0;
    end
  end

  initial begin : ring_clock
    real edge_ns;
    ring_clk = 0;
    ring_edges = 0;
    ring_rise_ns = 0.0;
    wait (clocks_ready);
    edge_ns = $realtime + ring_period * (0.2 + 0.6 * board.random_unit());
    forever begin
      #(edge_ns - $realtime);
      ring_clk = 1;
      ring_edges++;
      ring_rise_ns = $realtime;
      edge_ns = edge_ns + ring_period / 2.0;
      #(edge_ns - $realtime);
      ring_clk = 0;
      edge_ns = edge_ns + ring_period / 2.0;
    end
  end

  // RECEIVE LINE DRIVERS AND TRANSMIT LINE MONITORS
  for (genvar line = 0; line < 4; line++) begin : g_line

    initial begin : rx_clock
      real edge_ns;
      rx_clk[line] = 0;
      wait (clocks_ready);
      edge_ns = $realtime + rx_period * (0.1 + 0.8 * board.random_unit());
      forever begin
        #(edge_ns - $realtime);
        rx_clk[line] = 1;
        edge_ns = edge_ns + rx_period / 2.0;
        #(edge_ns - $realtime);
        rx_clk[line] = 0;
        edge_ns = edge_ns + rx_period / 2.0;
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
      default: board.fail($sformatf("unknown test %s", board.test_name));
    endcase
  end

endmodule
