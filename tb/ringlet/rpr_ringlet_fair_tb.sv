`timescale 1ns/1ps

module rpr_ringlet_fair_tb;

  import rlt_fair_ref_pkg::*;

  localparam int RATE_WIDTH = 24;

  // CLOCKS AND RESETS
  real  core_period;
  real  tx_period;
  real  rx_period;
  real  ring_period;
  logic core_clk;
  logic tx_clk;
  logic rx_clk;
  logic ring_clk;
  logic rx_rst_n;
  logic core_rst_n;
  logic tx_rst_n;
  logic ring_rst_n;
  longint tx_count;

  // PINS
  logic [7:0]  rxd;
  logic [1:0]  rx_ctl;
  logic        tx_clk_fwd;
  logic [7:0]  txd;
  logic [1:0]  tx_ctl;
  logic        oos_req;
  logic        tx_idle;
  logic        add_valid;
  logic        add_sof;
  logic [1:0]  add_region;
  logic [15:0] add_data;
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
  logic        peer_adv_valid;
  logic [15:0] peer_adv_rate;
  logic        peer_rcv_valid;
  logic [15:0] peer_rcv_rate;
  logic [7:0]  rr_in_data;
  logic        rr_in_valid;
  logic [7:0]  rr_out_data;
  logic        rr_out_valid;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  rpr_ringlet dut (
    .rx_clk         (rx_clk),
    .rxd            (rxd),
    .rx_ctl         (rx_ctl),
    .tx_clk_fwd     (tx_clk_fwd),
    .txd            (txd),
    .tx_ctl         (tx_ctl),
    .core_clk       (core_clk),
    .tx_clk         (tx_clk),
    .ring_clk       (ring_clk),
    .rx_rst_n       (rx_rst_n),
    .core_rst_n     (core_rst_n),
    .tx_rst_n       (tx_rst_n),
    .ring_rst_n     (ring_rst_n),
    .oos_req        (oos_req),
    .tx_idle        (tx_idle),
    .add_valid      (add_valid),
    .add_sof        (add_sof),
    .add_region     (add_region),
    .add_data       (add_data),
    .add_credit     (add_credit),
    .rcv_valid      (rcv_valid),
    .rcv_data       (rcv_data),
    .rcv_last       (rcv_last),
    .rcv_odd        (rcv_odd),
    .rcv_abort      (rcv_abort),
    .fair_adv_valid (fair_adv_valid),
    .fair_adv_rate  (fair_adv_rate),
    .fair_rcv_valid (fair_rcv_valid),
    .fair_rcv_rate  (fair_rcv_rate),
    .peer_adv_valid (peer_adv_valid),
    .peer_adv_rate  (peer_adv_rate),
    .peer_rcv_valid (peer_rcv_valid),
    .peer_rcv_rate  (peer_rcv_rate),
    .rr_in_data     (rr_in_data),
    .rr_in_valid    (rr_in_valid),
    .rr_out_data    (rr_out_data),
    .rr_out_valid   (rr_out_valid),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE
  string       test_name;
  int unsigned seed;
  bit     failed;
  int     checks;
  bit     trace;
  fair_ref model;

  function automatic void fail(input string reason);
    if (failed) return;
    failed = 1;
    $display("BENCH FAIL %s (at %0.1f ns, tx clock %0d, test %s)", reason, $realtime, tx_count, test_name);
    $finish;
  endfunction

  function automatic int unsigned random32();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // CLOCK GENERATION
  initial begin
    core_period = 8.695;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
    tx_period = 12.86;
    rx_period = 12.86;
    ring_period = 40.0;
    core_clk = 0;
    tx_clk = 0;
    rx_clk = 0;
    ring_clk = 0;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #3.1;
        forever #(tx_period / 2.0) tx_clk = ~tx_clk;
      end
      begin
        #7.3;
        forever #(rx_period / 2.0) rx_clk = ~rx_clk;
      end
      forever #(ring_period / 2.0) ring_clk = ~ring_clk;
    join
  end

  always @(posedge tx_clk) tx_count++;

  // WATCHDOG
  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns)) limit_ns = 2.0e6;
    #(limit_ns);
    fail("watchdog: the run did not finish");
  end

  // REGISTER RING
  // The partition alone answers a command for hop 0 two ring clocks after each
  // byte, so one access takes eight ring clocks.
  localparam logic [7:0] REG_STATUS        = 8'h01;
  localparam logic [7:0] REG_STATION_LO    = 8'h02;
  localparam logic [7:0] REG_STATION_HI    = 8'h03;
  localparam logic [7:0] REG_TX_CTRL       = 8'h04;
  localparam logic [7:0] REG_STQ_LOW_MED   = 8'h05;
  localparam logic [7:0] REG_STQ_HIGH_FULL = 8'h06;
  localparam logic [7:0] REG_RATE_A0       = 8'h07;
  localparam logic [7:0] REG_FAIR_COEF     = 8'h0A;
  localparam logic [7:0] REG_INTERVALS     = 8'h0B;
  localparam logic [7:0] REG_SHAPER_LIMITS = 8'h0C;
  localparam logic [7:0] REG_TX_FAIR       = 8'h14;
  localparam logic [7:0] REG_TX_STQ_WORDS  = 8'h15;

  byte unsigned ring_reply [$];
  bit           ring_busy;

  initial begin
    rr_in_valid = 0;
    rr_in_data = 0;
    forever begin
      @(negedge ring_clk);
      if (rr_out_valid === 1'b1) ring_reply.push_back(rr_out_data);
    end
  end

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output int status, output logic [31:0] answer);
    byte unsigned packet [6];
    int waited;
    wait (!ring_busy);
    ring_busy = 1;
    ring_reply.delete();
    packet = '{write ? 8'h80 : 8'h40, address, data[31:24], data[23:16], data[15:8], data[7:0]};
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      rr_in_valid = 1;
      rr_in_data = packet[i];
    end
    @(negedge ring_clk);
    rr_in_valid = 0;
    rr_in_data = 0;
    waited = 0;
    while (ring_reply.size() < 6 && waited < 40) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_reply.size() < 6) begin
      fail($sformatf("register ring: no response to address %02h", address));
      status = 3;
      answer = 0;
    end else begin
      if (ring_reply[0][7:6] != 2'b11 || ring_reply[1] != address) begin
        fail($sformatf("register ring: response %02h %02h to address %02h", ring_reply[0], ring_reply[1], address));
      end
      status = ring_reply[0][1:0];
      answer = {ring_reply[2], ring_reply[3], ring_reply[4], ring_reply[5]};
    end
    ring_busy = 0;
  endtask

  // A domain answers status 01 while a write to it is loaded, so accesses retry.
  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    int status;
    int tries;
    tries = 0;
    do begin
      ring_access(0, address, 0, status, data);
      tries++;
    end while (status == 1 && tries < 100 && !failed);
    if (status != 0) fail($sformatf("read of register %02h answered status %0d", address, status));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    int status;
    int tries;
    logic [31:0] echo;
    tries = 0;
    do begin
      ring_access(1, address, data, status, echo);
      tries++;
    end while (status == 1 && tries < 100 && !failed);
    if (status != 0) fail($sformatf("write of register %02h answered status %0d", address, status));
  endtask

  // FRAMES
  typedef byte unsigned bytes_t[$];

  localparam logic [47:0] STATION = 48'h02_5A_31_C4_7E_19;
  localparam logic [47:0] FAR     = 48'h02_33_87_0B_D2_64;   // another station on the ring

  function automatic logic [15:0] crc16(input bytes_t data);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < 16; i++) begin
      crc = crc ^ {data[i], 8'h00};
      for (int b = 0; b < 8; b++) crc = crc[15] ? ({crc[14:0], 1'b0} ^ 16'h1021) : {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic logic [7:0] control_byte(input bit ri, input int ft, input int sc);
    logic [7:0] value;
    value = {ri, 1'b0, 2'(ft), 2'(sc), 1'b0, 1'b0};
    value[0] = ~^value[7:1];
    return value;
  endfunction

  function automatic bytes_t make_frame(input int length, input int ft, input int sc, input logic [47:0] da,
                                        input logic [47:0] sa, input logic [7:0] ttl, input logic [7:0] mark);
    bytes_t data;
    logic [15:0] hec;
    data.push_back(ttl);
    data.push_back(control_byte(0, ft, sc));
    for (int i = 5; i >= 0; i--) data.push_back(da[8*i +: 8]);
    for (int i = 5; i >= 0; i--) data.push_back(sa[8*i +: 8]);
    data.push_back(ttl);
    data.push_back(8'd0);
    hec = crc16(data);
    data.push_back(hec[15:8]);
    data.push_back(hec[7:0]);
    while (data.size() < length) data.push_back(8'(mark + data.size()));
    return data;
  endfunction

  // RECEIVE SIDE
  bytes_t rx_queue [$];

  initial begin
    bytes_t frame;
    int     index;
    rxd = 0;
    rx_ctl = 0;
    index = -1;
    forever begin
      @(negedge rx_clk);
      if (index < 0 && rx_queue.size() > 0) begin
        frame = rx_queue.pop_front();
        index = 0;
      end
      if (index < 0) begin
        rxd = 0;
        rx_ctl = 2'b00;
      end else begin
        rxd = frame[index];
        rx_ctl = (index == frame.size() - 1) ? 2'b10 : 2'b01;
        index = (index == frame.size() - 1) ? -1 : index + 1;
      end
    end
  end

  // INTERVAL GRID
  // The grid is locked to the first two fair_adv_valid pulses after
  // INTERVALS is written. An interval k starts at transmit clock tick(k), two
  // clocks before its pulse is seen in core_clk, and a byte on txd belongs to
  // the interval in which it is sampled. The pulse crosses into core_clk in
  // two or three of its clocks, so the grid lies one or two clocks after the
  // design's own ticks. Adds keep 16 clocks away from every tick, and the
  // figures taken from the tick below allow for it.
  localparam int PULSE_LAG     = 2;
  localparam int LIMIT_UPDATE  = 95;   // first txd clock of an add started by the new add limit
  localparam int EDGE_SLACK    = 4;
  localparam int START_LAG     = 2;    // add bytes just ahead of a start that its decision misses
  localparam int ENABLE_SAMPLE = 66;   // fair_enable as loaded by then decides the update

  longint tick0;
  int     interval;
  bit     locked;

  function automatic longint tick(input int k);
    return tick0 + longint'(k) * interval;
  endfunction

  function automatic int interval_of(input longint t);
    if (t < tick0) return -1;
    return int'((t - tick0) / interval);
  endfunction

  task automatic wait_tx(input longint t);
    while (tx_count < t && !failed) @(posedge tx_clk);
  endtask

  // CONFIGURATION AS THE MODEL SEES IT
  // A write must land well inside an interval, so every aging sees either
  // the old or the new value and never a value in flight. The transmit
  // domain loads a write up to a few clocks after the ring has answered it.
  int     stq_low;
  int     stq_medium;
  int     stq_high;
  int     stq_words;        // occupancy as the thresholds see it
  longint thresholds_changed;
  bit     fair_enable;
  longint enable_changed;
  longint enable_issued;
  logic [15:0] allowed_held;     // allowed rate when fairness was last disabled

  task automatic settle_write(input logic [7:0] address, input logic [31:0] data);
    int k;
    reg_write(address, data);
    if (locked) begin
      k = interval_of(tx_count);
      if (tx_count - tick(k) < 10 || tick(k + 1) - tx_count < 30) begin
        fail($sformatf("bench timing: write of register %02h done %0d clocks into an interval", address, tx_count - tick(k)));
      end
    end
  endtask

  task automatic set_thresholds(input int low_words, input int medium_words, input int high_words);
    if (low_words != stq_low || medium_words != stq_medium) settle_write(REG_STQ_LOW_MED, {7'd0, 9'(medium_words), 7'd0, 9'(low_words)});
    if (high_words != stq_high) settle_write(REG_STQ_HIGH_FULL, {7'd0, 9'd384, 7'd0, 9'(high_words)});
    stq_low = low_words;
    stq_medium = medium_words;
    stq_high = high_words;
    thresholds_changed = tx_count;
  endtask

  task automatic set_shaper_limits(input int high, input int low);
    settle_write(REG_SHAPER_LIMITS, {16'(high), 16'(low)});
    d_high_limit = high;
    d_low_limit = low;
    if (d_credit > high) d_credit = high;
  endtask

  // Disabling clears the allowed rate to FFFF, and it stays there once
  // fairness is enabled again, until the next rate arrives.
  task automatic set_enable(input bit enable);
    enable_issued = tx_count;
    settle_write(REG_TX_CTRL, {30'd0, enable, 1'b0});
    fair_enable = enable;
    enable_changed = tx_count;
    if (!enable) begin
      allowed_held = allowed_now;
      allowed_before = allowed_now;
      allowed_now = 16'hFFFF;
      allowed_changed = tx_count;
    end
    if (trace) $display("%0d enable %0d", tx_count, enable);
  endtask

  // ADD STREAM
  // Words wait here with their region, and leave one a core clock against the
  // credits granted for that region.
  bytes_t add_queue [$];
  int     add_class [$];
  int     credits [4];
  int     add_lengths [$];     // offered, not yet seen on txd
  longint add_offer_time [$];
  longint add_handed [$];      // descriptor and two data words on add_*

  // Release 1.1 regions: 0 A0, 1 A1, 2 B, 3 C
  function automatic int region_of(input int sc);
    return 3 - sc;
  endfunction

  initial begin
    bytes_t frame;
    int     region;
    int     word;
    int     words;
    add_valid = 0;
    add_sof = 0;
    add_region = 0;
    add_data = 0;
    word = -1;
    forever begin
      @(negedge core_clk);
      for (int r = 0; r < 4; r++) if (add_credit[r] === 1'b1) credits[r]++;
      add_valid = 0;
      add_sof = 0;
      if (core_rst_n !== 1'b1) begin
        for (int r = 0; r < 4; r++) credits[r] = 0;
        continue;
      end
      if (word < 0 && add_queue.size() > 0) begin
        frame = add_queue.pop_front();
        region = region_of(add_class.pop_front());
        word = 0;
        words = 1 + (frame.size() + 1) / 2;
      end
      if (word >= 0 && credits[region] > 0) begin
        add_valid = 1;
        add_region = 2'(region);
        if (word == 0) begin
          add_sof = 1;
          add_data = {frame[1][3:2], 3'b000, 11'(frame.size())};
        end else begin
          add_data[7:0] = frame[2 * word - 2];
          add_data[15:8] = (2 * word - 1 < frame.size()) ? frame[2 * word - 1] : 8'h00;
        end
        credits[region]--;
        word++;
        if (word == 3 && region == 3) add_handed.push_back(tx_count);
        if (word == words) word = -1;
      end
    end
  end

  // Class A0 adds pass their own shaper and are no fairness-eligible traffic.
  longint a0_offer_time [$];

  task automatic offer_a0(input int length);
    add_queue.push_back(make_frame(length, 3, 3, FAR, STATION, 8'd32, 8'hC0));
    add_class.push_back(3);
    a0_offer_time.push_back(tx_count);
  endtask

  task automatic offer_add(input int length);
    add_queue.push_back(make_frame(length, 3, 0, FAR, STATION, 8'd32, 8'hA0));
    add_class.push_back(0);
    add_lengths.push_back(length);
    add_offer_time.push_back(tx_count);
  endtask

  // transit frames from the upstream station, class A1 through the PTQ or
  // class B and C through the STQ
  localparam logic [47:0] UPSTREAM = 48'h02_C1_58_6E_A3_07;

  task automatic offer_transit(input int length, input int sc);
    transit_offered++;
    rx_queue.push_back(make_frame(length, 3, sc, FAR, UPSTREAM, 8'd40, 8'h50));
  endtask

  // TRANSMIT SIDE
  // Bytes of add frames (class C) and of forwarded frames (class A1, B and C
  // transit) are counted in the interval in which they are sampled on txd.
  longint add_bytes [int];
  longint forward_bytes [int];
  int     wire_adds;
  int     wire_forwards;
  int     line_idle_run;
  longint add_line_free;    // end of the add frame on the line
  longint recent_adds [$];  // txd clocks of the last add bytes
  longint add_end;          // last byte of the last add frame
  int     transit_offered;

  // D SHAPER, FROM BELOW
  // The credit is followed with every byte on txd spent and the earning
  // rounded down, so it never runs above the design's own.
  real d_credit;
  real d_earn;
  int  d_low_limit;
  int  d_high_limit;

  function automatic void shaper_d_reset(input logic [31:0] rate_a0);
    d_earn = real'(64 - ((longint'(rate_a0) * 64 + 64'hFFFF_FFFF) >> 32)) / 64.0;
    d_low_limit = 1616;
    d_high_limit = 3232;
    d_credit = d_low_limit;
  endfunction

  function automatic void shaper_d_clock(input bit spent);
    d_credit += d_earn;
    if (d_credit > d_high_limit) d_credit = d_high_limit;
    if (spent) d_credit -= 1.0;
  endfunction

  logic [15:0] fair_expect [$];
  longint      fair_sent_time [$];
  int          fair_frames;

  function automatic void count_byte(input bit add, input longint t, input longint start);
    int k;
    k = interval_of(t);
    if (k < 0) begin
      fail("txd: counted traffic before the interval grid was locked");
      return;
    end
    if (interval_of(start) != k) begin
      fail($sformatf("bench timing: a counted frame from clock %0d runs across the start of interval %0d", start, k));
      return;
    end
    if (add) begin
      add_bytes[k] = add_bytes.exists(k) ? add_bytes[k] + 1 : 1;
      recent_adds.push_back(t);
      if (recent_adds.size() > 8) void'(recent_adds.pop_front());
    end
    else forward_bytes[k] = forward_bytes.exists(k) ? forward_bytes[k] + 1 : 1;
  endfunction

  function automatic void check_fair_frame(input bytes_t data);
    logic [7:0] brc;
    if (fair_expect.size() == 0) begin
      fail($sformatf("txd: fairness frame with rate %02h%02h, but no rate was given on peer_adv", data[18], data[19]));
      return;
    end
    brc = control_byte(1'b1, 2, 3);
    if (data.size() != 24) fail($sformatf("txd: fairness frame of %0d bytes", data.size()));
    else if (data[0] != 8'd1 || data[1] != brc || data[14] != 8'd1 || data[15] != 8'd0) begin
      fail($sformatf("txd: fairness frame header %02h %02h .. %02h %02h, expected 01 %02h .. 01 00", data[0], data[1], data[14], data[15], brc));
    end else if ({data[2], data[3], data[4], data[5], data[6], data[7]} != 48'hFFFF_FFFF_FFFF) begin
      fail("txd: fairness frame not broadcast");
    end else if ({data[8], data[9], data[10], data[11], data[12], data[13]} != STATION) begin
      fail("txd: fairness frame sa is not the station address");
    end else if ({data[16], data[17]} != crc16(data)) begin
      fail("txd: fairness frame HEC");
    end else if ({data[18], data[19]} != fair_expect[0]) begin
      fail($sformatf("txd: fairness frame rate %02h%02h, expected the partner's %04h", data[18], data[19], fair_expect[0]));
    end else if ({data[20], data[21], data[22], data[23]} != 32'd0) begin
      fail("txd: fairness frame bytes 20 to 23 not zero");
    end
    void'(fair_expect.pop_front());
    void'(fair_sent_time.pop_front());
    fair_frames++;
  endfunction

  initial begin
    bytes_t frame;
    longint start;
    int     kind;   // 0 not yet known, 1 add, 2 forward, 3 other
    line_idle_run = 0;
    wire_adds = 0;
    wire_forwards = 0;
    fair_frames = 0;
    kind = 0;
    forever begin
      @(negedge tx_clk_fwd);
      if (tx_rst_n !== 1'b1) begin
        frame.delete();
        continue;
      end
      shaper_d_clock(tx_ctl !== 2'b00);
      if ($isunknown(tx_ctl) || tx_ctl === 2'b00) begin
        if (frame.size() != 0) fail($sformatf("txd: idle inside a frame after %0d bytes", frame.size()));
        frame.delete();
        line_idle_run++;
        if (locked && tx_count == add_end + 1) check_follow(tx_count);
        continue;
      end
      line_idle_run = 0;
      if (frame.size() == 0) begin
        start = tx_count;
        kind = 0;
      end
      frame.push_back(txd);
      if (frame.size() == 2 && frame[1][5:4] != 2 && fair_sent_time.size() > 0 && start - fair_sent_time[0] > 8) begin
        fail("txd: a frame started ahead of a pending fairness frame");
      end
      if (tx_ctl == 2'b11) fail($sformatf("txd: frame aborted after %0d bytes", frame.size()));

      // the class is known at byte 13, and earlier bytes are counted then
      if (frame.size() == 14) begin
        logic [47:0] sa;
        int ft;
        int sc;
        sa = {frame[8], frame[9], frame[10], frame[11], frame[12], frame[13]};
        ft = frame[1][5:4];
        sc = frame[1][3:2];
        if (ft == 3 && sa == STATION && sc == 0) begin
          kind = 1;
          check_add_start(start);
          if (add_lengths.size() > 0) begin
            add_line_free = start + add_lengths[0];
            add_count_after = (add_bytes.exists(interval_of(start)) ? add_bytes[interval_of(start)] : 0) + add_lengths[0];
          end
          wire_adds++;
          if (add_lengths.size() == 0) fail("txd: add frame that was never offered");
          else begin
            void'(add_lengths.pop_front());
            if (add_handed.size() > 0) void'(add_handed.pop_front());
            void'(add_offer_time.pop_front());
          end
        end else if (ft == 3 && sa == STATION && sc == 3) begin
          kind = 3;
          if (a0_offer_time.size() == 0) fail("txd: class A0 add frame that was never offered");
          else void'(a0_offer_time.pop_front());
        end else if (ft == 3 && sa == UPSTREAM && sc != 3) begin
          kind = 2;
          wire_forwards++;
        end else begin
          kind = 3;
        end
        if (kind != 3) for (int i = 0; i < 14; i++) count_byte(kind == 1, start + i, start);
      end else if (frame.size() > 14 && kind != 3) begin
        count_byte(kind == 1, tx_count, start);
      end

      if (tx_ctl == 2'b10) begin
        if (frame[1][5:4] == 2) check_fair_frame(frame);
        if (kind == 1) add_end = tx_count;
        if (trace) $display("%0d txd ft %0d sc %0d length %0d kind %0d", start, frame[1][5:4], frame[1][3:2], frame.size(), kind);
        frame.delete();
      end
    end
  end

  // FAIRNESS PORTS
  typedef struct {
    longint tx;
    logic [15:0] rate;
  } pulse_t;
  pulse_t adv_pulses [$];
  logic [15:0] allowed_now;      // last rate sent on peer_rcv, as TX_FAIR should show it
  logic [15:0] allowed_before;
  longint      allowed_changed;

  initial begin
    pulse_t p;
    peer_adv_valid = 0;
    peer_adv_rate = 0;
    peer_rcv_valid = 0;
    peer_rcv_rate = 0;
    forever begin
      @(posedge core_clk);
      #0.5;
      if (fair_adv_valid === 1'b1) begin
        p.tx = tx_count;
        p.rate = fair_adv_rate;
        adv_pulses.push_back(p);
        if (trace) $display("%0d fair_adv %04h", p.tx, p.rate);
        if (locked) begin
          int k;
          k = interval_of(p.tx - PULSE_LAG + EDGE_SLACK);
          if (p.tx < tick(k) + PULSE_LAG - EDGE_SLACK || p.tx > tick(k) + PULSE_LAG + EDGE_SLACK) begin
            fail($sformatf("fair_adv_valid at transmit clock %0d, %0d clocks from the advertisement tick", p.tx, p.tx - tick(k)));
          end
        end
      end
    end
  end

  // A rate that arrives while fairness is disabled is dropped.
  task automatic send_peer_rcv(input logic [15:0] rate);
    if (tx_count - enable_changed < 100 || enable_issued > enable_changed) fail("bench timing: rate sent as fairness is enabled or disabled");
    @(negedge core_clk);
    peer_rcv_valid = 1;
    peer_rcv_rate = rate;
    if (fair_enable) begin
      allowed_before = allowed_now;
      allowed_now = rate;
      allowed_changed = tx_count;
    end
    if (trace) $display("%0d peer_rcv %04h", tx_count, rate);
    @(negedge core_clk);
    peer_rcv_valid = 0;
  endtask

  task automatic send_peer_adv(input logic [15:0] rate);
    @(negedge core_clk);
    peer_adv_valid = 1;
    peer_adv_rate = rate;
    fair_expect.push_back(rate);
    fair_sent_time.push_back(tx_count);
    @(negedge core_clk);
    peer_adv_valid = 0;
  endtask

  // REFERENCE MODEL OVER THE INTERVALS
  // At each tick the advertisement that leaves is the local fair rate of the
  // aging before, because the rate is only updated 71 clocks after the tick.
  // The model then ages with the interval that has just ended, once the
  // update has taken fair_enable. A write of TX_CTRL loaded before that
  // counts for this update, even though it came after the tick.
  longint add_rate_after [int];    // aged add rate after the tick of interval k
  int     aged;
  int     row_count [row_t];
  int     adv_checked;
  int     fair_reads;
  int     gate_checks;
  int     window_starts;
  int     withheld_checks;

  initial begin : model_loop
    int k;
    aged = -1;
    adv_checked = 0;
    wait (locked);
    for (k = 0; !failed; k++) begin
      pulse_t found [$];
      longint adds;
      longint forwards;
      wait_tx(tick(k) + 30);

      // advertisement of this tick, FFFF at once while fairness is disabled
      model.enable = fair_enable;
      found = adv_pulses.find(p) with (p.tx >= tick(k) + PULSE_LAG - EDGE_SLACK && p.tx <= tick(k) + PULSE_LAG + EDGE_SLACK);
      if (found.size() != 1) begin
        fail($sformatf("interval %0d: %0d fair_adv_valid pulses at its tick", k, found.size()));
      end else if (found[0].rate !== model.advertised()) begin
        fail($sformatf("interval %0d: fair_adv_rate %04h, model %04h (local fair rate %06h, unreserved %06h, last row %s)",
                       k, found[0].rate, model.advertised(), model.local_rate, model.unreserved, row_name(model.row)));
      end
      adv_checked++;
      checks++;
      adv_pulses = adv_pulses.find(p) with (p.tx > tick(k) + PULSE_LAG + EDGE_SLACK);

      // no write of TX_CTRL in flight as the update takes fair_enable
      wait_tx(tick(k) + ENABLE_SAMPLE - 8);
      while (tx_count <= tick(k) + ENABLE_SAMPLE + 4 && !failed) begin
        if (enable_issued > enable_changed) fail($sformatf("bench timing: TX_CTRL written at the update of interval %0d", k));
        @(posedge tx_clk);
      end

      // aging at this tick
      adds = (k > 0 && add_bytes.exists(k - 1)) ? add_bytes[k - 1] : 0;
      forwards = (k > 0 && forward_bytes.exists(k - 1)) ? forward_bytes[k - 1] : 0;
      model.enable = fair_enable;
      model.add_count = adds;
      model.forward_count = forwards;
      model.age(stq_words >= stq_low, stq_words >= stq_medium, stq_words >= stq_high);
      if (!model.fits()) fail($sformatf("interval %0d: model rate out of range", k));
      add_rate_after[k] = model.add_rate;
      row_count[model.row] = row_count.exists(model.row) ? row_count[model.row] + 1 : 1;
      if (trace) begin
        $display("%0d aging %0d: add %0d fwd %0d -> add rate %06h fwd rate %06h lp %06h local %06h %s", tx_count, k, adds, forwards,
                 model.add_rate, model.forward_rate, model.lp_add_rate, model.local_rate, row_name(model.row));
      end
      aged = k;
    end
  end

  // TX_FAIR holds the upper 16 bits of the local fair rate and the allowed
  // rate. It is read 100 clocks into an interval, after the update at 71.
  task automatic check_tx_fair();
    logic [31:0] data;
    logic [15:0] allowed;
    int k;
    k = interval_of(tx_count);
    if (tx_count - tick(k) < 90 || tick(k + 1) - tx_count < 90 || aged != k) begin
      fail($sformatf("bench timing: TX_FAIR read %0d clocks into interval %0d", tx_count - tick(k), k));
    end
    reg_read(REG_TX_FAIR, data);
    allowed = fair_enable ? allowed_now : 16'hFFFF;
    if (data[15:0] !== model.local16() || data[31:16] !== allowed) begin
      fail($sformatf("interval %0d: TX_FAIR %08h, model %04h_%04h (local fair rate %06h, last row %s)", k, data, allowed,
                     model.local16(), model.local_rate, row_name(model.row)));
    end
    fair_reads++;
    checks++;
  endtask

  // ADD LIMITING
  // An add may start while the add rate, aged with the bytes added so far in
  // the interval, is below the allowed rate in its upper 16 bits. The count
  // for a start at clock t holds the add bytes on txd up to t - 3, because
  // the design counts each byte a clock after it is sent and registers the
  // decision. The last two bytes of an add frame just ahead are left out.
  // The limit of an interval takes over LIMIT_UPDATE clocks after its tick.
  // Until then the limit of the interval before applies, with its bytes and
  // those added since counted together.
  function automatic longint counted_adds(input longint t, input int k, input bit old_limit);
    longint count;
    count = add_bytes.exists(k) ? add_bytes[k] : 0;
    if (old_limit) count += add_bytes.exists(k - 1) ? add_bytes[k - 1] : 0;
    foreach (recent_adds[i]) begin
      if (recent_adds[i] > t - START_LAG - 1 && (interval_of(recent_adds[i]) == k || (old_limit && interval_of(recent_adds[i]) == k - 1))) count--;
    end
    return count;
  endfunction

  function automatic bit limit_open(input longint t, input logic [15:0] allowed, input bit enable, input bit old_limit);
    int     k;
    longint count;
    longint rate;
    if (!enable || allowed == 16'hFFFF) return 1;
    k = interval_of(t);
    count = counted_adds(t, k, old_limit);
    if (old_limit) begin
      rate = add_rate_after.exists(k - 1) ? add_rate_after[k - 1] : 0;
    end else begin
      if (!add_rate_after.exists(k)) fail($sformatf("bench timing: add limit asked before the aging of interval %0d", k));
      rate = add_rate_after[k];
    end
    // live rate, truncated to its upper 16 bits and compared with the allowed rate
    return 16'(model.filtered(rate, model.sample(count), model.age_coef) >>> (RATE_WIDTH - 16)) < allowed;
  endfunction

  // Every way the limit may stand at clock t: before and after the update at
  // LIMIT_UPDATE, and with the old and new allowed rate or enable shortly
  // after a change. Returns 2 if open in all, 1 if in some, 0 if in none.
  function automatic int limit_states(input longint t);
    int k;
    int open_count;
    int total;
    bit old_choice [$];
    logic [15:0] allowed_choice [$];
    bit enable_choice [$];
    k = interval_of(t);
    if (t - tick(k) < LIMIT_UPDATE - 1) old_choice = '{1};
    else if (t - tick(k) <= LIMIT_UPDATE + 1) old_choice = '{0, 1};
    else old_choice = '{0};
    allowed_choice = '{allowed_now};
    if (t - allowed_changed < 60) allowed_choice.push_back(allowed_before);
    enable_choice = '{fair_enable};
    if (t - enable_changed < 80) enable_choice.push_back(!fair_enable);
    open_count = 0;
    total = 0;
    foreach (old_choice[i]) foreach (allowed_choice[j]) foreach (enable_choice[e]) begin
      open_count += limit_open(t, allowed_choice[j], enable_choice[e], old_choice[i]);
      total++;
    end
    return (open_count == total) ? 2 : (open_count > 0) ? 1 : 0;
  endfunction

  // Count at the decision for clock t less the count at which the limit is
  // reached, or 1000 while the limit is not settled or there is none.
  function automatic int edge_offset(input longint t);
    int k;
    bit old_limit;
    k = interval_of(t);
    if (!fair_enable || allowed_now == 16'hFFFF || t - allowed_changed < 60 || t - enable_changed < 80) return 1000;
    if (t - tick(k) < LIMIT_UPDATE - 1) old_limit = 1;
    else if (t - tick(k) > LIMIT_UPDATE + 1) old_limit = 0;
    else return 1000;
    if (!add_rate_after.exists(old_limit ? k - 1 : k)) return 1000;
    return int'(counted_adds(t, k, old_limit) - limit_threshold(add_rate_after[old_limit ? k - 1 : k], allowed_now));
  endfunction

  // An add that was staged well before the add frame ahead of it ended must
  // follow it back to back while the limit is open, when nothing else can
  // take the line and the D shaper passes.
  localparam int STAGE_LEAD = 16;
  int follow_checks;
  longint edge_held;
  int edge_open;
  int edge_open_follow;
  int edge_closed;
  int back_to_back;

  function automatic void check_follow(input longint t);
    int state;
    int k;
    if (!withheld_check_on || add_handed.size() == 0 || add_handed[0] > t - 1 - STAGE_LEAD) return;
    if (fair_expect.size() != 0 || a0_offer_time.size() != 0 || rx_queue.size() != 0 || transit_offered != wire_forwards) return;
    if (stq_words >= stq_high || t - thresholds_changed <= 60 || d_credit < d_low_limit + 64) return;
    state = limit_states(t);
    k = interval_of(t);
    follow_checks++;
    if (state == 2) begin
      fail($sformatf("interval %0d: add frame staged %0d clocks before the add ahead ended did not follow it, with %0d bytes counted and the limit at %0d",
                     k, t - 1 - add_handed[0], counted_adds(t, k, t - tick(k) < LIMIT_UPDATE),
                     limit_threshold(add_rate_after[(t - tick(k) < LIMIT_UPDATE) ? k - 1 : k], allowed_now)));
    end
    if (state == 0 && edge_offset(t) == 0) edge_closed++;
    if (trace) $display("%0d add staged, held after the add ahead, %0d from the limit", t, edge_offset(t));
  endfunction

  // an add frame that starts on txd at clock t must find the limit open
  function automatic void check_add_start(input longint t);
    int state;
    state = limit_states(t);
    if (t - tick(interval_of(t)) < LIMIT_UPDATE - 1) window_starts++;
    if (t == add_end + 1) back_to_back++;
    if (edge_offset(t) == -1) begin
      edge_open++;
      if (t == add_end + 1) edge_open_follow++;
    end
    if (trace) begin
      int k;
      k = interval_of(t);
      $display("%0d add start %0d clocks into interval %0d after %0d bytes, limit state %0d, %0d from the limit%s", t, t - tick(k), k,
               add_bytes.exists(k) ? add_bytes[k] : 0, state, edge_offset(t), (t == add_end + 1) ? ", back to back" : "");
    end
    gate_checks++;
    checks++;
    begin
      int k;
      k = interval_of(t);
      // an add held over from an earlier interval starts when the new limit is in place
      if (add_offer_time.size() > 0 && add_offer_time[0] < tick(k) && t - tick(k) > LIMIT_UPDATE + 1 && fair_enable &&
          thresholds_changed < add_offer_time[0] &&
          t - enable_changed > 200 && t - allowed_changed > 100 && withheld_check_on && limit_states(tick(k) + LIMIT_UPDATE + 2) == 2) begin
        fail($sformatf("interval %0d: add held over from the interval before started %0d clocks in, the new limit is in place at %0d",
                       k, t - tick(k), LIMIT_UPDATE));
      end
    end
    // fairness-eligible adds wait while the STQ is at its high threshold
    if (stq_words >= stq_high && t - thresholds_changed > 60) begin
      fail($sformatf("add frame started at transmit clock %0d with the STQ at its high threshold", t));
    end
    if (state == 0) begin
      int k;
      k = interval_of(t);
      fail($sformatf("interval %0d: add frame started %0d clocks in, with %0d bytes counted (%0d on txd), with the add limit reached (allowed %04h, add rate %06h)",
                     k, t - tick(k), counted_adds(t, k, t - tick(k) < LIMIT_UPDATE), add_bytes.exists(k) ? add_bytes[k] : 0, allowed_now,
                     add_rate_after.exists(k) ? add_rate_after[k] : -1));
    end
  endfunction

  // an add frame waiting while the line is idle and the limit open in every
  // way must start within a few clocks
  bit withheld_check_on;
  localparam int A0_WAIT = 600;

  initial begin
    int waited;
    waited = 0;
    forever begin
      @(posedge tx_clk);
      // the A0 shaper earns more than each A0 add spends, so none waits long
      if (a0_offer_time.size() > 0 && tx_count - a0_offer_time[0] > A0_WAIT && !failed) begin
        fail($sformatf("class A0 add offered at transmit clock %0d not sent in %0d clocks", a0_offer_time[0], A0_WAIT));
      end
      if (!locked || !withheld_check_on || failed) begin
        waited = 0;
        continue;
      end
      if (line_idle_run >= 2 && add_offer_time.size() > 0 && tx_count - add_offer_time[0] > 40 && limit_states(tx_count) == 2 &&
          stq_words < stq_high && tx_count - thresholds_changed > 60) begin
        waited++;
        withheld_checks++;
        if (waited == 12) begin
          int k;
          k = interval_of(tx_count);
          fail($sformatf("interval %0d: add frame held %0d clocks into the interval with the add limit open (%0d bytes added, allowed %04h)",
                         k, tx_count - tick(k), add_bytes.exists(k) ? add_bytes[k] : 0, allowed_now));
        end
      end else begin
        waited = 0;
      end

      // a staged add held on an idle line at exactly the limit
      if (line_idle_run >= 2 && add_handed.size() > 0 && add_handed[0] < tx_count - STAGE_LEAD && add_handed[0] != edge_held &&
          stq_words < stq_high && d_credit >= d_low_limit + 64 && limit_states(tx_count) == 0 && edge_offset(tx_count) == 0) begin
        edge_closed++;
        edge_held = add_handed[0];
      end
    end
  end

  // TRAFFIC PLANS
  // Adds of one interval are offered together at its start and run back to
  // back, so every counted byte stays well inside its interval.
  task automatic plan_adds(input int k, input int total, input int offset);
    int left;
    int length;
    fork
      begin
        wait_tx(tick(k) + offset);
        left = total;
        while (left >= 24) begin
          length = (left <= 120) ? left : random_range(24, (left - 24 < 120) ? left - 24 : 120);
          offer_add(length);
          left -= length;
        end
      end
    join_none
  endtask

  // Transit frames arrive back to back, so all but the first wait in the PTQ
  // until they are whole. Short frames keep that wait short.
  task automatic plan_a0(input int k, input int length, input int offset);
    fork
      begin
        wait_tx(tick(k) + offset);
        offer_a0(length);
      end
    join_none
  endtask

  task automatic plan_forwards(input int k, input int total, input int sc, input int offset);
    int left;
    int length;
    fork
      begin
        wait_tx(tick(k) + offset);
        left = total;
        while (left >= 24) begin
          length = (left <= 48) ? left : random_range(24, (left - 24 < 48) ? left - 24 : 48);
          offer_transit(length, sc);
          left -= length;
        end
      end
    join_none
  endtask

  // Smallest count of the interval at which the limit from this add rate is
  // reached, or 65536 when it never is.
  function automatic longint limit_threshold(input longint rate, input logic [15:0] allowed);
    longint low;
    longint high;
    longint middle;
    if (allowed == 16'hFFFF) return 65536;
    // the live rate rises with the count, so the first closed count is found by halving
    low = 0;
    high = 2 * interval + 1;
    while (low < high) begin
      middle = (low + high) / 2;
      if (16'(model.filtered(rate, model.sample(middle), model.age_coef) >>> (RATE_WIDTH - 16)) >= allowed) high = middle;
      else low = middle + 1;
    end
    return (low > 2 * interval) ? 65536 : low;
  endfunction

  // One add frame waits at a time, offered only where it can end inside the
  // interval, and never before the limit of the interval is in place. Most
  // lengths bring the count, once the frame has ended, to the limit less one
  // or up to START_LAG past it. A successor on an idle line then decides at
  // the limit less one or at the limit, and one that follows back to back,
  // missing START_LAG bytes, decides at the same two counts. An interval
  // with a quiet tail aims only at the limit less one, which leaves the
  // limit open for the add that runs on past the tick. Frames short of
  // the limit leave room for an aimed one of 60 bytes or more, which gives
  // its successor time to be staged before it ends.
  bit          continuous_adds;
  longint      add_count_after;   // count of the interval once the add frame on the line ends
  bit          aim_at_limit;
  bit          window_adds;
  int          window_run;        // interval whose first clocks carry adds under the limit before
  bit          quiet_tail [int];

  function automatic int aimed_length(input longint room, input int highest);
    longint target;
    bit     aim;
    target = room + random_range(-1, highest);
    aim = aim_at_limit || random_range(0, 3) != 0;
    if (aim && target >= 60 && target <= 96) return int'(target);
    if (room - 61 >= 24) return random_range(24, (room - 61 < 96) ? int'(room - 61) : 96);
    if (aim && target >= 24 && target <= 96) return int'(target);
    return random_range(24, 96);
  endfunction

  initial begin
    int     k;
    int     length;
    longint line_free;
    longint count;
    longint rate;
    longint limit;
    bit     waits;
    continuous_adds = 0;
    forever begin
      @(posedge tx_clk);
      if (!locked || !continuous_adds || add_lengths.size() > 0 || failed) continue;
      k = interval_of(tx_count);
      line_free = (add_line_free > tx_count) ? add_line_free : tx_count;

      // Now and then adds run on past the tick, under the limit of the interval
      // before and with its count running on, until the new limit is in place.
      if (!quiet_tail.exists(k)) quiet_tail[k] = window_adds && random_range(0, 3) >= (aim_at_limit ? 3 : 1);
      if (quiet_tail[k] && tx_count == tick(k + 1) - 1 && add_line_free < tx_count - 4 && fair_enable && aged >= k) begin
        count = add_bytes.exists(k) ? add_bytes[k] : 0;
        if (count < limit_threshold(add_rate_after[k], allowed_now)) begin
          offer_add(random_range(24, 40));
          window_run = k + 1;
        end
        continue;
      end
      if (window_run == k && aged >= k - 1 && tx_count - tick(k) < 30) begin
        count = (add_line_free > tx_count) ? add_count_after : (add_bytes.exists(k) ? add_bytes[k] : 0);
        count += add_bytes.exists(k - 1) ? add_bytes[k - 1] : 0;
        length = random_range(24, 40);
        if (count < limit_threshold(add_rate_after[k - 1], allowed_now) && line_free + 20 + length < tick(k) + LIMIT_UPDATE - 6) begin
          offer_add(length);
        end
        continue;
      end
      if (tx_count - tick(k) < LIMIT_UPDATE + 8 || aged < k) continue;
      count = (add_line_free > tx_count) ? add_count_after : (add_bytes.exists(k) ? add_bytes[k] : 0);
      rate = add_rate_after[k];
      limit = fair_enable ? limit_threshold(rate, allowed_now) : 65536;
      waits = count >= limit;

      // A frame that cannot start in this interval starts in a later one
      // with nothing added before it, and aims at the limit there.
      if (waits) begin
        length = aimed_length(limit_threshold(model.filtered(rate, model.sample(count), model.age_coef), allowed_now), START_LAG);
      end else begin
        length = aimed_length(limit - count, quiet_tail[k] ? -1 : START_LAG);
        line_free += 24 * fair_expect.size() + 32;
      end

      // a quiet tail leaves the limit open at the tick
      if (quiet_tail[k] && (waits || count + length >= limit)) continue;
      if (waits || line_free + length < tick(k + 1) - 16) offer_add(length);
    end
  end

  // BRING-UP
  task automatic bring_up();
    logic [31:0] data;
    int tries;
    rx_rst_n = 0;
    core_rst_n = 0;
    tx_rst_n = 0;
    ring_rst_n = 0;
    oos_req = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    ring_busy = 0;
    #200;
    @(negedge ring_clk);
    ring_rst_n = 1;
    rx_rst_n = 1;
    core_rst_n = 1;
    tx_rst_n = 1;
    repeat (4) @(negedge ring_clk);
    tries = 0;
    do begin
      reg_read(REG_STATUS, data);
      tries++;
    end while (data[2:0] != 3'b111 && tries < 200 && !failed);
    if (data[2:0] != 3'b111) fail($sformatf("domains not ready after reset, STATUS %08h", data));
  endtask

  // Programs the run's settings and locks the grid. The intervals are written
  // before the first default interval of 1000 clocks ends, so the first pulse
  // after the write is the first aging.
  task automatic configure(input logic [31:0] rate_a0, input int age, input int low_pass, input int up, input int down, input int length);
    logic [31:0] data;
    longint first;
    reg_write(REG_INTERVALS, {16'(length), 16'(length)});
    if (tx_count > ((length < 1000) ? length : 1000) - 40) fail($sformatf("bench timing: INTERVALS written at transmit clock %0d", tx_count));
    reg_write(REG_STATION_LO, STATION[31:0]);
    reg_write(REG_STATION_HI, {16'd0, STATION[47:32]});
    reg_write(REG_TX_CTRL, 32'h0000_0002);
    reg_write(REG_RATE_A0, rate_a0);
    reg_write(REG_FAIR_COEF, {16'd0, 4'(down), 4'(up), 4'(low_pass), 4'(age)});
    reg_read(REG_TX_FAIR, data);
    if (data !== 32'hFFFF_FFFF) fail($sformatf("TX_FAIR %08h after reset, expected FFFF_FFFF", data));
    model.set_rate_a0(rate_a0);
    shaper_d_reset(rate_a0);
    model.age_coef = age;
    model.lp_coef = low_pass;
    model.up_coef = up;
    model.down_coef = down;
    model.age_interval = length;
    stq_low = 64;
    stq_medium = 96;
    stq_high = 128;
    stq_words = 0;
    fair_enable = 1;
    allowed_now = 16'hFFFF;
    allowed_before = 16'hFFFF;
    interval = length;
    $display("unreserved rate %06h (A0 %08h), coefficients age %0d low-pass %0d up %0d down %0d, interval %0d",
             model.unreserved, rate_a0, age, low_pass, up, down, length);

    wait (adv_pulses.size() >= 1 || failed);
    first = adv_pulses[0].tx;
    if (first > length + 100) fail($sformatf("first fair_adv_valid at transmit clock %0d, INTERVALS gives %0d", first, length));
    wait (adv_pulses.size() >= 2 || failed);
    if (adv_pulses[1].tx - first < length - 1 || adv_pulses[1].tx - first > length + 1) begin
      fail($sformatf("fair_adv_valid pulses %0d transmit clocks apart, INTERVALS gives %0d", adv_pulses[1].tx - first, length));
    end
    tick0 = first - PULSE_LAG;
    locked = 1;
    if (tx_count >= tick(2)) fail("bench timing: grid locked late");
  endtask

  task automatic wait_interval(input int k, input int offset);
    wait_tx(tick(k) + offset);
  endtask

  function automatic void report_rows();
    string text;
    text = "";
    foreach (row_count[row]) text = {text, $sformatf(" %s %0d,", row_name(row), row_count[row])};
    $display("rows:%s", text);
    $display("%0d advertisements, %0d TX_FAIR reads, %0d add starts (%0d under the limit before), %0d clocks with an add held over 40 clocks against an open limit, %0d fairness frames, %0d adds and %0d forwards on txd",
             adv_checked, fair_reads, gate_checks, window_starts, withheld_checks, fair_frames, wire_adds, wire_forwards);
    $display("%0d adds back to back, %0d staged adds judged at the end of the add ahead, %0d starts one byte under the limit (%0d back to back), %0d held at the limit",
             back_to_back, follow_checks, edge_open, edge_open_follow, edge_closed);
  endfunction

  function automatic void need_row(input row_t row, input int times);
    if (!row_count.exists(row) || row_count[row] < times) begin
      fail($sformatf("the run reached the %s row %0d times, it must reach it %0d times", row_name(row),
                     row_count.exists(row) ? row_count[row] : 0, times));
    end
  endfunction

  // TESTS
  int run_seed;

  // the rate in the local fair rate's upper 16 bits, for messages
  function automatic int percent_of(input longint rate);
    return int'(rate * 100 / model.full);
  endfunction

  task automatic next_interval(inout int k, input bit read_fair);
    k++;
    wait_interval(k, 100);
    if (read_fair) check_tx_fair();
  endtask

  // Local fair rate from the thresholds alone, the STQ empty: congestion
  // onset with no adds, hold, a ramp up to the unreserved rate, an onset at
  // the low-pass add rate, ramp down at both speeds, hold, ramp up, disabled.
  task automatic test_ramp();
    int k;
    int adds;
    bring_up();
    if (run_seed == 1) configure(32'h2345_6789, 2, 3, 3, 2, 256);
    else configure(32'h0B6D_E4A1, 1, 5, 4, 3, 232);
    k = 1;
    wait_interval(k, 100);
    check_tx_fair();
    repeat (2) next_interval(k, 1);

    // onset with nothing added, then hold
    set_thresholds(0, 96, 128);
    repeat (4) next_interval(k, 1);

    // ramp up to the unreserved rate
    set_thresholds(64, 96, 128);
    while (model.local_rate < model.unreserved && k < 500) next_interval(k, 1);
    if (model.local_rate != model.unreserved) fail("the model never reached the unreserved rate");
    repeat (2) next_interval(k, 1);

    // Adds raise the low-pass add rate, then congestion begins below it.
    // Class A0 adds go along, at a rate below that of their shaper, and
    // must be left out of the add rate.
    set_shaper_limits(600, 48);
    next_interval(k, 1);
    adds = interval / 2;
    repeat (24) begin
      plan_adds(k + 1, adds + random_range(-20, 20), 16);
      plan_a0(k + 1, 24, 14);
      next_interval(k, 1);
    end
    set_thresholds(0, 96, 128);
    repeat (2) begin
      plan_adds(k + 1, adds, 16);
      next_interval(k, 1);
    end
    set_thresholds(0, 0, 128);
    repeat (4) next_interval(k, 1);
    set_thresholds(0, 0, 0);
    repeat (4) next_interval(k, 1);
    set_thresholds(0, 96, 128);
    repeat (3) next_interval(k, 1);
    set_thresholds(64, 96, 128);
    repeat (6) next_interval(k, 1);

    // fairness disabled and enabled again
    set_enable(0);
    repeat (3) next_interval(k, 1);
    set_enable(1);
    repeat (3) next_interval(k, 1);

    need_row(ROW_ONSET, 2);
    need_row(ROW_HOLD, 3);
    need_row(ROW_RAMP_DOWN, 8);
    need_row(ROW_RAMP_UP, 20);
    need_row(ROW_DISABLED, 2);
  endtask

  // Aged add and forward rates from steady and changing traffic, seen in the
  // rows they choose: congestion by the transmit rate, hold against ramp
  // down while the thresholds hold the station congested, and the onset at
  // the low-pass add rate.
  task automatic test_rates();
    int k;
    int budget;
    bring_up();
    if (run_seed == 3) configure(32'h4B2F_19C5, 3, 2, 5, 4, 448);
    else configure(32'h5A0F_3B17, 2, 4, 2, 3, 384);
    budget = interval - 100;
    k = 1;
    wait_interval(k, 100);
    check_tx_fair();
    repeat (2) next_interval(k, 1);

    // steady adds, then changing adds
    repeat (10) begin
      plan_adds(k + 1, interval * 3 / 8, 12);
      next_interval(k, 1);
    end
    repeat (12) begin
      plan_adds(k + 1, random_range(0, budget * 3 / 4), 12);
      next_interval(k, 1);
    end

    // forwarded frames from the PTQ and the STQ with some adds
    repeat (10) begin
      plan_forwards(k + 1, interval * 3 / 8, 2, 8);
      plan_adds(k + 1, interval / 5, 12);
      next_interval(k, 1);
    end
    repeat (8) begin
      plan_forwards(k + 1, random_range(40, interval / 2), (random_range(0, 2) == 0) ? 0 : 2, 8);
      plan_adds(k + 1, random_range(0, interval / 5), 12);
      next_interval(k, 1);
    end

    // Held congested by the thresholds: hold, or ramp down while the aged
    // transmit rate is above the unreserved rate. Forwarded frames alone
    // carry the load above it, because they do not wait for the downstream
    // shaper.
    set_thresholds(0, 96, 128);
    repeat (2) begin
      repeat (3 << model.age_coef) begin
        plan_forwards(k + 1, interval - 100 + random_range(-8, 8), 2, 8);
        next_interval(k, 1);
      end
      repeat (6) begin
        plan_forwards(k + 1, interval / 4 + random_range(-20, 20), 2, 8);
        plan_adds(k + 1, random_range(0, interval / 10), 12);
        next_interval(k, 1);
      end
    end
    set_thresholds(64, 96, 128);

    // congestion by the transmit rate alone
    repeat (3) begin
      repeat (3 << model.age_coef) begin
        plan_forwards(k + 1, interval - 100 + random_range(-8, 8), 2, 8);
        next_interval(k, 1);
      end
      repeat (8) begin
        plan_forwards(k + 1, random_range(interval / 8, interval / 3), 2, 8);
        plan_adds(k + 1, random_range(0, interval / 6), 12);
        next_interval(k, 1);
      end
    end
    repeat (6) next_interval(k, 1);

    need_row(ROW_ONSET, 3);
    need_row(ROW_HOLD, 3);
    need_row(ROW_RAMP_DOWN, 4);
    need_row(ROW_RAMP_UP, 10);
  endtask

  // Add limiting from the rate received on peer_rcv. Adds are offered one at
  // a time all through each interval, so the limit alone decides how many
  // bytes go in each interval.
  task automatic test_limit();
    int k;
    logic [15:0] rates [$];
    int          holds [$];
    bit          late [$];
    bring_up();
    if (run_seed == 5) begin
      configure(32'h1A2B_3C4D, 2, 3, 6, 6, 512);
      rates = '{16'hFFFF, 16'h2A3B, 16'h1C05, 16'h3127, 16'h2A00, 16'h0F0F, 16'h0001, 16'h0000, 16'h1FFF, 16'h2222, 16'hFFFF, 16'h1357};
      holds = '{3, 7, 5, 5, 4, 5, 3, 3, 4, 5, 3, 5};
      late  = '{0, 0, 1, 0, 1, 0, 1, 0, 1, 0, 0, 1};
    end else if (run_seed == 8) begin
      // long intervals, so the counts at the limit run to hundreds of bytes
      configure(32'h0F1E_2D3C, 2, 3, 6, 6, 1600);
      rates = '{16'h5A5A, 16'h7F01, 16'h4321, 16'h9ABC, 16'h6000, 16'h2F0F};
      holds = '{4, 3, 3, 3, 3, 3};
      late  = '{0, 1, 0, 1, 0, 1};
    end else begin
      configure(32'h3C5A_7E91, 1, 4, 5, 4, 448);
      rates = '{16'h1D3F, 16'hFFFF, 16'h26E5, 16'h0A11, 16'h3F0C, 16'h3100, 16'h1111, 16'h0000, 16'h0100, 16'h1B7D};
      holds = '{6, 3, 5, 5, 4, 4, 5, 3, 3, 5};
      late  = '{0, 0, 1, 0, 1, 1, 0, 0, 1, 0};
    end
    k = 1;
    wait_interval(k, 100);
    check_tx_fair();
    withheld_check_on = 1;
    continuous_adds = 1;
    window_adds = 1;

    // A new rate is sent early in an interval, before the new limit is in
    // place, or late, while adds run against the limit in place.
    foreach (rates[i]) begin
      k++;
      if (late[i]) begin
        wait_interval(k, 100);
        check_tx_fair();
        wait_interval(k, 200 + random_range(0, 60));
        send_peer_rcv(rates[i]);
        k++;
      end else begin
        wait_interval(k, 40);
        send_peer_rcv(rates[i]);
      end
      wait_interval(k, 100);
      check_tx_fair();
      repeat (holds[i] - 1) begin
        if (random_range(0, 2) == 0) begin
          wait_interval(k, 150);
          send_peer_adv(16'(random32()));
        end
        next_interval(k, 1);
      end
    end

    // Congested at the high threshold, which holds adds back, while the
    // limit goes on being renewed at each tick. The adds resume under the
    // limit of the interval in which the threshold is raised again.
    set_thresholds(0, 96, 0);
    repeat (3) next_interval(k, 1);
    set_thresholds(64, 96, 128);
    repeat (3) next_interval(k, 1);

    // Disabled, then enabled again with no limit until the rate held before
    // disabling is received once more.
    wait_interval(k, 130);
    set_enable(0);
    repeat (3) next_interval(k, 1);
    k++;
    wait_interval(k, 20);
    set_enable(1);
    wait_interval(k, 100);
    check_tx_fair();
    wait_interval(k, 170);
    send_peer_rcv(allowed_held);
    repeat (4) next_interval(k, 1);
    continuous_adds = 0;
    window_adds = 0;
    repeat (2) next_interval(k, 1);
    withheld_check_on = 0;
    if (window_starts < (aim_at_limit ? 1 : 5)) fail($sformatf("only %0d adds started under the limit of the interval before", window_starts));
    if (gate_checks < 40) fail($sformatf("only %0d add frames judged against the limit", gate_checks));
    if (edge_open < 4 || edge_closed < 2) fail($sformatf("only %0d adds started one byte under the limit and %0d held at it", edge_open, edge_closed));
    if (aim_at_limit && edge_open_follow < 1) fail("no add followed back to back one byte under the limit");
  endtask

  // Disabling clears the allowed rate, a rate received while disabled is
  // dropped, and after enabling again adds run without a limit until a new
  // rate arrives. The adds must then go well past the limit of the rate held
  // before.
  task automatic test_reenable();
    int k;
    int unlimited;
    bring_up();
    configure(32'h1A2B_3C4D, 2, 3, 6, 6, 512);
    k = 1;
    wait_interval(k, 100);
    check_tx_fair();
    withheld_check_on = 1;
    continuous_adds = 1;
    wait_interval(k, 130);
    send_peer_rcv(16'h1B7D);
    repeat (4) next_interval(k, 1);
    set_enable(0);
    repeat (2) next_interval(k, 1);
    wait_interval(k, 250);
    send_peer_rcv(16'h0C00);
    next_interval(k, 1);
    set_enable(1);
    unlimited = 0;
    repeat (4) begin
      next_interval(k, 1);
      if (add_bytes.exists(k - 1) && add_bytes[k - 1] > limit_threshold(add_rate_after[k - 1], 16'h1B7D) + 96) unlimited++;
    end
    if (unlimited < 3) fail($sformatf("adds went past the limit of the rate held before disabling in only %0d intervals", unlimited));
    wait_interval(k, 250);
    send_peer_rcv(16'h1B7D);
    repeat (4) next_interval(k, 1);
    continuous_adds = 0;
    repeat (2) next_interval(k, 1);
  endtask

  // TX_FAIR shows FFFF as the allowed rate once fairness is disabled, but the
  // local fair rate changes only at an update. A write loaded before the
  // update of its interval counts for that update.
  task automatic test_disable_local();
    int k;
    bring_up();
    configure(32'h1A2B_3C4D, 2, 3, 6, 6, 512);
    k = 1;
    wait_interval(k, 100);
    check_tx_fair();
    wait_interval(k, 130);
    send_peer_rcv(16'h2A3B);
    set_thresholds(0, 96, 128);
    repeat (2) next_interval(k, 1);

    // after the update
    wait_interval(k, 130);
    set_enable(0);
    wait_interval(k, 220);
    check_tx_fair();
    next_interval(k, 1);
    wait_interval(k, 130);
    set_enable(1);
    repeat (2) next_interval(k, 1);

    // before the update
    k++;
    wait_interval(k, 20);
    set_enable(0);
    wait_interval(k, 100);
    check_tx_fair();
    next_interval(k, 1);
    need_row(ROW_DISABLED, 2);
  endtask

  // Onset, ramp down and fast ramp down at the STQ thresholds, with the STQ
  // filled by transit frames that the downstream shaper holds back.
  task automatic test_queue();
    int k;
    logic [31:0] data;
    int frames [$];
    int stored;
    bring_up();
    stored = 0;
    configure(32'h0C3A_5F21, 2, 2, 4, 3, 320);
    k = 1;
    wait_interval(k, 100);
    check_tx_fair();
    repeat (12) begin
      plan_adds(k + 1, interval / 2 + random_range(-30, 30), 12);
      next_interval(k, 1);
    end
    next_interval(k, 1);
    set_shaper_limits(64, 128);
    next_interval(k, 1);
    set_thresholds(10, 20, 64);
    next_interval(k, 1);
    set_thresholds(10, 20, 30);
    next_interval(k, 1);

    // Each step adds frames of 48 bytes, four STQ words each. The head frame
    // is read ahead whole (its length word and three data words), so the
    // occupancy is four words below what is stored. The design may sample
    // the thresholds anywhere up to its update 71 clocks after the tick, so
    // the frames arrive after that and are stored well before the next tick.
    frames = '{2, 1, 1, 0, 2, 0, 3, 0};
    foreach (frames[i]) begin
      k++;
      wait_interval(k, 90);
      repeat (frames[i]) offer_transit(48, 0);
      stored += 4 * frames[i];
      wait_interval(k, 100);
      check_tx_fair();
      wait_interval(k, 280);
      reg_read(REG_TX_STQ_WORDS, data);
      stq_words = (stored > 4) ? stored - 4 : 0;
      if (data[9:0] != 10'(stq_words)) begin
        fail($sformatf("interval %0d: TX_STQ_WORDS %0d with %0d words stored, expected %0d", k, data[9:0], stored, stq_words));
      end
      checks++;
      next_interval(k, 1);
    end
    set_thresholds(40, 48, 56);
    repeat (5) next_interval(k, 1);
    set_thresholds(30, 48, 56);
    repeat (3) next_interval(k, 1);

    need_row(ROW_ONSET, 2);
    need_row(ROW_RAMP_DOWN, 4);
    need_row(ROW_RAMP_UP, 5);
  endtask


  initial begin
    failed = 0;
    checks = 0;
    tx_count = 0;
    trace = 0;
    locked = 0;
    tick0 = 0;
    interval = 1000;
    withheld_check_on = 0;
    enable_changed = -1000;
    thresholds_changed = -1000;
    allowed_changed = -1000;
    fair_reads = 0;
    gate_checks = 0;
    window_starts = 0;
    withheld_checks = 0;
    for (int r = 0; r < 4; r++) credits[r] = 0;
    aim_at_limit = 0;
    window_adds = 0;
    window_run = -1;
    enable_issued = -1000;
    allowed_held = 16'hFFFF;
    add_end = -1000;
    transit_offered = 0;
    follow_checks = 0;
    edge_held = -1;
    edge_open = 0;
    edge_open_follow = 0;
    edge_closed = 0;
    back_to_back = 0;
    add_line_free = 0;
    add_count_after = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "ramp";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($test$plusargs("trace")) trace = 1;
    run_seed = seed;
    seed = seed * 32'h9E37_79B9 + 1;
    model = new(RATE_WIDTH);
    case (test_name)
      "ramp":   test_ramp();
      "rates":  test_rates();
      "limit":  test_limit();
      "queue":  test_queue();
      "reenable": test_reenable();
      "disable_local": test_disable_local();
      "limit_edge": begin
        aim_at_limit = 1;
        run_seed = 5;
        test_limit();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (fair_expect.size() != 0) fail($sformatf("%0d partner rates never sent in a fairness frame", fair_expect.size()));
    report_rows();
    if (!failed) begin
      $display("%0d checks", checks);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
