`timescale 1ns/1ps

module rpr_ringlet_tb;

  import rpr_ringlet_tb_pkg::*;

  // RUN SETTINGS
  string test_name;
  int    seed;
  real   core_period;
  real   tx_period;
  real   rx_period;
  real   ring_period;
  real   watchdog_ns;
  bit    failed;
  int    checks;

  // CLOCKS
  logic core_clk;
  logic tx_clk;
  logic ring_clk;
  logic rx_clk;
  bit   core_run;
  bit   tx_run;
  bit   rx_run;
  longint core_cycle;
  longint tx_cycle;
  longint rx_cycle;
  longint ring_cycle;

  // PINS
  logic [7:0]  rxd;
  logic [1:0]  rx_ctl;
  logic        tx_clk_fwd;
  logic [7:0]  txd;
  logic [1:0]  tx_ctl;
  logic        rx_rst_n;
  logic        core_rst_n;
  logic        tx_rst_n;
  logic        ring_rst_n;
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

  // RESULTS
  function automatic void fail(input string reason);
    if (failed) return;
    failed = 1;
    $display("BENCH FAIL %s (at %0.1f ns, test %s, seed %0d)", reason, $realtime, test_name, seed);
    $finish;
  endfunction

  function automatic int pick(input int low, input int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic real unit();
    return real'($urandom % 100000) / 100000.0;
  endfunction

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not end (credits %0d %0d %0d %0d, add queue %0d, wire queue %0d, copy queue %0d, rx queue %0d, link %0d)",
                   credit[0], credit[1], credit[2], credit[3], add_queue.size(), wire_queue.size(), copy_queue.size(), rx_queue.size(),
                   add_link_up));
  end

  // CLOCK GENERATORS
  // A stopped clock holds low and restarts at a random phase.
  initial begin : core_clock
    real edge_ns;
    core_clk = 0;
    #1;
    edge_ns = $realtime + core_period * unit();
    forever begin
      if (!core_run) begin
        wait (core_run);
        edge_ns = $realtime + core_period * (0.5 + unit());
      end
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
    #1;
    edge_ns = $realtime + tx_period * unit();
    forever begin
      if (!tx_run) begin
        wait (tx_run);
        edge_ns = $realtime + tx_period * (0.5 + unit());
      end
      #(edge_ns - $realtime);
      tx_clk = 1;
      edge_ns = edge_ns + tx_period / 2.0;
      #(edge_ns - $realtime);
      tx_clk = 0;
      edge_ns = edge_ns + tx_period / 2.0;
    end
  end

  initial begin : receive_clock
    real edge_ns;
    rx_clk = 0;
    #1;
    edge_ns = $realtime + rx_period * unit();
    forever begin
      if (!rx_run) begin
        wait (rx_run);
        edge_ns = $realtime + rx_period * (0.5 + unit());
      end
      #(edge_ns - $realtime);
      rx_clk = 1;
      edge_ns = edge_ns + rx_period / 2.0;
      #(edge_ns - $realtime);
      rx_clk = 0;
      edge_ns = edge_ns + rx_period / 2.0;
    end
  end

  initial begin : ring_clock
    real edge_ns;
    ring_clk = 0;
    #1;
    edge_ns = $realtime + ring_period * unit();
    forever begin
      #(edge_ns - $realtime);
      ring_clk = 1;
      edge_ns = edge_ns + ring_period / 2.0;
      #(edge_ns - $realtime);
      ring_clk = 0;
      edge_ns = edge_ns + ring_period / 2.0;
    end
  end

  always @(posedge core_clk) core_cycle++;
  always @(posedge tx_clk) tx_cycle++;
  always @(posedge rx_clk) rx_cycle++;

  // DOMAIN RESET MODEL
  // A domain leaves reset on the second rising edge of its clock after its request rises.
  bit     rx_in_reset;
  bit     core_in_reset;
  bit     tx_in_reset;
  int     rx_release_edges;
  int     core_release_edges;
  int     tx_release_edges;
  real    rx_reset_ns;          // last time the domain entered reset
  real    core_reset_ns;
  real    tx_reset_ns;
  real    rx_out_ns;            // last time it left reset
  real    core_out_ns;
  real    tx_out_ns;
  longint core_out_cycle;
  longint tx_out_cycle;
  longint rx_out_cycle;

  longint rx_rise_cycle;        // rx edges before rx_rst_n rose
  longint tx_rise_cycle;

  always @(posedge rx_rst_n) rx_rise_cycle = rx_cycle;
  always @(posedge tx_rst_n) tx_rise_cycle = tx_cycle;

  always @(negedge rx_rst_n) begin
    rx_in_reset = 1;
    rx_release_edges = 0;
    rx_reset_ns = $realtime;
    rx_reset_hits();
  end

  always @(negedge core_rst_n) begin
    core_in_reset = 1;
    core_release_edges = 0;
    core_reset_ns = $realtime;
    core_reset_hits();
  end

  always @(negedge tx_rst_n) begin
    tx_in_reset = 1;
    tx_release_edges = 0;
    tx_reset_ns = $realtime;
    tx_reset_hits();
  end

  always @(posedge rx_clk) begin
    if (rx_rst_n === 1'b1 && rx_in_reset) begin
      rx_release_edges++;
      if (rx_release_edges == 2) begin
        rx_in_reset = 0;
        for (int i = 0; i < 4; i++) if (counters[i].blind_until > 1.0e17) counters[i].blind_until = $realtime + 12.0 * ring_period;
        rx_out_ns = $realtime;
        rx_out_cycle = rx_cycle;
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && core_in_reset) begin
      core_release_edges++;
      if (core_release_edges == 2) begin
        core_in_reset = 0;
        if (counters[5].blind_until > 1.0e17) counters[5].blind_until = $realtime + 12.0 * ring_period;
        core_out_ns = $realtime;
        core_out_cycle = core_cycle;
      end
    end
  end

  always @(posedge tx_clk) begin
    if (tx_rst_n === 1'b1 && tx_in_reset) begin
      tx_release_edges++;
      if (tx_release_edges == 2) begin
        tx_in_reset = 0;
        if (counters[4].blind_until > 1.0e17) counters[4].blind_until = $realtime + 12.0 * ring_period;
        tx_out_ns = $realtime;
        tx_out_cycle = tx_cycle;
      end
    end
  end

  // RECEIVED-FRAME EXPECTATIONS
  logic [47:0] station;
  bit          copy_enable;
  bit          fair_enable;
  bit          ringlet_id;
  int          stq_low;
  int          stq_medium;
  int          stq_high;
  int          stq_full;

  rlt_frame    frame_by_tag [int unsigned];
  rlt_frame    wire_queue [$];      // expected on the wire, each stream in its order
  rlt_frame    copy_queue [$];
  int unsigned next_tag;

  // counters as the bench expects them
  counter_log counters [6];        // RX_FRAMES, RX_HEC_ERRORS, RX_TTL_EXPIRED, RX_ABORTS, TX_FRAMES, CORE_COPIED
  int  count_frames;
  int  count_hec;
  int  count_ttl;
  int  count_aborts;
  int  count_tx_frames;
  int  count_copied;
  bit  rx_counts_exact;
  longint counter_change [5];     // ring cycle of the last counter change a domain may have made

  // received fairness rates still to appear on fair_rcv
  bit  transit_probe;

  bit  ring_head_loss;            // packets right after a command for this node
  string runt_note;
  string frame_note;
  int  fair_rcv_room;             // rates the received-rate FIFO still takes, -1 while the core side reads it
  int  fair_rcv_expect [$];
  longint add_c_bytes;            // class C add bytes on the wire
  bit     mix_on;                 // log the transmit clocks of every add frame
  longint mix_first [$];          // tx clock of its first byte
  int     mix_length [$];
  int     mix_class [$];
  int  add_limit_rates [$] = '{16'h1000, 16'h2000, 16'h4000};
  bit  fair_rcv_may_lose [$];

  // partner rates still to be sent as fairness frames
  int  fair_frames_expect [$];
  bit  fair_frames_may_lose [$];

  // LOAD STATE
  // A domain is surely loaded some time after it left reset and after its last write, surely not loaded a few ring
  // clocks after it entered reset, and either in between; traffic in between may be lost.
  real write_ns [5];
  real ready_margin_ns;

  // A ring reset while tx_clk is stopped leaves a load to the transmit domain under way until the clock runs again.
  bit  tx_load_held;

  always @(negedge ring_rst_n) if (!tx_run) tx_load_held = 1;

  always @(posedge tx_run) begin
    if (tx_load_held) write_ns[DOMAIN_TX] = $realtime;
    tx_load_held = 0;
  end

  function automatic int domain_sure(input int domain);
    real entered;
    real left;
    bit  resetting;
    case (domain)
      DOMAIN_RX:   begin entered = rx_reset_ns;   left = rx_out_ns;   resetting = rx_in_reset;   end
      DOMAIN_TX:   begin entered = tx_reset_ns;   left = tx_out_ns;   resetting = tx_in_reset;   end
      DOMAIN_CORE: begin entered = core_reset_ns; left = core_out_ns; resetting = core_in_reset; end
      default:     begin entered = 0.0;           left = 0.0;         resetting = 0;             end
    endcase
    if (resetting) return ($realtime - entered > 4.0 * ring_period) ? 0 : 2;
    if (ring_rst_n !== 1'b1) return 0;
    if (domain == DOMAIN_TX && tx_load_held) return 0;
    if ($realtime - left < ready_margin_ns) return 2;
    if ($realtime - ring_out_ns < ready_margin_ns) return 2;
    if ($realtime - write_ns[domain] < 16.0 * ring_period) return 2;
    return 1;
  endfunction

  function automatic int both_sure();
    int rx_state;
    int tx_state;
    rx_state = domain_sure(DOMAIN_RX);
    tx_state = domain_sure(DOMAIN_TX);
    if (rx_state == 1 && tx_state == 1) return 1;
    if (rx_state == 0 || tx_state == 0) return 0;
    return 2;
  endfunction

  // FRAME MAKING
  function automatic logic [47:0] other_address();
    logic [47:0] address;
    do begin
      address = {16'($urandom), 32'($urandom)};
      address[40] = 1'b0;
    end while (address == station);
    return address;
  endfunction

  function automatic rlt_frame make_rx_frame(input int length, input int sc, input int kind);
    rlt_frame f;
    logic [47:0] da;
    logic [47:0] sa;
    int ttl;
    f = new();
    f.tag = next_tag++;
    f.sc = sc;
    ttl = pick(2, 255);
    da = other_address();
    sa = other_address();
    case (kind)
      1: da = station;                                      // copy
      2: sa = station;                                      // strip
      3: begin da = other_address(); da[40] = 1'b1; end     // group
      4: ttl = pick(0, 1);                                  // expired transit
      5: begin da = other_address(); da[40] = 1'b1; ttl = pick(0, 1); end
      default: ;
    endcase
    f.data.push_back(8'(ttl));
    f.data.push_back(control_byte(pick(0, 1), pick(0, 1), FT_DATA, sc, pick(0, 1)));
    for (int i = 0; i < 6; i++) f.data.push_back(da[47 - 8 * i -: 8]);
    for (int i = 0; i < 6; i++) f.data.push_back(sa[47 - 8 * i -: 8]);
    f.data.push_back(8'($urandom));
    f.data.push_back(8'($urandom));
    f.data.push_back(8'h00);
    f.data.push_back(8'h00);
    for (int i = HEADER_BYTES; i < length; i++) f.data.push_back(8'($urandom));
    if (length >= 22) begin
      f.data[18] = f.tag[31:24];
      f.data[19] = f.tag[23:16];
      f.data[20] = f.tag[15:8];
      f.data[21] = f.tag[7:0];
    end
    seal(f.data);
    while (f.data.size() > length) void'(f.data.pop_back());
    return f;
  endfunction

  function automatic rlt_frame make_fair_frame(input int rate, input int length);
    rlt_frame f;
    logic [47:0] sa;
    f = new();
    f.tag = next_tag++;
    sa = other_address();
    f.data.push_back(8'd1);
    f.data.push_back(control_byte(pick(0, 1), 0, FT_FAIRNESS, CLASS_A0, 0));
    for (int i = 0; i < 6; i++) f.data.push_back(8'hFF);
    for (int i = 0; i < 6; i++) f.data.push_back(sa[47 - 8 * i -: 8]);
    f.data.push_back(8'd1);
    f.data.push_back(8'd0);
    f.data.push_back(8'h00);
    f.data.push_back(8'h00);
    f.data.push_back(8'(rate >> 8));
    f.data.push_back(8'(rate));
    while (f.data.size() < length) f.data.push_back(8'h00);
    seal(f.data);
    return f;
  endfunction

  // Works out what the partition does with a received frame whose first byte reaches the pins now.
  function automatic void judge_rx(rlt_frame f);
    int rx_state;
    int tx_state;
    int core_state;
    int length;
    bit aborted;
    bit decided;
    bit good_hec;
    int ft;
    int ttl;
    logic [47:0] da;
    logic [47:0] sa;

    rx_state = domain_sure(DOMAIN_RX);
    tx_state = domain_sure(DOMAIN_TX);
    core_state = domain_sure(DOMAIN_CORE);
    length = (f.cut_kind == CUT_IDLE) ? f.cut_at : f.data.size();
    if (length < LENGTH_MIN) begin
      runt_note = $sformatf("%0d bytes, class %0d, end %0d, %0d idle bytes after %s", length, f.sc, f.cut_kind, f.gap, frame_note);
    end
    frame_note = $sformatf("a frame of %0d bytes, %02h %02h", length, f.data[0], f.data[1]);
    if (length > LENGTH_MAX) length = LENGTH_MAX;
    aborted = f.cut_kind != CUT_NONE || length < LENGTH_MIN || f.data.size() > LENGTH_MAX;
    decided = length >= HEADER_BYTES;

    if (rx_state == 0) return;
    if (rx_state == 2) begin
      rx_counts_exact = 0;
      for (int i = 0; i < 4; i++) counters[i].unsure = 1;
    end
    f.taken = 1;
    count_frames++;
    rx_event(0, 0);
    if (aborted) begin
      count_aborts++;
      rx_event(3, (f.data.size() > LENGTH_MAX) ? LENGTH_MAX : length);
    end
    if (!decided) return;

    good_hec = hec_good(f.data);
    ft = f.data[1][5:4];
    ttl = f.data[0];
    da = field48(f.data, 2);
    sa = field48(f.data, 8);
    if (!good_hec) begin
      count_hec++;
      rx_event(1, 17);
      return;
    end
    if (ft == FT_FAIRNESS) begin
      f.fairness = 1;
      if (!aborted && fair_rcv_room != 0) begin
        fair_rcv_expect.push_back({f.data[18], f.data[19]});
        fair_rcv_may_lose.push_back(rx_state != 1 || core_state != 1);
        if (fair_rcv_room > 0) fair_rcv_room--;
      end
      return;
    end
    if (sa == station) return;
    if (da == station) begin
      f.copy = 1;
    end else if (da[40]) begin
      f.copy = 1;
      f.transit = ttl > 1;
      if (ttl <= 1) begin
        count_ttl++;
        rx_event(2, 17);
      end
    end else begin
      f.transit = ttl > 1;
      if (ttl <= 1) begin
        count_ttl++;
        rx_event(2, 17);
      end
    end

    // a copy that ends within its first ten words carries the abort on its decision word and is dropped
    f.copy = f.copy && copy_enable && length > 20;
    if (f.copy) begin
      f.copy_may_lose = core_state != 1 || rx_state != 1;
      f.timed = !f.copy_may_lose && core_run && rx_run;
      copy_queue.push_back(f);
    end
    if (f.transit) begin
      f.wire_data = f.data;
      while (f.wire_data.size() > length) void'(f.wire_data.pop_back());
      f.wire_data[0] = 8'(ttl - 1);
      seal(f.wire_data);
      f.stream = (f.data[1][3:2] >= CLASS_A1) ? STREAM_PTQ : STREAM_STQ;
      f.may_lose = tx_state != 1 || rx_state != 1;
      f.may_abort = aborted;
      f.transit_timed = transit_probe && !f.may_lose && f.stream == STREAM_PTQ && wire_queue.size() == 0 &&
                        tx_quiet_cycles > 40 && fair_frames_expect.size() == 0 && !oos_req;
      if (aborted) f.may_lose = 1;
      // A class A frame whose words do not fit the PTQ behind the frames still queued there is removed.
      if (f.stream == STREAM_PTQ && ptq_words_waiting() + 1 + (length + 3) / 4 > PTQ_WORDS) f.may_lose = 1;
      // classes B and C are stored whole before they leave, so one that aborts never reaches the wire
      if (aborted && f.stream == STREAM_STQ) return;
      wire_queue.push_back(f);
      if (length >= 22) frame_by_tag[f.tag] = f;
    end
  endfunction

  localparam int PTQ_WORDS = 512;

  // words of class A transit frames not yet sent whole, each with its length word, as many as the PTQ may hold
  function automatic int ptq_words_waiting();
    int words;
    words = 0;
    foreach (wire_queue[i]) if (wire_queue[i].stream == STREAM_PTQ) words += 1 + (wire_queue[i].wire_data.size() + 3) / 4;
    return words;
  endfunction

  // RESET CONSEQUENCES
  function automatic void rx_reset_hits();
    foreach (copy_queue[i]) begin
      copy_queue[i].copy_may_lose = 1;
      copy_queue[i].cut_by_reset = 1;
    end
    // only transit frames still coming in or still in the transit FIFO are cut
    foreach (wire_queue[i]) begin
      if (wire_queue[i].stream <= STREAM_STQ &&
          (wire_queue[i].end_ns == 0.0 || $realtime - wire_queue[i].end_ns < 40.0 * rx_period)) begin
        wire_queue[i].may_lose = 1;
        wire_queue[i].may_abort = 1;
        wire_queue[i].cut_elsewhere = 1;
      end
    end
    foreach (fair_rcv_may_lose[i]) fair_rcv_may_lose[i] = 1;
    count_frames = 0;
    count_hec = 0;
    count_ttl = 0;
    count_aborts = 0;
    for (int i = 0; i < 4; i++) counters[i].clear(1.0e18);
    rx_cut_request = 1;
  endfunction

  function automatic void core_reset_hits();
    foreach (copy_queue[i]) begin
      copy_queue[i].copy_may_lose = 1;
      copy_queue[i].cut_by_reset = 1;
    end
    foreach (fair_rcv_may_lose[i]) fair_rcv_may_lose[i] = 1;
    foreach (fair_frames_may_lose[i]) fair_frames_may_lose[i] = 1;
    foreach (wire_queue[i]) begin
      if (wire_queue[i].stream >= STREAM_ADD_A0) begin
        wire_queue[i].may_lose = 1;
        wire_queue[i].may_abort = 1;
        wire_queue[i].cut_elsewhere = 1;
      end
    end
    count_copied = 0;
    counters[5].clear(1.0e18);
    fair_interval_valid = 0;
    add_link_down();
  endfunction

  function automatic void tx_reset_hits();
    foreach (wire_queue[i]) begin
      wire_queue[i].may_lose = 1;
      wire_queue[i].may_abort = 1;
      wire_queue[i].cut_elsewhere = 1;
    end
    foreach (fair_frames_may_lose[i]) fair_frames_may_lose[i] = 1;
    count_tx_frames = 0;
    counters[4].clear(1.0e18);
    fair_interval_valid = 0;
    tx_fair_known = 0;
    allowed_rate = 16'hFFFF;
    add_link_down();
  endfunction

  // RECEIVE DRIVER
  rlt_frame rx_queue [$];
  bit       rx_cut_request;
  bit       rx_busy;
  int       rx_idle_run;

  // what the next rx edge takes
  rlt_frame rx_drive_frame;
  int       rx_drive_index;
  bit       rx_drive_last;
  bit       rx_in_frame;

  initial begin : rx_driver
    rlt_frame f;
    int index;
    f = null;
    index = 0;
    rxd = 8'h00;
    rx_ctl = LINE_IDLE;
    rx_idle_run = 0;
    forever begin
      @(negedge rx_clk);
      if (rx_cut_request && f != null) begin
        f.may_lose = 1;
        f.copy_may_lose = 1;
        f.cut_by_reset = 1;
      end
      rx_cut_request = 0;
      if (f == null && rx_queue.size() > 0 && rx_idle_run >= rx_queue[0].gap) begin
        f = rx_queue.pop_front();
        index = 0;
        f.started = 1;
        judge_rx(f);
      end
      rx_busy = (f != null) || rx_queue.size() > 0;
      if (line_trace && f != null) $display("%0t rx index %0d of %0d: %02h tag %08h transit %0d", $realtime, index, f.data.size(), f.data[index], f.tag, f.transit);
      rx_drive_frame = f;
      rx_in_frame = (f != null);
      rx_drive_index = index;
      rx_drive_last = 0;
      if (f != null && f.cut_kind == CUT_IDLE && index == f.cut_at) rx_drive_frame = null;
      if (f != null && rx_drive_frame != null && index == f.data.size() - 1) rx_drive_last = 1;
      if (f == null) begin
        rx_ctl = LINE_IDLE;
        rxd = 8'($urandom);
        rx_idle_run++;
      end else if (f.cut_kind == CUT_IDLE && index == f.cut_at) begin
        rx_ctl = LINE_IDLE;
        rxd = 8'h00;
        rx_idle_run = 1;
        counter_change[DOMAIN_RX] = ring_cycle + 2;
        f.end_ns = $realtime;
        f = null;
      end else begin
        rxd = f.data[index];
        rx_idle_run = 0;
        if (index == f.data.size() - 1) begin
          rx_ctl = (f.cut_kind == CUT_ABORT) ? LINE_ABORT : LINE_LAST;
          counter_change[DOMAIN_RX] = ring_cycle + 2;
          f.end_ns = $realtime;
          f = null;
        end else begin
          rx_ctl = LINE_DATA;
          index++;
        end
      end
    end
  end


  longint rx_edge_log [$];
  bit     rx_edge_logging;

  always @(posedge rx_clk) begin
    if (rx_edge_logging && rx_in_frame && rx_drive_index == 0) rx_edge_log.push_back(rx_cycle);
    if (rx_drive_frame != null) begin
      if (rx_drive_index == 0) rx_drive_frame.first_in_ns = $realtime;
      if (rx_drive_index == 19) rx_drive_frame.byte19_core = core_cycle;
      if (rx_drive_last) rx_drive_frame.last_core = core_cycle;
    end
  end

  task automatic send_rx(rlt_frame f, input int gap);
    f.gap = gap;
    rx_queue.push_back(f);
  endtask

  task automatic wait_rx_done();
    while (rx_queue.size() > 0 || rx_busy) @(negedge rx_clk);
  endtask

  // TRANSMIT MONITOR
  bytes_t wire_buffer;
  int     wire_frames;
  int     wire_aborts;
  bit     wire_armed;
  longint tx_quiet_cycles;
  bit     oos_seen;
  longint oos_cut_edge;           // second tx edge after the first synchronizer flop took the last rise
  real    oos_rise_ns;

  // Frames of the same stream ahead of f must have been allowed to go missing.
  function automatic void match_stream(rlt_frame f, input string what);
    int i;
    i = 0;
    while (i < wire_queue.size()) begin
      if (wire_queue[i].tag == f.tag) begin
        wire_queue.delete(i);
        return;
      end
      if (wire_queue[i].stream == f.stream) begin
        if (!wire_queue[i].may_lose) begin
          fail($sformatf("txd: %s frame %08h sent before frame %08h of stream %0d (order or loss)", what, f.tag,
                         wire_queue[i].tag, f.stream));
          return;
        end
        wire_queue.delete(i);
      end else begin
        i++;
      end
    end
  endfunction

  // A transit frame that ends badly at the pins ends on the wire after the same number of bytes rounded to odd:
  // down for the abort code or a runt, up for an idle inside it. Any other cut may add one byte.
  function automatic bit abort_size_fits(rlt_frame f, input int size);
    int arrived;
    arrived = f.wire_data.size();
    if (f.cut_elsewhere || f.stream > STREAM_STQ) return size <= arrived + 1;
    if (f.data.size() > LENGTH_MAX) return size >= arrived - 1 && size <= arrived + 1;
    if (f.cut_kind == CUT_IDLE) return size == arrived + 1 - arrived % 2;
    if (f.oos_cut && !f.may_abort) return size <= arrived;
    return size == arrived - 1 + arrived % 2;
  endfunction

  function automatic void wire_frame_done(bytes_t data, input bit aborted);
    int unsigned tag;
    rlt_frame f;
    wire_frames++;
    count_tx_frames++;
    counter_change[DOMAIN_TX] = ring_cycle + 1;
    counters[4].add(tx_edge_ns - tx_period, tx_edge_ns + 3.0 * tx_period);
    if (aborted) wire_aborts++;

    // fairness frames of this station
    if (data.size() >= 2 && data[1][5:4] == FT_FAIRNESS) begin
      bytes_t wanted;
      int rate;
      while (fair_frames_expect.size() > 0) begin
        rate = fair_frames_expect.pop_front();
        wanted.delete();
        wanted.push_back(8'd1);
        wanted.push_back(control_byte(~ringlet_id, 0, FT_FAIRNESS, CLASS_A0, 0));
        for (int i = 0; i < 6; i++) wanted.push_back(8'hFF);
        for (int i = 0; i < 6; i++) wanted.push_back(station[47 - 8 * i -: 8]);
        wanted.push_back(8'd1);
        wanted.push_back(8'd0);
        wanted.push_back(8'd0);
        wanted.push_back(8'd0);
        wanted.push_back(8'(rate >> 8));
        wanted.push_back(8'(rate));
        for (int i = 0; i < 4; i++) wanted.push_back(8'd0);
        seal(wanted);
        if (wanted == data && !aborted) begin
          void'(fair_frames_may_lose.pop_front());
          checks++;
          if (fair_probe_cycle > 0 && wire_start_cycle - fair_probe_cycle != 3) begin
            fail($sformatf("txd: fairness frame after tx edge %0d from peer_adv_valid, expected 3", wire_start_cycle - fair_probe_cycle));
          end
          fair_probe_cycle = 0;
          return;
        end
        if (!fair_frames_may_lose.pop_front()) begin
          fail($sformatf("txd: fairness frame %s, expected %s", hex_bytes(data, 0, data.size()), hex_bytes(wanted, 0, wanted.size())));
          return;
        end
      end
      fail($sformatf("txd: fairness frame %s not expected", hex_bytes(data, 0, data.size())));
      return;
    end

    if (data.size() < 22) begin
      // a short frame is only a transit or add frame cut by an abort
      foreach (wire_queue[k]) begin
        f = wire_queue[k];
        if (aborted && abort_size_fits(f, data.size()) &&
            (f.may_abort || f.oos_cut && tx_cycle == oos_cut_edge)) begin
          bit same;
          same = 1;
          foreach (data[i]) if (i < f.wire_data.size() && i < data.size() - 1 && data[i] != f.wire_data[i]) same = 0;
          if (same) begin
            f.seen_wire = 1;
            match_stream(f, "short aborted");
            return;
          end
        end
      end
      fail($sformatf("txd: %0d-byte frame %s not expected (aborted %0d, last runt %s)", data.size(), hex_bytes(data, 0, data.size()),
                     aborted, runt_note));
      return;
    end

    tag = {data[18], data[19], data[20], data[21]};
    if (!frame_by_tag.exists(tag)) begin
      fail($sformatf("txd: frame with tag %08h not expected (%0d bytes, aborted %0d, %s)", tag, data.size(), aborted,
                     hex_bytes(data, 0, 22)));
      return;
    end
    f = frame_by_tag[tag];
    if (f.seen_wire) begin
      fail($sformatf("txd: frame %08h sent twice", tag));
      return;
    end
    f.seen_wire = 1;
    if (f.stream == STREAM_ADD_C) add_c_bytes += data.size();
    if (mix_on && f.stream >= STREAM_ADD_A0 && f.stream <= STREAM_ADD_C) begin
      mix_first.push_back(wire_start_cycle);
      mix_length.push_back(data.size());
      mix_class.push_back(f.sc);
    end
    if (f.stream == STREAM_ADD_C && !aborted) edge_add_seen(wire_start_cycle, data.size());
    if (aborted) begin
      if (line_trace) $display("%0t aborted frame %08h stream %0d, %0d bytes", $realtime, tag, f.stream, data.size());
      if (!f.may_abort && !f.oos_cut) begin
        fail($sformatf("txd: frame %08h ended with the abort code after %0d bytes", tag, data.size()));
        return;
      end
      if (!f.may_abort && tx_cycle != oos_cut_edge) begin
        fail($sformatf("txd: frame %08h cut at out of service after tx edge k + %0d, expected k + 2", tag, tx_cycle - oos_cut_edge + 2));
        return;
      end
      // The byte that carries the abort code is not compared.
      if (!abort_size_fits(f, data.size())) begin
        fail($sformatf("txd: aborted frame %08h has %0d bytes, %0d arrived (end %0d)", tag, data.size(), f.wire_data.size(), f.cut_kind));
        return;
      end
      foreach (data[i]) begin
        if (i < f.wire_data.size() && i < data.size() - 1 && data[i] != f.wire_data[i]) begin
          fail($sformatf("txd: aborted frame %08h byte %0d is %02h, expected %02h", tag, i, data[i], f.wire_data[i]));
          return;
        end
      end
    end else begin
      if (data.size() != f.wire_data.size()) begin
        fail($sformatf("txd: frame %08h has %0d bytes, expected %0d", tag, data.size(), f.wire_data.size()));
        return;
      end
      if (f.oos_cut && oos_cut_edge > 0 && wire_start_cycle <= oos_cut_edge && tx_cycle > oos_cut_edge &&
          f.end_ns > wire_start_ns && f.oos_cut_ns == oos_rise_ns) begin
        fail($sformatf("txd: class A frame %08h on the line through the bypass sent whole after out of service", tag));
        return;
      end
      foreach (data[i]) begin
        if (data[i] != f.wire_data[i]) begin
          fail($sformatf("txd: frame %08h byte %0d is %02h, expected %02h", tag, i, data[i], f.wire_data[i]));
          return;
        end
      end
      if (f.transit_timed) begin
        real periods;
        periods = (wire_start_ns - f.first_in_ns) / tx_period;
        if (periods < 22.99 || periods > 24.01) fail($sformatf("txd: class A transit frame %08h after %0.2f periods, expected 23 to 24", tag, periods));
        checks++;
      end
    end
    checks++;
    match_stream(f, aborted ? "aborted" : "complete");
  endfunction

  real    tx_edge_ns;
  real    wire_start_ns;
  longint wire_start_cycle;
  longint fair_probe_cycle;       // tx edges before the core edge that took a timed peer_adv_valid

  always @(posedge tx_clk) tx_edge_ns = $realtime;

  initial begin : tx_monitor
    wire_buffer.delete();
    wire_armed = 0;
    forever begin
      @(negedge tx_clk);
      if (tx_in_reset) begin
        wire_buffer.delete();
        wire_armed = 0;
        continue;
      end
      if (!wire_armed) begin
        wire_armed = (tx_ctl === LINE_IDLE);
        continue;
      end
      if (line_trace && tx_ctl != LINE_IDLE) $display("%0t tx %b %02h", $realtime, tx_ctl, txd);
      if (oos_first && !oos_seen) oos_cut_edge = tx_cycle + 2;
      oos_seen = oos_first;
      if (tx_ctl == LINE_IDLE) tx_quiet_cycles++;
      else tx_quiet_cycles = 0;
      if (tx_ctl != LINE_IDLE && wire_buffer.size() == 0) begin
        wire_start_ns = tx_edge_ns;
        wire_start_cycle = tx_cycle;
      end
      case (tx_ctl)
        LINE_DATA: wire_buffer.push_back(txd);
        LINE_LAST, LINE_ABORT: begin
          wire_buffer.push_back(txd);
          wire_frame_done(wire_buffer, tx_ctl == LINE_ABORT);
          wire_buffer.delete();
        end
        default: begin
          if (wire_buffer.size() > 0) fail($sformatf("tx_ctl idle inside a frame after %0d bytes", wire_buffer.size()));
        end
      endcase
    end
  end

  // COPIED-FRAME MONITOR
  bytes_t copy_buffer;
  int     copies_seen;
  longint copy_first_core;
  longint copy_last_word_core;
  bit     copy_gap_in_ten;

  // A good frame arrives whole, and so does one ended by the abort code or a runt, its abort on the last word. An
  // idle inside the frame or a giant puts the abort on the word after the last byte, with rcv_odd low, so an even
  // count gains an empty word and an odd one a byte.
  function automatic bit copy_fits(rlt_frame f, bytes_t data, input bit aborted, input int length);
    bit bad_end;
    bit late_end;
    bad_end = f.cut_kind != CUT_NONE || length < LENGTH_MIN || f.data.size() > LENGTH_MAX;
    late_end = f.cut_kind == CUT_IDLE || f.data.size() > LENGTH_MAX;
    if (aborted != bad_end) return 0;
    if (data.size() != (late_end ? length + 2 - length % 2 : length)) return 0;
    for (int i = 0; i < length; i++) if (data[i] != f.data[i]) return 0;
    return 1;
  endfunction

  // a copy cut short by a reset ends with rcv_abort anywhere after its first ten words
  function automatic bit copy_cut_fits(rlt_frame f, bytes_t data, input bit aborted);
    if (!aborted || !f.cut_by_reset || data.size() > f.data.size() + 2) return 0;
    foreach (data[i]) if (i < f.data.size() && i < data.size() - 2 && data[i] != f.data[i]) return 0;
    return 1;
  endfunction

  function automatic void copy_done(bytes_t data, input bit aborted);
    int wait_words;
    int last_early;
    int last_late;
    rlt_frame f;
    bytes_t wanted;
    int length;
    while (copy_queue.size() > 0) begin
      f = copy_queue[0];
      length = (f.cut_kind == CUT_IDLE) ? f.cut_at : f.data.size();
      if (length > LENGTH_MAX) length = LENGTH_MAX;
      if (copy_fits(f, data, aborted, length) || copy_cut_fits(f, data, aborted)) break;
      if (line_trace) $display("%0t copy of %08h (%0d bytes, may lose %0d) skipped", $realtime, f.tag, length, f.copy_may_lose);
      if (!f.copy_may_lose) begin
        wanted = f.data;
        fail($sformatf("rcv: copied frame %s (%0d bytes, abort %0d), expected %s (%0d bytes)",
                       hex_bytes(data, 0, 22), data.size(), aborted, hex_bytes(wanted, 0, 22), length));
        return;
      end
      void'(copy_queue.pop_front());
    end
    if (copy_queue.size() == 0) begin
      fail($sformatf("rcv: copied frame %s (%0d bytes, abort %0d) not expected", hex_bytes(data, 0, 22), data.size(), aborted));
      return;
    end
    f = copy_queue.pop_front();
    f.seen_copy = 1;
    copies_seen++;
    checks++;
    if (!aborted) begin
      count_copied++;
      counters[5].add(core_edge_ns - 2.0 * core_period, core_edge_ns + 3.0 * core_period);
    end
    counter_change[DOMAIN_CORE] = ring_cycle + 1;
    if (f.timed && !f.copy_may_lose) begin
      if (f.data.size() >= 20 && !(copy_first_core - f.byte19_core inside {[6:7]})) begin
        fail($sformatf("rcv: first word of copy %08h after core edge %0d from byte 19, expected 6 or 7", f.tag,
                       copy_first_core - f.byte19_core));
      end
      if (f.data.size() >= 20 && copy_gap_in_ten) fail($sformatf("rcv: the first ten words of copy %08h not on consecutive clocks", f.tag));

      // The last word of a frame of 24 to 29 bytes waits behind the burst of its first ten words, and its window
      // narrows to two edges, an even length one edge later than an odd one.
      if (f.data.size() inside {[LENGTH_MIN:29]}) begin
        wait_words = 2 * (15 - f.data.size() / 2);
        last_early = (f.data.size() % 2 == 0) ? 6 : 5;
        last_late = last_early + 1;
      end else begin
        wait_words = 0;
        last_early = 5;
        last_late = 7;
      end
      if (!aborted && !(core_cycle - f.last_core - wait_words inside {[last_early:last_late]})) begin
        fail($sformatf("rcv: last word of copy %08h (%0d bytes) after core edge %0d from its last byte, expected %0d to %0d",
                       f.tag, f.data.size(), core_cycle - f.last_core, last_early + wait_words, last_late + wait_words));
      end
    end
  endfunction

  // DECISION-WORD CUTS
  // While a case runs, its frame is judged here word by word, ahead of the scoreboard, so that a fault names the case.
  string       cut_name;            // empty outside a case
  rlt_frame    cut_frame;
  int          cut_arrived;
  int          cut_words;           // 0 when the frame is dropped
  bit          cut_odd;
  bit          cut_abort;
  logic [15:0] cut_seen [$];
  int          cut_ends;

  function automatic void cut_word(input logic [15:0] data, input bit last, input bit odd, input bit abort);
    string seen;
    cut_seen.push_back(data);
    if (!last) return;
    cut_ends++;
    seen = $sformatf("%0d words ending in word %04h with rcv_odd %b, rcv_abort %b", cut_seen.size(), data, odd, abort);
    if (cut_words == 0) begin
      fail($sformatf("rcv: %s must be dropped, but it left as %s", cut_name, seen));
      return;
    end
    if (cut_ends > 1 || cut_seen.size() != cut_words || odd != cut_odd || abort != cut_abort) begin
      fail($sformatf("rcv: %s left as %s, expected %0d words with rcv_odd %b, rcv_abort %b", cut_name, seen, cut_words,
                     cut_odd, cut_abort));
      return;
    end
    for (int i = 0; i < cut_arrived; i++) begin
      if (cut_seen[i / 2][8 * (i % 2) +: 8] != cut_frame.data[i]) begin
        fail($sformatf("rcv: %s has byte %0d %02h, expected %02h", cut_name, i, cut_seen[i / 2][8 * (i % 2) +: 8],
                       cut_frame.data[i]));
        return;
      end
    end
    cut_seen.delete();
    checks++;
  endfunction

  initial begin : copy_monitor
    copy_buffer.delete();
    forever begin
      @(negedge core_clk);
      if (core_in_reset) begin
        copy_buffer.delete();
        continue;
      end
      if (rcv_valid === 1'b1) begin
        if (line_trace) $display("%0t rcv %04h last %b odd %b abort %b", $realtime, rcv_data, rcv_last, rcv_odd, rcv_abort);
        if (copy_buffer.size() == 0) begin
          copy_first_core = core_cycle;
          copy_gap_in_ten = 0;
        end else if (core_cycle != copy_last_word_core + 1) begin
          if (copy_buffer.size() < 20) copy_gap_in_ten = 1;
        end
        copy_last_word_core = core_cycle;
        if (cut_name != "") cut_word(rcv_data, rcv_last, rcv_odd, rcv_abort);
        if (rcv_last && rcv_odd) begin
          copy_buffer.push_back(rcv_data[7:0]);
        end else begin
          copy_buffer.push_back(rcv_data[7:0]);
          copy_buffer.push_back(rcv_data[15:8]);
        end
        if (rcv_last) begin
          copy_done(copy_buffer, rcv_abort);
          copy_buffer.delete();
        end
      end
    end
  end

  // ADD STREAM DRIVER
  // One queue of frames per region. Words go out one a cycle at most, each with a credit of its region.
  rlt_frame add_queue [$];
  int       credit [REGIONS];
  int       credit_granted [REGIONS];
  int       words_sent [REGIONS];
  bit       add_link_up;
  bit       add_enable;
  int       add_spacing;          // 0: a word every cycle that credits allow
  rlt_frame add_current [REGIONS];
  int       add_index [REGIONS];  // words of the current frame sent, descriptor included
  int       add_line_region;      // region of the latest add_credit pulse, the lowest of several

  function automatic void add_link_down();
    add_line_region = REGION_A0;
    for (int r = 0; r < REGIONS; r++) begin
      credit[r] = 0;
      if (add_current[r] != null) begin
        add_current[r].may_abort = 1;
        add_current[r].cut_elsewhere = 1;
        add_current[r].may_lose = 1;
        add_current[r] = null;
      end
    end
    add_link_up = 0;
  endfunction

  function automatic rlt_frame make_add_frame(input int length, input int sc);
    rlt_frame f;
    logic [47:0] da;
    f = new();
    f.tag = next_tag++;
    f.sc = sc;
    f.region = region_of(sc);
    f.stream = STREAM_ADD_A0 + f.region;
    da = other_address();
    f.data.push_back(8'(pick(2, 255)));
    f.data.push_back(control_byte(ringlet_id, 1, FT_DATA, pick(0, 3), 0) ^ 8'($urandom % 2));
    for (int i = 0; i < 6; i++) f.data.push_back(da[47 - 8 * i -: 8]);
    for (int i = 0; i < 6; i++) f.data.push_back(station[47 - 8 * i -: 8]);
    f.data.push_back(8'($urandom));
    f.data.push_back(8'($urandom));
    f.data.push_back(8'($urandom));     // the partition writes the HEC
    f.data.push_back(8'($urandom));
    for (int i = HEADER_BYTES; i < length; i++) f.data.push_back(8'($urandom));
    f.data[18] = f.tag[31:24];
    f.data[19] = f.tag[23:16];
    f.data[20] = f.tag[15:8];
    f.data[21] = f.tag[7:0];
    f.wire_data = f.data;
    f.wire_data[1][3:2] = 2'(sc);
    seal(f.wire_data);
    return f;
  endfunction

  function automatic int add_waiting(input int region);
    foreach (add_queue[i]) if (add_queue[i].region == region) return i;
    return -1;
  endfunction

  task automatic queue_add(rlt_frame f);
    add_queue.push_back(f);
  endtask

  initial begin : add_driver
    automatic int spare;
    automatic int region;
    automatic int w;
    automatic rlt_frame f;
    add_valid = 0;
    add_sof = 0;
    add_region = 0;
    add_data = 0;
    spare = 0;
    forever begin
      @(negedge core_clk);

      // credits seen at this edge may be used at once
      if (!core_in_reset && core_rst_n === 1'b1) begin
        for (int k = REGIONS - 1; k >= 0; k--) if (add_credit[k] === 1'b1 && add_link_up) add_line_region = k;
        for (int k = 0; k < REGIONS; k++) begin
          if (add_credit[k] === 1'b1) begin
            credit_granted[k]++;
            if (add_link_up) begin
              credit[k]++;
              if (credit[k] > 16) fail($sformatf("add_credit[%0d]: more than 16 credits held", k));
            end
          end
        end
      end

      add_valid = 0;
      add_sof = 0;
      add_region = 2'($urandom);
      add_data = 16'($urandom);
      if (!add_enable) add_line_region = REGION_A0;
      if (!add_enable || !add_link_up || core_in_reset || tx_in_reset) continue;
      if (spare > 0) begin
        spare--;
        continue;
      end
      // Release 1.1 add stream: the line's region first, then A0, A1, B and C, each while it holds a credit
      region = -1;
      for (int k = REGIONS - 1; k >= 0; k--) begin
        if (credit[k] > 0 && (add_current[k] != null || add_waiting(k) >= 0)) region = k;
      end
      if (credit[add_line_region] > 0 &&
          (add_current[add_line_region] != null || add_waiting(add_line_region) >= 0)) region = add_line_region;
      if (region >= 0) begin
        if (add_current[region] == null) begin
          f = add_queue[add_waiting(region)];
          add_queue.delete(add_waiting(region));
          add_current[region] = f;
          add_index[region] = 0;
          f.started = 1;
          f.may_lose = f.may_lose || domain_sure(DOMAIN_TX) != 1 || domain_sure(DOMAIN_CORE) != 1 || oos_req;
          if (oos_req) begin
            f.may_abort = 1;
            f.cut_elsewhere = 1;
          end
          frame_by_tag[f.tag] = f;
          wire_queue.push_back(f);
        end
        if (line_watch >= 0 && region != line_watch && credit[line_watch] > 0 && add_current[line_watch] != null &&
            wire_buffer.size() > 0) line_passed++;
        f = add_current[region];
        w = add_index[region];
        add_valid = 1;
        add_region = 2'(region);
        if (w == 0) begin
          add_sof = 1;
          add_data = {2'(f.sc), 3'b000, 11'(f.data.size())};
        end else begin
          add_sof = 0;
          add_data[7:0] = f.data[2 * (w - 1)];
          add_data[15:8] = (2 * (w - 1) + 1 < f.data.size()) ? f.data[2 * (w - 1) + 1] : 8'($urandom);
        end
        credit[region]--;
        words_sent[region]++;
        add_index[region]++;
        if (add_index[region] == 1 + (f.data.size() + 1) / 2) add_current[region] = null;
      end
      if (add_valid) spare = add_spacing;
    end
  end

  // CREDIT RETURN
  // At most one pulse per region a cycle and never more than the sixteen staging entries. After a core or transmit
  // reset the first pulse is 1111, one bit for each of the four staging regions of release 1.1, and is followed by
  // 1111 on each of the next fifteen core clocks.
  int     credit_watch;          // 0 none, 1 after core_rst_n rises, 2 after tx_rst_n rises
  longint credit_watch_cycle;
  real    credit_watch_ns;
  int     credit_run;
  real    core_edge_ns;

  always @(posedge core_clk) core_edge_ns = $realtime;

  real credit_watch_width;
  real grant_tx_early_ns = 109.0;
  real grant_tx_late_ns = 138.0;


  task automatic watch_grants(input int kind);
    credit_watch = kind;
    credit_watch_cycle = core_cycle;
    credit_watch_ns = $realtime;
    credit_run = 0;
  endtask

  initial begin : credit_monitor
    forever begin
      @(negedge core_clk);
      if (core_in_reset || core_rst_n !== 1'b1) continue;
      if (credit_watch != 0) begin
        if (add_credit === 4'b1111) begin
          if (credit_run == 0) begin
            if (credit_watch == 1 && !(core_cycle - credit_watch_cycle inside {[9:11]})) begin
              fail($sformatf("add_credit: first grant after core edge %0d of the core reset release (pulse %0.1f ns), expected 9 to 11",
                             core_cycle - credit_watch_cycle, credit_watch_width));
            end
            if (credit_watch == 2 && (core_edge_ns - credit_watch_ns < grant_tx_early_ns || core_edge_ns - credit_watch_ns > grant_tx_late_ns)) begin
              fail($sformatf("add_credit: first grant %0.1f ns after the transmit reset release (pulse %0.1f ns), expected %0.0f to %0.0f",
                             core_edge_ns - credit_watch_ns, credit_watch_width, grant_tx_early_ns, grant_tx_late_ns));
            end
          end
          credit_run++;
          if (credit_run == 16) credit_watch = 0;
        end else if (credit_run > 0) begin
          fail($sformatf("add_credit %b after %0d grants, expected 1111 on 16 consecutive clocks", add_credit, credit_run));
        end else if (add_credit !== 4'b0000) begin
          fail($sformatf("add_credit %b before the grants after a reset (kind %0d, pulse %0.1f ns, %0.1f ns after the release)", add_credit,
                         credit_watch, credit_watch_width, $realtime - credit_watch_ns));
        end else if (credit_watch == 1 && core_cycle - credit_watch_cycle > 11) begin
          fail("add_credit: no grant in time after the core reset release");
        end else if (credit_watch == 2 && $realtime - credit_watch_ns > grant_tx_late_ns + core_period) begin
          fail("add_credit: no grant in time after the transmit reset release");
        end
      end
    end
  end

  // FAIRNESS EXCHANGE
  int fair_adv_seen;
  longint fair_adv_core;
  bit fair_interval_valid;       // cleared by anything that moves the interval
  longint fair_interval_hold;    // rates held in the FIFO while the core clock stopped come out first
  int fair_interval_skip;        // pulses to pass after a new interval setting

  function automatic int advert_clocks();
    int interval;
    interval = reg_value[REG_INTERVALS][15:0];
    return (interval < 128) ? 128 : interval;
  endfunction
  int fair_adv_last;
  int fair_adv_expect;           // -1: any value at or below the unreserved rate
  int fair_rcv_seen;
  int allowed_rate;
  int local_fair_expect;
  bit tx_fair_known;

  initial begin : fair_monitor
    fair_adv_seen = 0;
    fair_rcv_seen = 0;
    forever begin
      @(negedge core_clk);
      if (core_in_reset) continue;
      if (fair_adv_valid === 1'b1) begin
        fair_adv_seen++;
        fair_adv_last = fair_adv_rate;
        if (fair_interval_valid) begin
          real span;
          span = real'(advert_clocks()) * tx_period / core_period;
          if (real'(core_cycle - fair_adv_core) < $floor(span) || real'(core_cycle - fair_adv_core) > $ceil(span)) begin
            fail($sformatf("fair_adv_valid %0d core clocks after the last, expected %0.2f", core_cycle - fair_adv_core, span));
          end
          checks++;
        end
        fair_adv_core = core_cycle;
        // a rate sent just before a transmit reset can come out after it, and starts no interval
        fair_interval_valid = core_run && tx_run && !tx_in_reset && core_cycle > fair_interval_hold && fair_interval_skip == 0;
        if (fair_interval_skip > 0) fair_interval_skip--;
        if (fair_adv_expect >= 0 && fair_adv_rate !== 16'(fair_adv_expect)) begin
          fail($sformatf("fair_adv_rate %04h, expected %04h", fair_adv_rate, fair_adv_expect));
        end
      end
      if (fair_rcv_valid === 1'b1) begin
        fair_rcv_seen++;
        if (line_trace) $display("%0t fair_rcv_rate %04h", $realtime, fair_rcv_rate);
        while (1) begin
          if (fair_rcv_expect.size() == 0) begin
            fail($sformatf("fair_rcv_valid with rate %04h not expected", fair_rcv_rate));
            break;
          end
          if (fair_rcv_expect[0] == fair_rcv_rate) begin
            void'(fair_rcv_expect.pop_front());
            void'(fair_rcv_may_lose.pop_front());
            checks++;
            break;
          end
          if (!fair_rcv_may_lose[0]) begin
            fail($sformatf("fair_rcv_rate %04h, expected %04h", fair_rcv_rate, fair_rcv_expect[0]));
            break;
          end
          void'(fair_rcv_expect.pop_front());
          void'(fair_rcv_may_lose.pop_front());
        end
      end
    end
  end

  // Four rates may wait for their fairness frames. A fifth while four wait may be lost.
  task automatic peer_advertise(input int rate, input bit may_lose);
    @(negedge core_clk);
    if (line_trace) $display("%0t peer_adv_valid %04h", $realtime, 16'(rate));
    peer_adv_valid = 1;
    peer_adv_rate = 16'(rate);
    fair_frames_expect.push_back(rate);
    fair_frames_may_lose.push_back(may_lose || domain_sure(DOMAIN_TX) != 1 || domain_sure(DOMAIN_CORE) != 1 ||
                                   fair_frames_expect.size() > 4 || oos_req);
    @(negedge core_clk);
    peer_adv_valid = 0;
    peer_adv_rate = 16'($urandom);
  endtask

  task automatic peer_receive(input int rate);
    @(negedge core_clk);
    peer_rcv_valid = 1;
    peer_rcv_rate = 16'(rate);
    allowed_rate = rate;
    @(negedge core_clk);
    peer_rcv_valid = 0;
    peer_rcv_rate = 16'($urandom);
  endtask

  // REGISTER RING
  // The bench is both neighbours of the node: it drives rr_in_* and checks every rr_out_* cycle against the
  // expected stream. Counted in rising edges, a passed byte leaves at the edge that takes it in and an answer byte
  // one edge later, so the node adds one and two ring clocks to its upstream neighbour's output.
  class ring_cmd;
    logic [7:0]  head;
    logic [7:0]  address;
    logic [31:0] data;
    bit          own;
    int          allowed;         // bit per status the node may answer
    int          status;          // as answered
    logic [31:0] answer;
    bit          answer_known;
    logic [31:0] answer_expect;
    longint      start_cycle;     // ring cycle of the first input byte
    int          third_allowed;
    real         start_ns;
    int          ready_rx;        // domain states when the address byte came in
    int          ready_core;
    int          ready_tx;
    bit          done;
    bit          dropped;
  endclass

  typedef struct {
    bit          valid;
    logic [7:0]  data;
    ring_cmd     cmd;
    int          index;          // byte of an own response, -1 for a passed byte
  } ring_slot_t;

  ring_slot_t  ring_expect [longint];
  logic [7:0]  ring_sampled;      // rr_in_data at the last edge
  logic [8:0]  ring_drive [$];    // {valid, data} per ring clock
  logic [8:0]  ring_drive_at [longint];   // the same for a given edge, ahead of the queue
  int          ring_allowed_at [longint]; // status mask for the command whose byte 0 is taken at that edge
  ring_cmd     ring_cmds [$];
  ring_cmd     ring_in_cmd;
  int          ring_in_index;
  real         ring_out_ns;
  bit          ring_in_reset;
  int          ring_responses;
  bit          ring_lock;         // one register access at a time
  longint      ring_own_last;     // edge of the first byte of the last command for this node
  int          ring_lost_heads;
  int          ring_passed;

  // RW registers as the ring node holds them
  logic [31:0] reg_value [int];
  logic [31:0] reg_mask [int];

  function automatic void reg_defaults();
    reg_value.delete();
    reg_mask.delete();
    reg_value[REG_STATION_LO] = 32'd0;            reg_mask[REG_STATION_LO] = 32'hFFFF_FFFF;
    reg_value[REG_STATION_HI] = 32'd0;            reg_mask[REG_STATION_HI] = 32'h0000_FFFF;
    reg_value[REG_TX_CTRL] = 32'h0000_0002;       reg_mask[REG_TX_CTRL] = 32'h0000_0003;
    reg_value[REG_STQ_LOW_MED] = {7'd0, 9'd96, 7'd0, 9'd64};     reg_mask[REG_STQ_LOW_MED] = 32'h01FF_01FF;
    reg_value[REG_STQ_HIGH_FULL] = {7'd0, 9'd384, 7'd0, 9'd128}; reg_mask[REG_STQ_HIGH_FULL] = 32'h01FF_01FF;
    reg_value[REG_RATE_A0] = 32'd0;               reg_mask[REG_RATE_A0] = 32'hFFFF_FFFF;
    reg_value[REG_RATE_A1] = 32'd0;               reg_mask[REG_RATE_A1] = 32'hFFFF_FFFF;
    reg_value[REG_RATE_B] = 32'd0;                reg_mask[REG_RATE_B] = 32'hFFFF_FFFF;
    reg_value[REG_FAIR_COEF] = 32'h0000_6662;     reg_mask[REG_FAIR_COEF] = 32'h0000_FFFF;
    reg_value[REG_INTERVALS] = {16'd1000, 16'd1000}; reg_mask[REG_INTERVALS] = 32'hFFFF_FFFF;
    reg_value[REG_SHAPER_LIMITS] = {16'd3232, 16'd1616}; reg_mask[REG_SHAPER_LIMITS] = 32'hFFFF_FFFF;
    reg_value[REG_CORE_CTRL] = 32'd1;             reg_mask[REG_CORE_CTRL] = 32'h0000_0001;
    apply_registers();
  endfunction

  function automatic void apply_registers();
    station = {reg_value[REG_STATION_HI][15:0], reg_value[REG_STATION_LO]};
    ringlet_id = reg_value[REG_TX_CTRL][0];
    fair_enable = reg_value[REG_TX_CTRL][1];
    copy_enable = reg_value[REG_CORE_CTRL][0];
  endfunction

  function automatic int reg_domain(input logic [7:0] address);
    case (address)
      REG_ID, REG_STATUS: return DOMAIN_NONE;
      REG_STATION_LO, REG_STATION_HI: return DOMAIN_BOTH;
      REG_CORE_CTRL, REG_CORE_COPIED: return DOMAIN_CORE;
      REG_RX_FRAMES, REG_RX_HEC_ERRORS, REG_RX_TTL, REG_RX_ABORTS: return DOMAIN_RX;
      default: return DOMAIN_TX;
    endcase
  endfunction

  function automatic bit reg_exists(input logic [7:0] address);
    return address <= 8'h0D || (address >= 8'h10 && address <= 8'h17);
  endfunction

  function automatic bit reg_read_only(input logic [7:0] address);
    return address == REG_ID || address == REG_STATUS || address >= 8'h10;
  endfunction

  // Works out an own command's answer once its address is in.
  function automatic void judge_command(ring_cmd c);
    int state;
    bit write;
    write = c.head[7:6] == OP_WRITE;
    c.answer_known = 0;
    c.ready_rx = domain_sure(DOMAIN_RX);
    c.ready_core = domain_sure(DOMAIN_CORE);
    c.ready_tx = domain_sure(DOMAIN_TX);
    if (!reg_exists(c.address) || (write && reg_read_only(c.address))) begin
      c.allowed = 1 << STATUS_NOREG;
      return;
    end
    case (reg_domain(c.address))
      DOMAIN_NONE: state = 1;
      DOMAIN_BOTH: state = both_sure();
      default: state = domain_sure(reg_domain(c.address));
    endcase
    case (state)
      0: c.allowed = 1 << STATUS_RESET;
      1: c.allowed = 1 << STATUS_OK;
      default: c.allowed = (1 << STATUS_RESET) | (1 << STATUS_OK);
    endcase
    if (ring_allowed_at.exists(c.start_cycle)) begin
      c.allowed = (ring_allowed_at[c.start_cycle] == 0) ? c.third_allowed : ring_allowed_at[c.start_cycle];
      ring_allowed_at.delete(c.start_cycle);
    end
    if (write) begin
      c.answer_known = 1;
      c.answer_expect = c.data;
      return;
    end
    case (c.address)
      REG_ID: begin c.answer_known = 1; c.answer_expect = 32'h5250_0001; end
      REG_STATUS: c.answer_known = 0;
      REG_RX_FRAMES, REG_RX_HEC_ERRORS, REG_RX_TTL, REG_RX_ABORTS, REG_TX_FRAMES, REG_CORE_COPIED: c.answer_known = 0;
      REG_TX_STQ_WORDS: begin c.answer_known = traffic_quiet(); c.answer_expect = 32'd0; end
      REG_TX_FAIR: begin
        c.answer_known = tx_fair_known && counter_settled(c, DOMAIN_TX);
        c.answer_expect = {16'(allowed_rate), 16'(local_fair_expect)};
      end
      default: begin
        c.answer_known = 1;
        c.answer_expect = reg_value[c.address] & reg_mask[c.address];
      end
    endcase
  endfunction

  function automatic int counter_index(input logic [7:0] address);
    case (address)
      REG_RX_FRAMES: return 0;
      REG_RX_HEC_ERRORS: return 1;
      REG_RX_TTL: return 2;
      REG_RX_ABORTS: return 3;
      REG_TX_FRAMES: return 4;
      REG_CORE_COPIED: return 5;
      default: return -1;
    endcase
  endfunction

  // a counter event of the receive domain at byte `index` of the frame whose byte 0 is driven now
  function automatic void rx_event(input int which, input int index);
    real sample_ns;
    sample_ns = $realtime + (real'(index) + 0.5) * rx_period;
    counters[which].add(sample_ns, sample_ns + 4.0 * rx_period);
  endfunction

  // A counter read is judged when the domain has been still for six ring clocks before byte 0.
  function automatic bit counter_settled(ring_cmd c, input int domain);
    case (domain)
      DOMAIN_RX: if (!rx_counts_exact || rx_in_frame || rx_in_reset) return 0;
      DOMAIN_TX: if (wire_buffer.size() > 0 || tx_in_reset) return 0;
      DOMAIN_CORE: if (copy_buffer.size() > 0 || core_in_reset) return 0;
      default: ;
    endcase
    return c.start_cycle >= counter_change[domain] + 6;
  endfunction

  function automatic bit traffic_quiet();
    return !rx_busy && tx_quiet_cycles > 400 && copy_queue.size() == 0;
  endfunction

  function automatic void command_answered(ring_cmd c);
    c.done = 1;
    ring_responses++;
    if (c.head[7:6] == OP_WRITE && c.status == STATUS_OK) begin
      reg_value[c.address] = c.data & reg_mask[c.address];
      apply_registers();
      write_ns[reg_domain(c.address)] = $realtime;
      if (c.address == REG_INTERVALS) begin
        fair_interval_valid = 0;
        fair_interval_skip = 2;
      end
      if (c.address inside {REG_TX_CTRL, REG_RATE_A0, REG_FAIR_COEF, REG_INTERVALS, REG_STQ_LOW_MED, REG_STQ_HIGH_FULL}) tx_fair_known = 0;
      if (reg_domain(c.address) == DOMAIN_BOTH) begin
        write_ns[DOMAIN_RX] = $realtime;
        write_ns[DOMAIN_TX] = $realtime;
      end
    end
  endfunction

  // input side: what the node sees at each rising edge
  always @(posedge ring_clk) begin
    logic [7:0] byte_in;
    bit         valid_in;
    ring_cycle++;
    valid_in = rr_in_valid;
    byte_in = rr_in_data;
    ring_sampled = byte_in;
    if (ring_trace) $display("%0t ring %0d sampled %b %02h rst_n %b", $realtime, ring_cycle, valid_in, byte_in, ring_rst_n);
    if (ring_rst_n !== 1'b1) begin
      ring_in_reset = 1;
      ring_in_cmd = null;
      ring_in_index = 0;
      ring_expect.delete();
    end else begin
      if (ring_in_reset) begin
        ring_out_ns = $realtime;
        for (int i = 0; i < 6; i++) if (counters[i].blind_until < $realtime + 12.0 * ring_period) counters[i].blind_until = $realtime + 12.0 * ring_period;
      end
      ring_in_reset = 0;
      if (valid_in === 1'b1 && ring_in_index == 0 && ring_cycle == ring_own_last + 6) begin
        // a packet that starts right after a command for this node loses its first byte
        ring_lost_heads++;
      end else if (valid_in === 1'b1) begin
        if (ring_in_index == 0) begin
          ring_in_cmd = new();
          ring_in_cmd.head = byte_in;
          ring_in_cmd.start_cycle = ring_cycle;
          ring_in_cmd.start_ns = $realtime;
          ring_in_cmd.third_allowed = third_edge_allowed();
          ring_in_cmd.own = (byte_in[7:6] == OP_READ || byte_in[7:6] == OP_WRITE) && byte_in[5:3] == 3'd0;
          ring_cmds.push_back(ring_in_cmd);
          if (ring_in_cmd.own) begin
            ring_slot_t gap_slot;
            ring_own_last = ring_cycle;
            gap_slot.valid = 0;
            gap_slot.data = 8'h00;
            gap_slot.cmd = ring_in_cmd;
            gap_slot.index = -1;
            ring_expect[ring_cycle] = gap_slot;
          end
        end
        if (ring_in_cmd.own) begin
          if (ring_in_index == 1) begin
            ring_in_cmd.address = byte_in;
            judge_command(ring_in_cmd);
            for (int i = 0; i < 6; i++) begin
              ring_slot_t slot;
              slot.valid = 1;
              slot.data = 8'h00;
              slot.cmd = ring_in_cmd;
              slot.index = i;
              ring_expect[ring_in_cmd.start_cycle + 1 + i] = slot;
            end
          end
          if (ring_in_index >= 2) ring_in_cmd.data[8 * (5 - ring_in_index) +: 8] = byte_in;
        end else begin
          ring_slot_t slot;
          slot.valid = 1;
          slot.data = byte_in;
          if (ring_in_index == 0 && byte_in[7:6] != OP_RESPONSE && byte_in[7:6] != 2'b00) slot.data[5:3] = byte_in[5:3] - 3'd1;
          slot.cmd = ring_in_cmd;
          slot.index = -1;
          if (ring_expect.exists(ring_cycle)) begin
            fail("bench: a passed byte would overlap an answer");
          end
          ring_expect[ring_cycle] = slot;
        end
        ring_in_index++;
        if (ring_in_index == 6) begin
          ring_in_index = 0;
          if (!ring_in_cmd.own) begin
            ring_in_cmd.done = 1;
            ring_passed++;
          end
        end
      end else if (ring_in_index != 0) begin
        ring_in_cmd.dropped = 1;
        ring_in_cmd.done = 1;
        ring_in_index = 0;
      end
    end
  end

  // output side, checked in every ring clock
  initial begin : ring_monitor
    forever begin
      @(negedge ring_clk);
      check_ring_output();
    end
  end

  bit ring_trace;
  bit line_trace;

  function automatic void check_ring_output();
    ring_slot_t slot;
    if (ring_trace) $display("%0t ring %0d in %b %02h out %b %02h", $realtime, ring_cycle, rr_in_valid, rr_in_data, rr_out_valid, rr_out_data);
    if (ring_expect.exists(ring_cycle)) begin
      slot = ring_expect[ring_cycle];
      ring_expect.delete(ring_cycle);
    end else begin
      slot.valid = 0;
      slot.data = ring_in_reset ? 8'h00 : ring_sampled;
      slot.cmd = null;
      slot.index = -1;
    end
    if (rr_out_valid !== slot.valid) begin
      fail($sformatf("rr_out_valid %b, expected %b (ring cycle %0d)", rr_out_valid, slot.valid, ring_cycle));
      return;
    end
    if (!slot.valid) begin
      if (rr_out_data !== slot.data) fail($sformatf("rr_out_data %02h at rest, expected %02h (ring cycle %0d)", rr_out_data, slot.data, ring_cycle));
      return;
    end
    if (slot.index < 0) begin
      if (rr_out_data !== slot.data) fail($sformatf("rr_out_data %02h, expected %02h for a passed packet", rr_out_data, slot.data));
      return;
    end
    case (slot.index)
      0: begin
        if (rr_out_data[7:2] !== 6'b110000) begin
          fail($sformatf("rr_out_data %02h, expected a response head", rr_out_data));
          return;
        end
        slot.cmd.status = rr_out_data[1:0];
        if (!slot.cmd.allowed[slot.cmd.status]) begin
          fail($sformatf("ring: command %02h %02h answered status %0d, allowed mask %b", slot.cmd.head, slot.cmd.address,
                         slot.cmd.status, 4'(slot.cmd.allowed)));
        end
      end
      1: if (rr_out_data !== slot.cmd.address) fail($sformatf("rr_out_data %02h, expected address %02h", rr_out_data, slot.cmd.address));
      default: begin
        slot.cmd.answer[8 * (5 - slot.index) +: 8] = rr_out_data;
        if (slot.index == 5) begin
          check_answer(slot.cmd);
          command_answered(slot.cmd);
        end
      end
    endcase
  endfunction

  function automatic void check_answer(ring_cmd c);
    if (c.status != STATUS_OK && c.head[7:6] == OP_READ) begin
      if (c.answer !== 32'd0) fail($sformatf("ring: read of %02h answered %0d with data %08h, expected 0", c.address, c.status, c.answer));
      return;
    end
    if (c.head[7:6] == OP_WRITE) begin
      if (c.answer !== c.data) fail($sformatf("ring: write of %02h answered data %08h, expected the echo %08h", c.address, c.answer, c.data));
      return;
    end
    if (c.address == REG_STATUS) begin
      check_status_word(c);
      return;
    end
    if (counter_index(c.address) >= 0) begin
      counter_log log;
      log = counters[counter_index(c.address)];
      if (ring_trace) $display("%0t counter %02h read %0d, expected %s", $realtime, c.address, c.answer, log.describe(c.start_ns, ring_period));
      if (c.answer[31:16] != 16'd0 || !log.allows(c.start_ns, ring_period, c.answer[15:0])) begin
        fail($sformatf("ring: counter %02h read %08h, expected %s", c.address, c.answer, log.describe(c.start_ns, ring_period)));
      end
      checks++;
      return;
    end
    if (c.answer_known && c.answer !== c.answer_expect) begin
      fail($sformatf("ring: read of %02h gave %08h, expected %08h", c.address, c.answer, c.answer_expect));
    end
    checks++;
  endfunction

  function automatic void check_status_word(ring_cmd c);
    int states [3];
    logic [31:0] word;
    word = c.answer;
    states[0] = c.ready_rx;
    states[1] = c.ready_core;
    states[2] = c.ready_tx;
    if (word[31:3] != 0) fail($sformatf("ring: STATUS %08h has bits above 2", word));
    for (int i = 0; i < 3; i++) begin
      if (states[i] == 1 && !word[i]) fail($sformatf("ring: STATUS %08h, bit %0d should be set", word, i));
      if (states[i] == 0 && word[i]) fail($sformatf("ring: STATUS %08h, bit %0d should be clear", word, i));
    end
  endfunction

  initial begin : ring_driver
    rr_in_valid = 0;
    rr_in_data = 8'h00;
    forever begin
      @(negedge ring_clk);
      if (ring_drive_at.exists(ring_cycle + 1)) begin
        rr_in_valid = ring_drive_at[ring_cycle + 1][8];
        rr_in_data = ring_drive_at[ring_cycle + 1][8] ? ring_drive_at[ring_cycle + 1][7:0] : 8'($urandom);
        ring_drive_at.delete(ring_cycle + 1);
      end else if (ring_drive.size() > 0) begin
        logic [8:0] entry;
        entry = ring_drive.pop_front();
        rr_in_valid = entry[8];
        rr_in_data = entry[8] ? entry[7:0] : 8'($urandom);
      end else begin
        rr_in_valid = 0;
        rr_in_data = 8'($urandom);
      end
    end
  end

  task automatic ring_packet(input logic [7:0] head, input logic [7:0] address, input logic [31:0] data, input int gap);
    for (int i = 0; i < gap; i++) ring_drive.push_back(9'h000);
    ring_drive.push_back({1'b1, head});
    ring_drive.push_back({1'b1, address});
    ring_drive.push_back({1'b1, data[31:24]});
    ring_drive.push_back({1'b1, data[23:16]});
    ring_drive.push_back({1'b1, data[15:8]});
    ring_drive.push_back({1'b1, data[7:0]});
  endtask

  task automatic ring_wait_idle();
    while (ring_drive.size() > 0 || ring_in_index != 0) @(negedge ring_clk);
    repeat (3) @(negedge ring_clk);
  endtask

  // one own command, waits for its answer
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output int status, output logic [31:0] answer);
    int count_before;
    ring_cmd c;
    while (ring_lock) @(negedge ring_clk);
    ring_lock = 1;
    ring_wait_idle();
    count_before = ring_cmds.size();
    ring_packet({write ? OP_WRITE : OP_READ, 3'd0, 3'd0}, address, data, 0);
    while (ring_cmds.size() <= count_before) @(negedge ring_clk);
    c = ring_cmds[count_before];
    while (!c.done && !failed) @(negedge ring_clk);
    status = c.status;
    answer = c.answer;
    ring_cmds.delete();
    ring_lock = 0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    int status;
    logic [31:0] answer;
    int tries;
    tries = 0;
    do begin
      reg_access(1, address, data, status, answer);
      tries++;
      if (status == STATUS_RESET) repeat (20) @(negedge ring_clk);
    end while (status == STATUS_RESET && tries < 50);
    if (status != STATUS_OK) fail($sformatf("ring: write of %02h not taken (status %0d)", address, status));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] answer);
    int status;
    reg_access(0, address, 32'($urandom), status, answer);
  endtask

  task automatic wait_ready();
    logic [31:0] word;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_STATUS, word);
      tries++;
      if (word[2:0] != 3'b111) repeat (10) @(negedge ring_clk);
    end while (word[2:0] != 3'b111 && tries < 100);
    if (word[2:0] != 3'b111) fail($sformatf("STATUS stays %08h", word));
  endtask

  // OUTPUTS AT REST AND IN RESET
  // Data outputs are checked while their valid is low: 0 in reset and in the first cycle after it, then the last
  // value sent. A reset pin that falls clears its domain's outputs at once.
  logic [15:0] rcv_data_rest;
  logic [15:0] fair_adv_rest;
  logic [15:0] fair_rcv_rest;

  function automatic void core_outputs_zero(input string when);
    if ({add_credit, rcv_valid, rcv_last, rcv_odd, rcv_abort, fair_adv_valid, fair_rcv_valid} !== '0) begin
      fail($sformatf("core outputs %s: add_credit %b rcv %b%b%b%b fair_adv_valid %b fair_rcv_valid %b", when, add_credit,
                     rcv_valid, rcv_last, rcv_odd, rcv_abort, fair_adv_valid, fair_rcv_valid));
    end
    if ({rcv_data, fair_adv_rate, fair_rcv_rate} !== '0) begin
      fail($sformatf("core data outputs %s: rcv_data %04h fair_adv_rate %04h fair_rcv_rate %04h", when, rcv_data,
                     fair_adv_rate, fair_rcv_rate));
    end
  endfunction

  initial begin : core_rest_checks
    forever begin
      @(negedge core_clk);
      if (core_rst_n === 1'b0 || core_in_reset) begin
        // A reset that falls at this edge reaches the outputs later in the same time step.
        #0.2;
        core_outputs_zero(core_rst_n === 1'b0 ? "in reset" : "leaving reset");
        rcv_data_rest = 16'd0;
        fair_adv_rest = 16'd0;
        fair_rcv_rest = 16'd0;
        continue;
      end
      if (rcv_valid === 1'b1) begin
        rcv_data_rest = rcv_data;
      end else begin
        if ({rcv_last, rcv_odd, rcv_abort} !== 3'b000) fail("rcv_last, rcv_odd or rcv_abort high without rcv_valid");
        if (rcv_data !== rcv_data_rest) fail($sformatf("rcv_data %04h at rest, expected %04h", rcv_data, rcv_data_rest));
      end
      if (fair_adv_valid === 1'b1) fair_adv_rest = fair_adv_rate;
      else if (fair_adv_rate !== fair_adv_rest) fail($sformatf("fair_adv_rate %04h at rest, expected %04h", fair_adv_rate, fair_adv_rest));
      if (fair_rcv_valid === 1'b1) fair_rcv_rest = fair_rcv_rate;
      else if (fair_rcv_rate !== fair_rcv_rest) fail($sformatf("fair_rcv_rate %04h at rest, expected %04h", fair_rcv_rate, fair_rcv_rest));
    end
  end

  // The RTL ties scan_out to 0, but after stitching each bit is the last flop of its chain (0 receive, 1 core,
  // 2 transmit, 3 ring). With scan_en low a bit may therefore change only at a rising edge of its chain's clock or
  // as a reset pin falls, which holds for both.
  real scan_edge_ns [4];
  real reset_fall_ns;

  always @(posedge rx_clk) scan_edge_ns[0] = $realtime;
  always @(posedge core_clk) scan_edge_ns[1] = $realtime;
  always @(posedge tx_clk) scan_edge_ns[2] = $realtime;
  always @(posedge ring_clk) scan_edge_ns[3] = $realtime;
  always @(negedge rx_rst_n or negedge core_rst_n or negedge tx_rst_n or negedge ring_rst_n) reset_fall_ns = $realtime;

  for (genvar chain = 0; chain < 4; chain++) begin : g_scan_out
    always @(scan_out[chain]) begin
      real changed_ns;
      changed_ns = $realtime;
      #0.01;
      if (changed_ns > 1.0 && changed_ns != scan_edge_ns[chain] && changed_ns != reset_fall_ns) begin
        fail($sformatf("scan_out[%0d] changed to %b between edges of its chain's clock", chain, scan_out[chain]));
      end
    end
  end

  always @(negedge core_rst_n) begin
    #0.2;
    if (core_rst_n === 1'b0) core_outputs_zero("as the core reset falls");
  end

  always @(negedge tx_rst_n) begin
    #0.2;
    if (tx_rst_n === 1'b0 && {txd, tx_ctl, tx_idle} !== '0) fail("txd, tx_ctl or tx_idle not 0 as the transmit reset falls");
  end

  // Out of service: the bench's copy of the two-flop synchronizer in tx_clk.
  bit     oos_first;
  bit     oos_second;
  bit     oos_ready;          // second flop before this edge
  bit     oos_ready_before;   // the same one edge earlier
  longint oos_rise_cycle;

  always @(posedge tx_clk) begin
    oos_ready_before = oos_ready;
    oos_ready = oos_second;
    // At the edge that ends the reset the domain's flops are still held, but the reset model may have cleared
    // tx_in_reset earlier in the same time step, so that edge counts as in reset whichever block runs first.
    if (tx_rst_n !== 1'b1 || tx_in_reset || tx_out_ns == $realtime) begin
      oos_first = 0;
      oos_second = 0;
    end else begin
      oos_second = oos_first;
      oos_first = oos_req;
    end
  end

  always @(negedge tx_rst_n) begin
    oos_first = 0;
    oos_second = 0;
  end

  always @(tx_clk) begin
    #0.05;
    if (tx_clk_fwd !== tx_clk) fail($sformatf("tx_clk_fwd %b while tx_clk is %b", tx_clk_fwd, tx_clk));
  end

  logic [1:0] tx_ctl_before;

  initial begin : tx_rest_checks
    tx_ctl_before = LINE_IDLE;
    forever begin
      @(negedge tx_clk);
      if (tx_rst_n === 1'b0 || tx_in_reset) begin
        if ({txd, tx_ctl, tx_idle} !== '0) fail($sformatf("txd %02h tx_ctl %b tx_idle %b in reset, expected 0", txd, tx_ctl, tx_idle));
        tx_ctl_before = LINE_IDLE;
        continue;
      end
      if (tx_ctl === LINE_IDLE && txd !== 8'h00) fail($sformatf("txd %02h with tx_ctl idle", txd));
      if (tx_idle !== (oos_ready && tx_ctl === LINE_IDLE)) begin
        fail($sformatf("tx_idle %b, expected %b (synchronized oos_req %b, tx_ctl %b)", tx_idle,
                       oos_ready && tx_ctl === LINE_IDLE, oos_ready, tx_ctl));
      end
      if (oos_ready_before && oos_ready && tx_ctl !== LINE_IDLE && tx_ctl_before !== LINE_DATA) begin
        fail("a frame started on txd while out of service");
      end
      tx_ctl_before = tx_ctl;
    end
  end

  // BRING-UP
  task automatic reset_all();
    rx_rst_n = 0;
    core_rst_n = 0;
    tx_rst_n = 0;
    ring_rst_n = 0;
    oos_req = 0;
    repeat (4) @(negedge ring_clk);
    #5;
    ring_rst_n = 1;
    #(pick(10, 200) * 1.0);
    rx_rst_n = 1;
    #(pick(1, 50) * 1.0);
    core_rst_n = 1;
    #(pick(1, 50) * 1.0);
    tx_rst_n = 1;
    add_link_up = 1;
  endtask

  task automatic program_station();
    logic [47:0] address;
    address = other_address();
    reg_write(REG_STATION_LO, address[31:0]);
    reg_write(REG_STATION_HI, {16'd0, address[47:32]});
    repeat (30) @(negedge ring_clk);
  endtask

  // A held A1 frame starts once its credit is back at the low limit. The A1 frame ahead of it started at that
  // limit at the least, so its M bytes leave the credit M x (1 - rate) below it, and the next start follows at
  // most ceil(M / rate) + 1 transmit clocks after the previous one, the extra clock being the registered pass flag.
  // Any other frame still queued may hold the line for its length ahead of an A1 start.
  function automatic real a1_backlog_ns();
    longint a1_clocks;
    longint other_clocks;
    real per_byte;
    a1_clocks = 0;
    other_clocks = 0;
    if (reg_value[REG_RATE_A1] == 0) return 0.0;
    per_byte = 4294967296.0 / real'(reg_value[REG_RATE_A1]);
    foreach (wire_queue[i]) begin
      if (wire_queue[i].stream == STREAM_ADD_A1) a1_clocks += longint'($ceil(LENGTH_MAX * per_byte)) + 1;
      else other_clocks += LENGTH_MAX;
    end
    foreach (add_queue[i]) begin
      if (add_queue[i].stream == STREAM_ADD_A1) a1_clocks += longint'($ceil(LENGTH_MAX * per_byte)) + 1;
      else other_clocks += LENGTH_MAX;
    end
    if (a1_clocks == 0) return 0.0;
    return real'(a1_clocks + other_clocks) * tx_period;
  endfunction

  task automatic drain(input real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    wait_rx_done();
    while ($realtime < deadline) begin
      bit busy;
      busy = copy_queue.size() > 0;
      if (wire_queue.size() > 0 || add_queue.size() > 0) busy = 1;
      for (int r = 0; r < REGIONS; r++) if (add_current[r] != null) busy = 1;
      if (fair_frames_expect.size() > 0 || fair_rcv_expect.size() > 0) busy = 1;
      if (!busy) break;
      #(100.0);
    end
    repeat (40) @(negedge tx_clk);
  endtask

  task automatic finish_run();
    int lost;
    lost = 0;
    drain((a1_backlog_ns() > 200000.0) ? a1_backlog_ns() : 200000.0);
    foreach (wire_queue[i]) begin
      if (!wire_queue[i].may_lose) fail($sformatf("frame %08h of stream %0d never sent", wire_queue[i].tag, wire_queue[i].stream));
      lost++;
    end
    foreach (copy_queue[i]) begin
      if (!copy_queue[i].copy_may_lose) fail($sformatf("copy of frame %08h never delivered", copy_queue[i].tag));
      lost++;
    end
    foreach (fair_rcv_expect[i]) if (!fair_rcv_may_lose[i]) fail($sformatf("received fair rate %04h never on fair_rcv", fair_rcv_expect[i]));
    foreach (fair_frames_expect[i]) if (!fair_frames_may_lose[i]) fail($sformatf("fairness frame for rate %04h never sent", fair_frames_expect[i]));
    if (failed) return;
    read_all_counters();
    if (failed) return;
    $display("checked %0d items: %0d wire frames, %0d copies, %0d ring answers, %0d passed packets; %0d lost where allowed",
             checks, wire_frames, copies_seen, ring_responses, ring_passed, lost);
    if (ring_lost_heads > 0) $display("%0d packets started right after a command for this node and lost their first byte", ring_lost_heads);
    $display("BENCH PASS");
    $finish;
  endtask

  // TESTS
  task automatic bring_up();
    reset_all();
    repeat (60) @(negedge ring_clk);
    wait_ready();
    program_station();
    wait_ready();
  endtask

  // committed rates so that class A adds pass, and a low shaper limit so they pass soon
  task automatic program_rates();
    reg_write(REG_RATE_A0, 32'h4000_0000);
    reg_write(REG_RATE_A1, 32'h2000_0000);
    reg_write(REG_RATE_B, 32'h1000_0000);
    reg_write(REG_SHAPER_LIMITS, {16'd3232, 16'd64});
    repeat (30) @(negedge ring_clk);
    wait_ready();
  endtask

  function automatic rlt_frame random_rx(input int length_max);
    int length;
    int kind;
    length = (pick(0, 9) == 0) ? pick(24, LENGTH_MAX) : pick(24, length_max);
    kind = pick(0, 9);
    if (kind > 5) kind = 0;
    return make_rx_frame(length, pick(0, 3), kind);
  endfunction

  task automatic rx_traffic(input int count, input int gap_max, input int length_max);
    for (int i = 0; i < count; i++) begin
      send_rx(random_rx(length_max), pick(0, gap_max));
      while (rx_queue.size() > 4) @(negedge rx_clk);
    end
  endtask

  task automatic add_traffic(input int count, input int length_max);
    for (int i = 0; i < count; i++) begin
      int length;
      length = (pick(0, 15) == 0) ? pick(24, LENGTH_MAX) : pick(24, length_max);
      queue_add(make_add_frame(length, pick(0, 3)));
      while (add_queue.size() > 6) @(negedge core_clk);
    end
  endtask

  task automatic peer_traffic(input int count, input real spacing_ns);
    for (int i = 0; i < count; i++) begin
      #(spacing_ns * (0.5 + unit()));
      if (pick(0, 1) == 0) peer_advertise(int'($urandom) & 16'hFFFF, 0);
      else peer_receive(16'hFFFF);
    end
  endtask

  // background reads of every register
  bit background_reads;

  task automatic ring_background();
    logic [7:0] address;
    logic [31:0] word;
    while (background_reads) begin
      address = 8'(pick(0, 23));
      if (address > 8'h0D && address < 8'h10) address = REG_CORE_COPIED;
      reg_read(address, word);
      repeat (pick(0, 20)) @(negedge ring_clk);
    end
  endtask

  task automatic read_all_counters();
    logic [31:0] word;
    repeat (12) @(negedge ring_clk);
    for (logic [7:0] a = 8'h10; a <= 8'h17; a++) reg_read(a, word);
    reg_read(REG_STATUS, word);
  endtask

  task automatic latency_probes();
    rlt_frame f;
    logic [31:0] word;
    drain(50000.0);
    repeat (60) @(negedge tx_clk);
    transit_probe = 1;
    for (int i = 0; i < 3; i++) begin
      f = make_rx_frame(pick(24, 300), pick(2, 3), 0);
      send_rx(f, 0);
      wait_rx_done();
      drain(50000.0);
      repeat (60) @(negedge tx_clk);
    end
    transit_probe = 0;
    for (int i = 0; i < 3; i++) begin
      @(negedge core_clk);
      peer_adv_valid = 1;
      peer_adv_rate = 16'($urandom);
      fair_frames_expect.push_back(peer_adv_rate);
      fair_frames_may_lose.push_back(0);
      @(posedge core_clk);
      fair_probe_cycle = tx_cycle;
      @(negedge core_clk);
      peer_adv_valid = 0;
      drain(50000.0);
      repeat (60) @(negedge tx_clk);
    end
  endtask

  task automatic test_traffic();
    bring_up();
    program_rates();
    latency_probes();
    background_reads = 1;
    fork
      rx_traffic(160, 3, 200);
      add_traffic(70, 300);
      peer_traffic(20, 4000.0);
      ring_background();
      begin
        wait_rx_done();
        drain(100000.0);
        background_reads = 0;
      end
    join
    drain(100000.0);
  endtask


  // RECEIVE LIMITS
  function automatic rlt_frame odd_rx();
    rlt_frame f;
    int choice;
    int length;
    choice = pick(0, 11);
    case (choice)
      0: begin                                    // abort code
        f = make_rx_frame(pick(24, 300), pick(0, 3), pick(0, 3));
        f.cut_kind = CUT_ABORT;
      end
      1: begin                                    // idle inside
        f = make_rx_frame(pick(24, 300), pick(0, 3), pick(0, 3));
        f.cut_kind = CUT_IDLE;
        f.cut_at = pick(1, f.data.size() - 1);
      end
      2: begin                                    // runt, copied if it reaches its decision
        f = make_rx_frame(pick(1, 23), pick(0, 3), pick(0, 1));
        if (pick(0, 3) == 0) f.cut_kind = CUT_ABORT;
      end
      3: f = make_rx_frame(pick(LENGTH_MAX + 1, LENGTH_MAX + 40), pick(0, 3), pick(0, 1));
      4: begin                                    // bad HEC
        f = make_rx_frame(pick(18, 120), pick(0, 3), pick(0, 3));
        length = pick(0, 17);
        f.data[length] = f.data[length] ^ (8'd1 << pick(0, 7));
      end
      5, 6: f = make_fair_frame(int'($urandom) & 16'hFFFF, pick(24, 40));
      7: begin                                    // fairness frame cut short or aborted
        f = make_fair_frame(int'($urandom) & 16'hFFFF, 24);
        if (pick(0, 1) == 0) f.cut_kind = CUT_ABORT;
        else while (f.data.size() > 20) void'(f.data.pop_back());
      end
      8: f = make_rx_frame(LENGTH_MAX, pick(0, 3), pick(0, 1));
      9: f = make_rx_frame(24, pick(0, 3), pick(0, 5));
      default: f = random_rx(120);
    endcase
    return f;
  endfunction

  // The core clock stops while fairness frames arrive back to back: the FIFO keeps four rates and loses the rest,
  // and later rates pass as usual. Repeated at each FIFO position.
  task automatic fair_fifo_full();
    drain(50000.0);
    background_reads = 0;
    ring_wait_idle();
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < round; i++) send_rx(make_fair_frame(int'($urandom) & 16'hFFFF, 24), 0);
      drain(20000.0);
      repeat (10) @(negedge core_clk);
      foreach (copy_queue[i]) copy_queue[i].timed = 0;
      fair_interval_valid = 0;
      core_run = 0;
      repeat (4) @(negedge rx_clk);
      fair_rcv_room = 4;
      for (int i = 0; i < pick(5, 8); i++) send_rx(make_fair_frame(int'($urandom) & 16'hFFFF, pick(24, 30)), 0);
      wait_rx_done();
      repeat (40) @(negedge rx_clk);
      fair_rcv_room = -1;
      core_run = 1;
      fair_interval_hold = core_cycle + 4000;
      repeat (100) @(negedge core_clk);
      if (fair_rcv_expect.size() != 0) fail($sformatf("fair_rcv: %0d received rates missing after the core clock restarted", fair_rcv_expect.size()));
      for (int i = 0; i < 3; i++) send_rx(make_fair_frame(int'($urandom) & 16'hFFFF, 24), 0);
      drain(20000.0);
    end
  endtask

  // Every runt length after every kind of frame, back to back or one or two idle bytes apart, each followed by a
  // transit frame whose decision comes while the runt could still be held.
  function automatic rlt_frame leading_frame(input int kind);
    rlt_frame f;
    case (kind)
      5: f = make_fair_frame(int'($urandom) & 16'hFFFF, 24);
      6: begin
        f = make_rx_frame(pick(24, 40), pick(0, 3), 0);
        f.data[3] = f.data[3] ^ 8'h10;
      end
      7: begin
        f = make_rx_frame(pick(24, 40), pick(0, 3), 0);
        f.cut_kind = CUT_ABORT;
      end
      default: f = make_rx_frame(pick(24, 40), pick(0, 3), kind);
    endcase
    return f;
  endfunction

  // Each class comes once in every four lengths, starting from the given offset.
  task automatic runt_sweep(input int class_first, input int class_last);
    for (int offset = class_first; offset <= class_last; offset++) begin
      for (int kind = 0; kind < 8; kind++) begin
        for (int gap = 0; gap < 3; gap++) begin
          for (int length = 1; length <= 23; length++) begin
            rlt_frame f;
            send_rx(leading_frame(kind), 1);
            f = make_rx_frame(length, (offset + length + kind + gap) % 4, pick(0, 1) ? 0 : 3);
            send_rx(f, gap);
            send_rx(make_rx_frame(pick(24, 40), pick(0, 3), 0), gap);
            while (rx_queue.size() > 2) @(negedge rx_clk);
          end
        end
      end
      drain(20000.0);
    end
    drain(50000.0);
  endtask

  // copied runts that end in or next to the decision word, each followed by a copied frame
  task automatic runt_copies();
    for (int length = 17; length <= 23; length++) begin
      for (int gap = 0; gap < 3; gap++) begin
        rlt_frame f;
        f = make_rx_frame(length, pick(0, 3), 1);
        if (pick(0, 2) == 0) f.cut_kind = CUT_ABORT;
        send_rx(f, pick(0, 1));
        send_rx(make_rx_frame(pick(24, 60), pick(0, 3), 1), gap);
      end
    end
    drain(50000.0);
  endtask

  // A read of CORE_COPIED with byte 0 at the first or second ring edge after the last word of a copy still returns
  // the old count. The read is placed from the core edge that shows rcv_last, the edge at which the count changes.
  task automatic copied_count_early(input int trials);
    for (int trial = 0; trial < trials; trial++) begin
      longint first;
      while (ring_lock) @(negedge ring_clk);
      ring_lock = 1;
      ring_wait_idle();
      send_rx(make_rx_frame(pick(24, 60), pick(0, 3), 1), 0);
      do @(negedge core_clk); while (!(rcv_valid === 1'b1 && rcv_last === 1'b1 && rcv_abort === 1'b0));
      first = (ring_clk === 1'b1) ? ring_cycle + 1 : ring_cycle + 2;
      ring_packet_at(first, {OP_READ, 3'd0, 3'd0}, REG_CORE_COPIED, 32'($urandom));
      repeat (20) @(negedge ring_clk);
      ring_cmds.delete();
      ring_lock = 0;
    end
  endtask

  // One copied frame ended at a boundary around its decision word, alone on the line. Frames of 18 to 20 bytes are
  // dropped. Longer ones leave with the abort on the word of the last byte for the end or abort code, and on the word
  // after it with rcv_odd low for an idle.
  task automatic cut_case(input int kind, input int arrived);
    rlt_frame f;
    f = make_rx_frame((kind == CUT_IDLE) ? arrived + pick(1, 8) : arrived, pick(0, 3), 1);
    f.cut_kind = kind;
    case (kind)
      CUT_IDLE: begin
        f.cut_at = arrived;
        cut_name = $sformatf("%0d-byte copied frame cut by an idle after byte %0d", arrived, arrived - 1);
      end
      CUT_ABORT: cut_name = $sformatf("%0d-byte copied frame ended by the abort code", arrived);
      default: cut_name = $sformatf("%0d-byte copied frame ended by the end code", arrived);
    endcase
    cut_frame = f;
    cut_arrived = arrived;
    cut_ends = 0;
    cut_seen.delete();
    cut_abort = kind != CUT_NONE || arrived < LENGTH_MIN;
    cut_odd = 0;
    if (arrived <= 20) begin
      cut_words = 0;
    end else if (kind == CUT_IDLE) begin
      cut_words = arrived / 2 + 1;
    end else begin
      cut_words = (arrived + 1) / 2;
      cut_odd = arrived % 2;
    end

    send_rx(f, pick(1, 3));
    wait_rx_done();
    repeat (60) @(negedge core_clk);
    if (cut_words == 0 && cut_seen.size() > 0) begin
      fail($sformatf("rcv: %s must be dropped, but %0d words left with no rcv_last", cut_name, cut_seen.size()));
    end
    if (cut_words > 0 && cut_ends == 0) begin
      fail($sformatf("rcv: %s did not end on rcv_* (%0d words), expected %0d words with rcv_abort %b", cut_name,
                     cut_seen.size(), cut_words, cut_abort));
    end
    cut_name = "";
  endtask

  // An idle after byte 17 to 22, and the end or abort code on byte 17 to 23. Only the 24-byte frame with the end code
  // counts in CORE_COPIED, and the other 19 count in RX_ABORTS.
  task automatic decision_cuts();
    logic [31:0] copied_before;
    logic [31:0] copied_after;
    logic [31:0] aborts_before;
    logic [31:0] aborts_after;
    wait_rx_done();
    repeat (100) @(negedge core_clk);
    repeat (12) @(negedge ring_clk);
    reg_read(REG_CORE_COPIED, copied_before);
    reg_read(REG_RX_ABORTS, aborts_before);

    for (int arrived = 18; arrived <= 23; arrived++) cut_case(CUT_IDLE, arrived);
    for (int arrived = 18; arrived <= 24; arrived++) cut_case(CUT_NONE, arrived);
    for (int arrived = 18; arrived <= 24; arrived++) cut_case(CUT_ABORT, arrived);

    repeat (12) @(negedge ring_clk);
    reg_read(REG_CORE_COPIED, copied_after);
    reg_read(REG_RX_ABORTS, aborts_after);
    if (16'(copied_after - copied_before) != 16'd1) begin
      fail($sformatf("CORE_COPIED went from %0d to %0d over the decision-word cuts, expected one more", copied_before,
                     copied_after));
    end
    if (16'(aborts_after - aborts_before) != 16'd19) begin
      fail($sformatf("RX_ABORTS went from %0d to %0d over the decision-word cuts, expected 19 more", aborts_before,
                     aborts_after));
    end
  endtask

  task automatic test_receive();
    logic [31:0] word;
    bring_up();
    program_rates();
    runt_copies();
    copied_count_early(12);
    runt_sweep(seed % 4, seed % 4);
    for (int i = 0; i < 80; i++) begin
      send_rx((pick(0, 2) == 0) ? random_rx(100) : odd_rx(), pick(0, 2) == 0 ? pick(0, 2) : 0);
      while (rx_queue.size() > 3) @(negedge rx_clk);
    end
    drain(100000.0);
    read_all_counters();

    reg_write(REG_CORE_CTRL, 32'd0);
    repeat (40) @(negedge ring_clk);
    for (int i = 0; i < 12; i++) send_rx(make_rx_frame(pick(24, 80), pick(0, 3), pick(1, 3)), 0);
    drain(100000.0);
    reg_write(REG_CORE_CTRL, 32'd1);
    repeat (40) @(negedge ring_clk);
    for (int i = 0; i < 30; i++) send_rx(odd_rx(), 0);
    drain(100000.0);
    read_all_counters();

    fair_fifo_full();
    decision_cuts();
  endtask


  // REGISTER RING
  task automatic ring_packet_at(input longint first, input logic [7:0] head, input logic [7:0] address, input logic [31:0] data);
    logic [7:0] packet [6];
    packet = '{head, address, data[31:24], data[23:16], data[15:8], data[7:0]};
    for (int i = 0; i < 6; i++) ring_drive_at[first + i] = {1'b1, packet[i]};
  endtask

  function automatic logic [7:0] random_head(input int kind);
    logic [7:0] head;
    case (kind)
      0: head = {OP_READ, 3'd0, 1'b0, 2'($urandom)};
      1: head = {OP_WRITE, 3'd0, 1'b0, 2'($urandom)};
      2: head = {pick(0, 1) ? OP_READ : OP_WRITE, 3'(pick(1, 7)), 1'b0, 2'($urandom)};
      3: head = {OP_RESPONSE, 3'($urandom), 1'b0, 2'($urandom)};
      default: head = {2'b00, 6'($urandom)};
    endcase
    return head;
  endfunction

  function automatic logic [31:0] random_value(input logic [7:0] address);
    logic [31:0] value;
    value = $urandom;
    if (address == REG_CORE_CTRL) value[0] = 1'b1;
    return value;
  endfunction

  // packets of every kind back to back, and after a command for this node from the seventh clock on
  task automatic ring_mix(input int count);
    int kind;
    int gap;
    bit own_before;
    bit cut_before;
    logic [7:0] head;
    logic [7:0] address;
    own_before = 0;
    cut_before = 0;
    for (int i = 0; i < count; i++) begin
      kind = pick(0, 4);
      head = random_head(kind);
      address = (pick(0, 3) == 0) ? 8'($urandom) : 8'(pick(0, 23));
      // keep the station and the core copy switch as they are
      if (kind == 1 && (address == REG_STATION_LO || address == REG_STATION_HI || address == REG_CORE_CTRL)) address = REG_RATE_B;
      gap = (own_before || cut_before) ? pick(1, 2) : pick(0, 2);
      if (pick(0, 1) == 0) gap = (own_before || cut_before) ? 1 : 0;
      cut_before = 0;
      // Outside the input limits, but its outcome is given: the packet loses its first byte. The rest is kept
      // to addresses below 40h, so it passes as a packet of op 00.
      if (own_before && ring_head_loss && pick(0, 5) == 0) begin
        gap = 0;
        address = 8'(pick(0, 63));
        head = random_head(pick(0, 4));
        kind = 5;
        cut_before = 1;
      end
      ring_packet(head, address, random_value(address), gap);
      own_before = (kind <= 1);
      while (ring_drive.size() > 20) @(negedge ring_clk);
    end
    ring_wait_idle();
  endtask

  task automatic ring_registers();
    logic [31:0] word;
    int status;
    for (int a = 0; a < 256; a++) begin
      if (pick(0, 3) == 0 || a < 8'h20) begin
        reg_access(pick(0, 1), 8'(a), 32'($urandom), status, word);
      end
    end
    foreach (reg_mask[a]) begin
      logic [31:0] value;
      if (a == REG_STATION_LO || a == REG_STATION_HI || a == REG_CORE_CTRL) continue;
      value = $urandom;
      reg_write(8'(a), value);
      reg_read(8'(a), word);
    end
  endtask

  // ring_rst_n low for a few clocks, and a read whose byte 0 is taken at the given edge of the release (edge 1 being
  // the first that samples ring_rst_n high)
  task automatic ring_reset_read(input int clocks, input int at, input int allowed, input logic [7:0] address);
    longint edge_one;
    @(negedge ring_clk);
    #5;
    ring_rst_n = 0;
    ring_drive.delete();
    ring_drive_at.delete();
    edge_one = ring_cycle + 1 + clocks;
    if (at >= 0) begin
      if (at >= 2) ring_allowed_at[edge_one + at - 1] = allowed;
      ring_packet_at(edge_one + at - 1, {OP_READ, 3'd0, 3'd0}, address, 32'($urandom));
    end
    repeat (clocks) @(negedge ring_clk);
    #5;
    ring_rst_n = 1;
    reg_defaults();
    tx_fair_known = 0;
    fair_interval_valid = 0;
    fair_interval_skip = 2;
  endtask

  task automatic ring_release_edges();
    // a command from edge 1 is answered, one from edge 0 is not
    for (int trial = 0; trial < 2; trial++) begin
      ring_wait_idle();
      repeat (40) @(negedge ring_clk);
      ring_reset_read(pick(1, 4), 1 - trial, 0, REG_ID);
      repeat (20) @(negedge ring_clk);
      wait_ready();
    end

    // A transmit register answers 01 with byte 0 at edge 2 and 00 from edge 4 on. At edge 3 it answers 00 only if
    // the eighth tx_clk edge after the rise of ring_rst_n came before edge 3, which is decided once edge 3 is in.
    for (int trial = 0; trial < 3; trial++) begin
      int allowed;
      ring_wait_idle();
      repeat (40) @(negedge ring_clk);
      #(unit() * 13.0);
      case (trial)
        0: allowed = 1 << STATUS_RESET;
        1: allowed = 0;
        default: allowed = 1 << STATUS_OK;
      endcase
      ring_reset_read(pick(1, 4), 2 + trial, allowed, 8'(pick(4, 12)));
      repeat (20) @(negedge ring_clk);
      wait_ready();
    end
  endtask

  // tx edges from the rise of ring_rst_n to ring edge 3, for the read of the release trial at that edge
  real    ring_rise_ns;
  real    tx_edge_before_ns;
  longint ring_rise_tx;

  always @(posedge ring_rst_n) begin
    ring_rise_ns = $realtime;
    ring_rise_tx = tx_cycle;
  end

  always @(posedge tx_clk) tx_edge_before_ns = $realtime;

  function automatic int third_edge_allowed();
    longint edges;
    real eighth_ns;
    edges = tx_cycle - ring_rise_tx;
    eighth_ns = tx_edge_before_ns - real'(edges - 8) * tx_period;
    if (tx_edge_before_ns - tx_period * real'(edges - 1) - ring_rise_ns < 0.5) return (1 << STATUS_OK) | (1 << STATUS_RESET);
    if (edges >= 8 && $realtime - eighth_ns >= 2.5) return 1 << STATUS_OK;
    if (edges < 8 && tx_edge_before_ns + tx_period - $realtime >= 0.5) return 1 << STATUS_RESET;
    if (edges >= 8 && $realtime - eighth_ns <= 0.5) return 1 << STATUS_RESET;
    return (1 << STATUS_OK) | (1 << STATUS_RESET);
  endfunction

  // a ring reset in the middle of an answer and of a passed packet
  task automatic ring_reset_inside();
    for (int trial = 0; trial < 4; trial++) begin
      ring_wait_idle();
      ring_packet(random_head(trial % 2 == 0 ? 0 : 2), 8'(pick(0, 23)), 32'($urandom), 0);
      repeat (pick(2, 6)) @(negedge ring_clk);
      ring_reset_read(pick(1, 3), -1, 0, 8'd0);
      repeat (40) @(negedge ring_clk);
      ring_drive.delete();
      wait_ready();
    end
  endtask

  // The top gates tx_clk, so a ring reset can come while the transmit clock is stopped. Until the clock runs
  // again the transmit domain is not ready, and then it must load the reset values.
  // The even trials load the domain once more, so that the ring reset comes after an odd and after an even number
  // of loads, with the domain's last answer at either level.
  task automatic ring_reset_tx_stopped();
    logic [31:0] word;
    for (int trial = 0; trial < 4; trial++) begin
      ring_wait_idle();
      repeat (10) @(negedge tx_clk);
      tx_run = 0;
      fair_interval_valid = 0;
      repeat (pick(2, 6)) @(negedge ring_clk);
      ring_reset_read(pick(1, 4), -1, 0, 8'd0);
      repeat (8) @(negedge ring_clk);
      reg_read(REG_STATUS, word);
      reg_read(8'(pick(4, 12)), word);
      repeat (pick(1, 8)) @(negedge ring_clk);
      #(unit() * 40.0);
      tx_run = 1;
      repeat (40) @(negedge ring_clk);
      wait_ready();
      for (int a = 4; a <= 12; a++) reg_read(8'(a), word);
      reg_write(REG_RATE_B, 32'($urandom));
      repeat (20) @(negedge ring_clk);
      wait_ready();
      reg_read(REG_RATE_B, word);
      if (trial % 2 == 0) begin
        reg_write(REG_RATE_B, 32'($urandom));
        wait_ready();
      end
    end
  endtask

  task automatic test_ring();
    bring_up();
    tx_fair_known = 1;
    local_fair_expect = 16'hFFFF;
    ring_registers();
    ring_mix(300);
    ring_release_edges();
    ring_reset_inside();
    ring_reset_tx_stopped();
    program_station();
    ring_mix(100);
  endtask


  // RESETS
  // A reset pin falls at a random time and rises between two edges of its clock, at least 1 ns before the next.
  task automatic reset_pulse(input int domain, input real width_ns);
    real period;
    period = (domain == DOMAIN_RX) ? rx_period : (domain == DOMAIN_TX) ? tx_period : core_period;
    if (line_trace) $display("%0t reset pulse of domain %0d for %0.1f ns", $realtime, domain, width_ns);
    case (domain)
      DOMAIN_RX: rx_rst_n = 0;
      DOMAIN_TX: tx_rst_n = 0;
      default: core_rst_n = 0;
    endcase
    #(width_ns);
    case (domain)
      DOMAIN_RX: @(posedge rx_clk);
      DOMAIN_TX: @(posedge tx_clk);
      default: @(posedge core_clk);
    endcase
    #(0.05 + (period - 1.1) * unit());
    case (domain)
      DOMAIN_RX: rx_rst_n = 1;
      DOMAIN_TX: tx_rst_n = 1;
      default: core_rst_n = 1;
    endcase
    if (domain != DOMAIN_RX && core_rst_n === 1'b1 && tx_rst_n === 1'b1) begin
      add_link_up = 1;
      if (credit_watch == 0) watch_grants(domain == DOMAIN_CORE ? 1 : 2);
      credit_watch_width = width_ns;
    end
  endtask

  // The top holds a receive request low for at least one core clock and a core or transmit request for two.
  function automatic real shortest_reset(input int domain);
    return (domain == DOMAIN_RX) ? core_period : 2.0 * core_period;
  endfunction

  function automatic real reset_width(input int domain);
    case (pick(0, 3))
      0: return shortest_reset(domain) + 10.0 * unit();
      1: return 40.0 + 40.0 * unit();
      default: return 100.0 + 3000.0 * unit();
    endcase
  endfunction

  // 1-byte frames on every rx clock across the release: the first one counted fixes the load edge L, which must lie
  // from 6 to 15, with every later one counted and none before it
  task automatic rx_release_edge();
    logic [31:0] frames;
    logic [31:0] aborts;
    longint taken_edge [$];
    int total;
    int first;
    wait_rx_done();
    repeat (20) @(negedge rx_clk);
    rx_rst_n = 0;
    repeat (30) @(negedge rx_clk);
    rx_edge_log.delete();
    rx_edge_logging = 1;
    for (int i = 0; i < 40; i++) begin
      rlt_frame f;
      f = make_rx_frame(1, CLASS_C, 0);
      send_rx(f, 0);
    end
    repeat (8) @(negedge rx_clk);
    @(posedge rx_clk);
    #(rx_period * (0.1 + 0.7 * unit()));
    rx_rst_n = 1;
    wait_rx_done();
    rx_edge_logging = 0;
    repeat (30) @(negedge ring_clk);
    wait_ready();
    repeat (12) @(negedge ring_clk);
    reg_read(REG_RX_FRAMES, frames);
    reg_read(REG_RX_ABORTS, aborts);
    total = rx_edge_log.size();
    if (frames == 0 || frames > total || aborts != frames) begin
      fail($sformatf("receive release: RX_FRAMES %0d, RX_ABORTS %0d after %0d one-byte frames", frames, aborts, total));
      return;
    end
    first = rx_edge_log[total - frames] - rx_rise_cycle;
    if (first < 6 || first > 15) fail($sformatf("receive release: first frame taken at edge %0d, expected 6 to 15", first));
    $display("receive release: first frame taken at edge %0d", first);
    checks++;
  endtask

  // A write to CORE_CTRL or TX_CTRL while its domain is reset between the address byte and the last byte of the
  // command. A write answered 00 must reach the domain after its reload, which the copies and the fairness frames
  // show.
  task automatic write_races(input int trials);
    logic [31:0] value;
    for (int i = 0; i < trials; i++) begin
      int domain;
      logic [7:0] address;
      domain = (i % 2 == 0) ? DOMAIN_CORE : DOMAIN_TX;
      address = (domain == DOMAIN_CORE) ? REG_CORE_CTRL : REG_TX_CTRL;
      value = (domain == DOMAIN_CORE) ? 32'(i / 2 % 2 == 0) : {30'd0, 1'b1, 1'(i / 2 % 2)};
      ring_wait_idle();
      fork
        begin
          int status;
          logic [31:0] answer;
          reg_access(1, address, value, status, answer);
        end
        begin
          while (ring_in_index != 2) @(posedge ring_clk);
          #(170.0 * unit());
          reset_pulse(domain, shortest_reset(domain) + 60.0 * unit());
        end
      join
      repeat (10) @(negedge ring_clk);
      wait_ready();
      repeat (20) @(negedge ring_clk);
      if (domain == DOMAIN_CORE) begin
        for (int k = 0; k < 3; k++) send_rx(make_rx_frame(pick(24, 60), pick(0, 3), 1), 0);
      end else begin
        peer_advertise(int'($urandom) & 16'hFFFF, 0);
      end
      drain(20000.0);
    end
    reg_write(REG_CORE_CTRL, 32'd1);
    reg_write(REG_TX_CTRL, 32'd2);
    repeat (20) @(negedge ring_clk);
    wait_ready();
  endtask

  task automatic reset_storm();
    for (int i = 0; i < 9; i++) begin
      int domain;
      #(3000.0 + 8000.0 * unit());
      domain = (i % 3 == 0) ? DOMAIN_RX : (i % 3 == 1) ? DOMAIN_CORE : DOMAIN_TX;
      reset_pulse(domain, reset_width(domain));
      repeat (40) @(negedge ring_clk);
      wait_ready();
    end
  endtask

  task automatic test_resets();
    bring_up();
    program_rates();
    background_reads = 1;
    fork
      rx_traffic(220, 3, 160);
      add_traffic(110, 200);
      peer_traffic(12, 6000.0);
      ring_background();
      begin
        reset_storm();
        wait_rx_done();
        background_reads = 0;
      end
    join
    drain(100000.0);
    $display("%0t receive release", $realtime);
    rx_release_edge();
    $display("%0t writes and resets", $realtime);
    write_races(24);
    $display("%0t traffic after the resets", $realtime);
    rx_traffic(20, 2, 100);
    add_traffic(20, 200);
    drain(100000.0);
  endtask


  // OUT OF SERVICE
  // Staged add frames that have not started are discarded. A class A frame that is still arriving, or has just
  // arrived, may be on the line through the bypass, and is then cut at the second transmit edge after the first
  // synchronizer flop.
  task automatic oos_set(input bit level);
    oos_req = level;
    if (level) oos_rise_ns = $realtime;
    if (level) begin
      foreach (wire_queue[i]) begin
        rlt_frame f;
        f = wire_queue[i];
        if (f.stream >= STREAM_ADD_A0 && f.stream <= STREAM_ADD_C) begin
          f.may_lose = 1;
          f.may_abort = 1;
          f.cut_elsewhere = 1;
        end
        if (f.stream == STREAM_PTQ && (f.end_ns == 0.0 || $realtime - f.end_ns < 30.0 * rx_period)) begin
          f.oos_cut = 1;
          f.oos_cut_ns = $realtime;
        end
      end
    end
  endtask

  // oos_req toggled at any time while transit and fairness frames come and go, with no add stream
  task automatic oos_toggles(input int count);
    for (int i = 0; i < count; i++) begin
      #(500.0 + 4000.0 * unit());
      oos_set(1);
      #((pick(0, 3) == 0) ? 5.0 + 30.0 * unit() : 50.0 + 3000.0 * unit());
      oos_set(0);
    end
  endtask

  // the top's sequence: add stream stopped, oos_req, tx_idle, resets, restart
  task automatic oos_sequence();
    add_enable = 0;
    for (int r = 0; r < REGIONS; r++) begin
      if (add_current[r] != null) begin
        add_current[r].may_lose = 1;
        add_current[r].may_abort = 1;
        add_current[r].cut_elsewhere = 1;
        add_current[r] = null;
      end
    end
    @(negedge core_clk);
    oos_set(1);
    while (tx_idle !== 1'b1) @(negedge tx_clk);
    repeat (3) @(negedge core_clk);
    rx_rst_n = 0;
    core_rst_n = 0;
    tx_rst_n = 0;
    #(200.0 + 1000.0 * unit());
    @(posedge tx_clk);
    #(tx_period * (0.1 + 0.7 * unit()));
    rx_rst_n = 1;
    core_rst_n = 1;
    tx_rst_n = 1;
    add_link_up = 1;
    #(pick(0, 400) * 1.0);
    oos_set(0);
    add_enable = 1;
    repeat (40) @(negedge ring_clk);
    wait_ready();
  endtask

  task automatic test_oos();
    bring_up();
    program_rates();
    background_reads = 1;
    fork
      rx_traffic(140, 6, 120);
      peer_traffic(16, 4000.0);
      ring_background();
      begin
        oos_toggles(24);
        wait_rx_done();
        background_reads = 0;
      end
    join
    drain(100000.0);
    background_reads = 1;
    fork
      rx_traffic(60, 6, 120);
      add_traffic(60, 200);
      ring_background();
      begin
        for (int i = 0; i < 4; i++) begin
          #(4000.0 + 8000.0 * unit());
          oos_sequence();
        end
        wait_rx_done();
        background_reads = 0;
      end
    join
    drain(100000.0);
  endtask


  // FAIRNESS
  // Six partner rates on consecutive core clocks while a long frame holds the line: four fairness frames follow
  // it and the last two rates are lost.
  task automatic peer_burst();
    rlt_frame f;
    drain(50000.0);
    repeat (60) @(negedge tx_clk);
    f = make_rx_frame(LENGTH_MAX, CLASS_C, 0);
    send_rx(f, 0);
    while (wire_buffer.size() < 40) @(negedge tx_clk);
    @(negedge core_clk);
    for (int i = 0; i < 6; i++) begin
      peer_adv_valid = 1;
      peer_adv_rate = 16'($urandom);
      if (i < 4) begin
        fair_frames_expect.push_back(peer_adv_rate);
        fair_frames_may_lose.push_back(0);
      end
      @(negedge core_clk);
    end
    peer_adv_valid = 0;
    drain(50000.0);
  endtask

  // partner rates at the closest spacing, then TX_FAIR shows the last as the allowed rate (checked with every read
  // of TX_FAIR while the bench knows its value)
  task automatic peer_rates();
    logic [31:0] word;
    for (int i = 0; i < 20; i++) begin
      @(negedge core_clk);
      peer_rcv_valid = 1;
      peer_rcv_rate = 16'($urandom);
      allowed_rate = peer_rcv_rate;
      @(negedge core_clk);
      peer_rcv_valid = 0;
      peer_rcv_rate = 16'($urandom);
    end
    repeat (20) @(negedge ring_clk);
    reg_read(REG_TX_FAIR, word);
  endtask

  // ADD LIMIT AT ITS EDGE
  // Class C adds one at a time, aimed so that a frame ends with the interval's count at or just past the count
  // that closes the add limit. A start at transmit clock t is judged against the plan's rule: the add rate aged
  // with the class C bytes on txd up to t - 3, in its upper 16 bits, must be below the allowed rate. The add rate
  // before each interval comes from the same ageing of the counts on txd. No counted byte may come near an ageing
  // tick, because the bench knows the tick only from fair_adv_valid, to a few clocks.
  localparam int PULSE_LAG    = 2;     // transmit clocks from the tick to fair_adv_valid as sampled here
  localparam int LIMIT_UPDATE = 95;    // first start decided by the limit of the new interval
  localparam int TICK_GUARD   = 8;

  bit     edge_on;
  bit     edge_lost;
  longint edge_tick0;
  longint edge_pulse_tx;
  longint edge_starts [$];
  int     edge_lengths [$];
  int     edge_pending;
  int     edge_judged;
  int     edge_held;         // frames offered with the count at the limit or up to two past it
  logic [15:0] edge_allowed;

  always @(posedge core_clk) begin
    #0.5;
    if (fair_adv_valid === 1'b1) edge_pulse_tx = tx_cycle;
  end

  function automatic longint edge_tick(input int k);
    return edge_tick0 + longint'(k) * advert_clocks();
  endfunction

  function automatic int edge_interval_of(input longint t);
    if (t < edge_tick0) return -1;
    return int'((t - edge_tick0) / advert_clocks());
  endfunction

  // class C bytes on txd in interval k, at clocks up to last
  function automatic longint edge_count(input int k, input longint last);
    longint count;
    longint first;
    longint final_clock;
    count = 0;
    foreach (edge_starts[i]) begin
      first = (edge_starts[i] > edge_tick(k)) ? edge_starts[i] : edge_tick(k) + 1;
      final_clock = edge_starts[i] + edge_lengths[i] - 1;
      if (final_clock > edge_tick(k + 1)) final_clock = edge_tick(k + 1);
      if (final_clock > last) final_clock = last;
      if (final_clock >= first) count += final_clock - first + 1;
    end
    return count;
  endfunction

  function automatic longint edge_sample(input longint count);
    longint fraction;
    fraction = (count <<< 16) / advert_clocks();
    if (fraction > 64'hFFFF) fraction = 64'hFFFF;
    return fraction <<< 8;
  endfunction

  function automatic longint edge_aged(input longint rate, input longint count);
    int age;
    age = reg_value[REG_FAIR_COEF][3:0];
    return rate - (rate >>> age) + (edge_sample(count) >>> age);
  endfunction

  // add rate after the tick of interval k, asked for once that interval has begun; nothing was added before
  // interval 0
  longint edge_rates [int];
  longint edge_thresholds [int];

  function automatic longint edge_rate(input int k);
    if (k <= 0) return 0;
    if (!edge_rates.exists(k)) edge_rates[k] = edge_aged(edge_rate(k - 1), edge_count(k - 1, edge_tick(k)));
    return edge_rates[k];
  endfunction

  function automatic bit edge_closed(input int k, input longint count);
    return 16'(edge_aged(edge_rate(k), count) >>> 8) >= edge_allowed;
  endfunction

  function automatic longint edge_threshold(input int k);
    longint count;
    if (edge_thresholds.exists(k)) return edge_thresholds[k];
    count = 0;
    while (!edge_closed(k, count) && count <= 2 * advert_clocks()) count++;
    edge_thresholds[k] = count;
    return count;
  endfunction

  function automatic void edge_add_seen(input longint start, input int length);
    int k;
    longint count;
    if (!edge_on) return;
    edge_pending--;
    k = edge_interval_of(start);
    edge_starts.push_back(start);
    edge_lengths.push_back(length);
    if (line_trace && k >= 0) $display("%0t edge: start %0d into interval %0d, %0d bytes, count %0d, threshold %0d", $realtime, start - edge_tick(k), k, length, edge_count(k, start - 3), edge_threshold(k));
    if (k < 1 || edge_lost) return;
    if (start - edge_tick(k) >= LIMIT_UPDATE + 8) begin
      count = edge_count(k, start - 3);
      edge_judged++;
      checks++;
      if (edge_closed(k, count)) begin
        fail($sformatf("class C add started %0d clocks into interval %0d with %0d bytes counted, the add limit closes at %0d (allowed %04h, add rate %06h)",
                       start - edge_tick(k), k, count, edge_threshold(k), edge_allowed, edge_rate(k)));
      end
    end
    if (start - edge_tick(k) < TICK_GUARD || edge_tick(k + 1) - (start + length - 1) < TICK_GUARD) edge_lost = 1;
  endfunction

  // Fairness-eligible adds (class C) held to a received rate: their share of the line over many aging intervals. The
  // class is backlogged from the rate's arrival, and the window starts 600 clocks after an aging tick, where no add
  // is on the line once the rate has settled. The tick is taken from fair_adv_valid, whose interval equals the
  // aging interval at the reset INTERVALS.
  localparam int SHARE_INTERVALS = 20;
  localparam int SHARE_LONGEST   = 40;

  function automatic int age_clocks();
    int interval;
    interval = reg_value[REG_INTERVALS][31:16];
    return (interval < 128) ? 128 : interval;
  endfunction

  task automatic add_limit(input int rate, output real share);
    longint start_cycle;
    longint bytes_before;
    longint pulse;
    peer_receive(rate);
    start_cycle = tx_cycle;
    while (tx_cycle < start_cycle + 2000) begin
      if (add_queue.size() < 6) queue_add(make_add_frame(pick(24, SHARE_LONGEST), CLASS_C));
      @(negedge core_clk);
    end
    pulse = edge_pulse_tx;
    while (edge_pulse_tx == pulse || tx_cycle < edge_pulse_tx - PULSE_LAG + 600) begin
      if (add_queue.size() < 6) queue_add(make_add_frame(pick(24, SHARE_LONGEST), CLASS_C));
      @(negedge core_clk);
    end
    bytes_before = add_c_bytes;
    start_cycle = tx_cycle;
    while (tx_cycle < start_cycle + SHARE_INTERVALS * age_clocks()) begin
      if (add_queue.size() < 6) queue_add(make_add_frame(pick(24, SHARE_LONGEST), CLASS_C));
      @(negedge core_clk);
    end
    share = real'(add_c_bytes - bytes_before) / real'(SHARE_INTERVALS * age_clocks());
    drain(100000.0);
  endtask

  // Bounds of that share. With age coefficient k = 2 and interval I, a start is allowed while
  // 3/4 r + 1/4 c / I < a (r the add rate of the interval, c the bytes counted, a the allowed rate), that is while
  // c < T = I (4a - 3r). The last start sees at most T - 1 counted bytes and two uncounted ones, and adds a frame
  // of at most L bytes, so the interval takes n = T + o bytes with 0 <= o <= L + 2, one byte of it for the rounding
  // of T to whole bytes and of the 16-bit compare. The next rate is 3/4 r + 1/4 n / I = a + o / 4I, so one interval
  // after r has fallen below 4a/3 the rate has settled, and n(k) = a I - 3/4 o(k-1) + o(k). Over N intervals the
  // bytes are N a I + o(N) - 3/4 o(0) + 1/4 (o(1) + ... + o(N-1)), between N a I - 3/4 (L + 2) and
  // N a I + (N/4 + 3/4) (L + 2). One frame more or less at each end of the window covers its placement. The rates
  // go from low to high, so each starts below 4a/3 and settles within the warm-up.
  function automatic void share_bounds(input int rate, output real low, output real high);
    real committed;
    real over;
    committed = real'(SHARE_INTERVALS) * real'(rate) / 65536.0 * real'(age_clocks());
    over = real'(SHARE_LONGEST + 2);
    low = (committed - 0.75 * over - SHARE_LONGEST) / real'(SHARE_INTERVALS * age_clocks());
    high = (committed + (real'(SHARE_INTERVALS) / 4.0 + 0.75) * over + SHARE_LONGEST) / real'(SHARE_INTERVALS * age_clocks());
  endfunction

  task automatic add_limit_edge(input int intervals);
    int k;
    longint count;
    longint room;
    int length;
    drain(50000.0);

    // a transmit reset clears the add rate, so the model starts from zero
    reset_pulse(DOMAIN_TX, reset_width(DOMAIN_TX));
    repeat (40) @(negedge ring_clk);
    wait_ready();
    edge_starts.delete();
    edge_lengths.delete();
    edge_rates.delete();
    edge_thresholds.delete();
    edge_pending = 0;
    edge_judged = 0;
    edge_held = 0;
    edge_lost = 0;
    edge_allowed = 16'h3000;
    edge_pulse_tx = -1;
    wait (edge_pulse_tx >= 0);
    edge_tick0 = edge_pulse_tx - PULSE_LAG;
    edge_on = 1;
    while (tx_cycle < edge_tick(0) + 130) @(negedge tx_clk);
    peer_receive(edge_allowed);
    while (tx_cycle < edge_tick(1) + 20) @(negedge tx_clk);

    // The next frame is offered once the last has ended on txd. One that finds the limit closed waits for the
    // next interval. One that may start now must end well before the next tick. Up to twice the intervals are run
    // while too few frames have met the limit.
    while ((edge_interval_of(tx_cycle) < intervals || edge_held < intervals / 2) && edge_interval_of(tx_cycle) < 2 * intervals &&
           !edge_lost && !failed) begin
      @(negedge tx_clk);
      if (edge_pending > 0) continue;
      k = edge_interval_of(tx_cycle);
      if (tx_cycle - edge_tick(k) < 20) continue;
      count = edge_count(k, tx_cycle);
      room = edge_threshold(k) - count;
      if (room <= 0) begin
        if (room >= -2) edge_held++;
        length = pick(24, 40);
      end else begin
        if (room >= 48) length = pick(24, (room - 24 < 120) ? int'(room - 24) : 120);
        else length = int'(room) + pick(-1, 2);
        if (length < 24) length = 24;
        if (tx_cycle + 80 + 2 * length > edge_tick(k + 1) - TICK_GUARD - 8) continue;
      end
      edge_pending++;
      queue_add(make_add_frame(length, CLASS_C));
    end
    while (edge_pending > 0 && !edge_lost && !failed) @(negedge tx_clk);
    edge_on = 0;
    $display("add limit edge: %0d class C starts judged, %0d frames held at the limit", edge_judged, edge_held);
    if (edge_lost) fail("bench timing: a class C add came within a few clocks of an ageing tick");
    if (edge_judged < 2 * intervals || edge_held < intervals / 2) begin
      fail($sformatf("add limit edge: only %0d starts judged and %0d frames held at the limit", edge_judged, edge_held));
    end
    peer_receive(16'hFFFF);
    drain(50000.0);
  endtask

  // OVERLOAD AT ITS BOUNDARY
  // After a transmit reset one class C frame of L bytes in an otherwise quiet interval gives the aged add rate
  // edge_aged(0, L), with no forward bytes, and RATE_A0 makes the unreserved rate exactly equal to it. Add plus
  // forward does not exceed the unreserved rate, so the update after that interval is not congested, the local
  // fair rate stays at the unreserved rate and the next advertisement is 0xFFFF. L is the shortest length whose
  // aged rate ends in twelve zero bits without being a multiple of 2^16 units, so that an error in the lower half
  // of the sum alone crosses the boundary.
  task automatic overload_boundary();
    longint rate;
    longint committed;
    int     length;
    drain(50000.0);
    length = 24;
    rate = edge_aged(0, length);
    while (length < 400 && !(rate % 4096 == 0 && rate % 65536 != 0)) begin
      length++;
      rate = edge_aged(0, length);
    end
    committed = (longint'(1) << 24) - 1 - rate;
    reg_write(REG_RATE_A0, 32'(committed << 8));
    reset_pulse(DOMAIN_TX, reset_width(DOMAIN_TX));
    repeat (40) @(negedge ring_clk);
    wait_ready();

    edge_starts.delete();
    edge_lengths.delete();
    edge_rates.delete();
    edge_thresholds.delete();
    edge_lost = 0;
    edge_allowed = 16'hFFFF;
    edge_pulse_tx = -1;
    wait (edge_pulse_tx >= 0);
    edge_tick0 = edge_pulse_tx - PULSE_LAG;
    edge_on = 1;
    while (tx_cycle < edge_tick(0) + 200) @(negedge tx_clk);
    edge_pending = 1;
    queue_add(make_add_frame(length, CLASS_C));
    while (edge_pending > 0 && !failed) @(negedge tx_clk);
    edge_on = 0;
    if (edge_starts.size() != 1 || edge_starts[0] < edge_tick(0) + TICK_GUARD ||
        edge_starts[0] + length - 1 > edge_tick(1) - TICK_GUARD) begin
      fail("bench timing: the class C frame of the overload boundary left its interval");
    end

    // the advertisement after the next tick carries the update of this interval
    repeat (2) @(posedge fair_adv_valid);
    @(negedge core_clk);
    checks++;
    if (fair_adv_rate !== 16'hFFFF) begin
      fail($sformatf("fair_adv_rate %04h after an add rate of %06h equal to the unreserved rate, expected ffff",
                     fair_adv_rate, rate));
    end
  endtask

  // Class A transit back to back while partner rates come in bursts, so the PTQ stores frames that lose to
  // fairness frames and reads them while new ones are written.
  task automatic ptq_stress();
    fork
      for (int i = 0; i < 60; i++) begin
        send_rx(make_rx_frame(pick(24, 160), pick(2, 3), 0), 0);
        while (rx_queue.size() > 3) @(negedge rx_clk);
      end
      for (int i = 0; i < 10; i++) begin
        #(500.0 + 1500.0 * unit());
        for (int k = 0; k < pick(1, 4); k++) peer_advertise(int'($urandom) & 16'hFFFF, 0);
      end
    join
    drain(50000.0);
  endtask

  // The fairness frame carries the inverse of TX_CTRL.ringlet_id, and a disabled fairness reads an allowed rate of
  // 0xFFFF with adds not limited.
  task automatic ringlet_id_and_enable();
    logic [31:0] word;
    reg_write(REG_TX_CTRL, 32'h3);
    repeat (20) @(negedge ring_clk);
    wait_ready();
    peer_advertise(int'($urandom) & 16'hFFFF, 0);
    drain(20000.0);
    peer_receive(16'h1000);
    reg_write(REG_TX_CTRL, 32'h0);
    allowed_rate = 16'hFFFF;
    repeat (20) @(negedge ring_clk);
    wait_ready();
    peer_advertise(int'($urandom) & 16'hFFFF, 0);
    drain(20000.0);
    repeat (20) @(negedge ring_clk);
    reg_read(REG_TX_FAIR, word);
    if (word[31:16] != 16'hFFFF) fail($sformatf("TX_FAIR allowed rate %04h with fairness disabled, expected ffff", word[31:16]));
    reg_write(REG_TX_CTRL, 32'h2);
    repeat (20) @(negedge ring_clk);
    wait_ready();
    allowed_rate = 16'hFFFF;
    peer_receive(16'hFFFF);
  endtask

  task automatic test_fairness();
    logic [31:0] word;
    real share;
    bring_up();
    program_rates();

    // nothing congests the station until the bursts, so the advertised rate is the full line
    fair_adv_expect = 16'hFFFF;
    repeat (3) @(posedge fair_adv_valid);
    tx_fair_known = 1;
    local_fair_expect = 16'hBFFF;
    latency_probes();
    peer_rates();
    foreach (add_limit_rates[i]) begin
      real low;
      real high;
      add_limit(add_limit_rates[i], share);
      share_bounds(add_limit_rates[i], low, high);
      $display("add limit %04h: class C share %0.4f, %0.4f to %0.4f allowed", add_limit_rates[i], share, low, high);
      if (share < low || share > high) begin
        fail($sformatf("class C adds took %0.4f of the line under an allowed rate of %04h, expected %0.4f to %0.4f", share,
                       add_limit_rates[i], low, high));
      end
      checks++;
    end
    ringlet_id_and_enable();
    read_all_counters();

    fair_adv_expect = -1;
    tx_fair_known = 0;
    peer_burst();
    peer_burst();
    ptq_stress();
    add_limit_edge(10);
    overload_boundary();
  endtask

  // A0 UNDER A HELD A1
  // Classes A0, A1, B and C are all backlogged on the add stream. A1 is held first by its own shaper at 1/8 of the
  // line, then by a full STQ, and A0 must still send its committed bytes in every window.
  localparam int SHAPER_FRACTION = 6;      // F = RATE_WIDTH - 18 at the partition's width of 24
  localparam int MIX_LOW         = 256;    // SHAPER_LIMITS of this test
  localparam int MIX_HIGH        = 512;
  localparam int A0_LONGEST      = 128;
  localparam int A1_LONGEST      = 256;
  localparam int OTHER_LONGEST   = 600;    // B and C adds, and STQ transit
  localparam int MIX_STQ_HIGH    = 32;
  localparam int MIX_STQ_FULL    = 48;
  localparam int MIX_WINDOW      = 8000;
  localparam int MIX_STEP        = 2000;

  int    a0_least_permille;
  string a0_miss;
  string a1_miss;
  bit    stq_fill_on;
  int    stq_least;                // fewest STQ words read while A1 was to be held by the STQ
  bit    stq_watch_on;

  function automatic int class_waiting(input int sc);
    int count;
    count = 0;
    foreach (add_queue[i]) if (add_queue[i].sc == sc) count++;
    return count;
  endfunction

  // bytes of class sc on txd at transmit clocks first to last - 1
  function automatic longint mix_sent(input int sc, input longint first, input longint last);
    longint total;
    longint from;
    longint to;
    total = 0;
    foreach (mix_first[i]) begin
      if (mix_class[i] != sc) continue;
      from = (mix_first[i] > first) ? mix_first[i] : first;
      to = (mix_first[i] + mix_length[i] < last) ? mix_first[i] + mix_length[i] : last;
      if (to > from) total += to - from;
    end
    return total;
  endfunction

  // credit steps of 2^-F byte that a shaper earns each transmit clock: the rate rounded up
  function automatic longint shaper_steps(input logic [31:0] rate);
    return ((longint'(rate) <<< SHAPER_FRACTION) + (longint'(1) <<< 32) - 1) >>> 32;
  endfunction

  task automatic mix_feed(input longint until_cycle);
    while (tx_cycle < until_cycle && !failed) begin
      if (class_waiting(CLASS_A0) < 2) queue_add(make_add_frame(pick(64, A0_LONGEST), CLASS_A0));
      if (class_waiting(CLASS_A1) < 2) queue_add(make_add_frame(pick(64, A1_LONGEST), CLASS_A1));
      if (class_waiting(CLASS_B) < 2) queue_add(make_add_frame(pick(24, OTHER_LONGEST), CLASS_B));
      if (class_waiting(CLASS_C) < 2) queue_add(make_add_frame(pick(24, OTHER_LONGEST), CLASS_C));
      @(negedge core_clk);
    end
  endtask

  // class B and C transit frames back to back, more than D lets the STQ send
  task automatic stq_fill();
    while (stq_fill_on && !failed) begin
      send_rx(make_rx_frame(pick(200, OTHER_LONGEST), pick(CLASS_C, CLASS_B), 0), 1);
      while (rx_queue.size() > 1) @(negedge rx_clk);
    end
  endtask

  task automatic stq_watch();
    logic [31:0] word;
    while (stq_watch_on && !failed) begin
      reg_read(REG_TX_STQ_WORDS, word);
      if (word[9:0] < stq_least) stq_least = word[9:0];
      repeat (20) @(negedge ring_clk);
    end
  endtask

  // Committed A0 bytes of a window of T transmit clocks. RATE_A0 rounds up to c credit steps of 2^-F byte a clock, so
  // the shaper earns c x T / 2^F bytes in the window. A backlogged A0 frame starts whenever the credit is at the low
  // limit or above, so once A0 has started the credit never falls below Lo - L (L the longest A0 frame) and never
  // rises above Hi. A0 waits at most for one frame on the line, which earns it less than Hi - Lo, so the cap takes
  // nothing. The bytes sent are the earnings less the rise of the credit, at least c x T / 2^F - (Hi - Lo + L). A1
  // sends at most its own earnings plus the fall of its credit, c1 x T / 2^F + Hi - Lo + L1.
  task automatic mix_windows(input string phase, input longint first, input longint last);
    longint committed;
    longint a1_most;
    longint a0;
    longint a1;
    int     permille;
    committed = ((shaper_steps(reg_value[REG_RATE_A0]) * MIX_WINDOW) >>> SHAPER_FRACTION) - (MIX_HIGH - MIX_LOW + A0_LONGEST);
    a1_most = ((shaper_steps(reg_value[REG_RATE_A1]) * MIX_WINDOW + (1 << SHAPER_FRACTION) - 1) >>> SHAPER_FRACTION) +
              (MIX_HIGH - MIX_LOW + A1_LONGEST);
    for (longint start = first; start + MIX_WINDOW <= last; start += MIX_STEP) begin
      a0 = mix_sent(CLASS_A0, start, start + MIX_WINDOW);
      a1 = mix_sent(CLASS_A1, start, start + MIX_WINDOW);
      permille = int'(a0 * 1000 / committed);
      $display("a0 held, %s: tx clocks %0d to %0d: A0 %0d bytes of %0d committed (%0d per 1000), A1 %0d of at most %0d, B %0d, C %0d",
               phase, start - first, start - first + MIX_WINDOW, a0, committed, permille, a1, a1_most,
               mix_sent(CLASS_B, start, start + MIX_WINDOW), mix_sent(CLASS_C, start, start + MIX_WINDOW));
      if (permille < a0_least_permille) a0_least_permille = permille;
      if (a0 < committed && a0_miss == "") begin
        a0_miss = $sformatf("A0 sent %0d bytes in %0d tx clocks from clock %0d, %s, against %0d committed", a0, MIX_WINDOW,
                            start - first, phase, committed);
      end
      if (a1 > a1_most && a1_miss == "") begin
        a1_miss = $sformatf("A1 sent %0d bytes in %0d tx clocks from clock %0d, %s, above its %0d", a1, MIX_WINDOW,
                            start - first, phase, a1_most);
      end
      checks++;
    end
  endtask

  task automatic test_a0_held();
    longint phase_start;
    bring_up();

    // the limits go first, so that no credit has earned above the new high limit
    reg_write(REG_SHAPER_LIMITS, {16'(MIX_HIGH), 16'(MIX_LOW)});
    reg_write(REG_RATE_A0, 32'h4000_0000);
    reg_write(REG_RATE_A1, 32'h2000_0000);
    reg_write(REG_RATE_B, 32'h1000_0000);
    reg_write(REG_STQ_LOW_MED, {7'd0, 9'd24, 7'd0, 9'd16});
    reg_write(REG_STQ_HIGH_FULL, {7'd0, 9'(MIX_STQ_FULL), 7'd0, 9'(MIX_STQ_HIGH)});
    repeat (30) @(negedge ring_clk);
    wait_ready();
    a0_least_permille = 1 << 30;
    a0_miss = "";
    a1_miss = "";
    mix_on = 1;

    // A1 held by its own shaper while B and C fill the line
    phase_start = tx_cycle;
    mix_feed(phase_start + 2000 + 16000 + 1000);
    mix_windows("A1 held by its shaper", phase_start + 2000, phase_start + 2000 + 16000);

    // A1 held by downstream congestion: B and C transit fill the STQ past full, and D lets it drain at 3/4 of the
    // line. D cannot hold A1, so the full STQ does.
    phase_start = tx_cycle;
    stq_fill_on = 1;
    stq_least = 1 << 30;
    fork
      stq_fill();
      begin
        mix_feed(phase_start + 3000);
        stq_watch_on = 1;
        fork
          stq_watch();
        join_none
        mix_feed(phase_start + 3000 + 12000);
        stq_watch_on = 0;
        mix_feed(phase_start + 3000 + 12000 + 1000);
        stq_fill_on = 0;
      end
    join
    $display("a0 held, A1 held by a full STQ: TX_STQ_WORDS read %0d at least, full at %0d", stq_least, MIX_STQ_FULL);
    if (stq_least < MIX_STQ_FULL) fail($sformatf("bench: the STQ fell to %0d words, below full, while it was to hold A1", stq_least));
    mix_windows("A1 held by a full STQ", phase_start + 3000, phase_start + 3000 + 12000);
    mix_on = 0;
    $display("FIGURE a0_committed_permille %0d", a0_least_permille);
    if (a0_miss != "") fail(a0_miss);
    if (a1_miss != "") fail(a1_miss);
    drain(200000.0);
  endtask

  // THE LINE'S REGION
  // A long frame of one region is on the line while every other region's frames arrive at once. The bench sends
  // their words one a core clock within their credits, the line's region first, and the line's region must never
  // run dry.
  int line_watch;                 // region whose long frame is being sent, -1 none
  int line_passed;                // words of other regions sent while it held a credit and had words to send
  int line_other_pulses;          // add_credit pulses of other regions while its frame was on txd

  always @(negedge core_clk) begin
    if (line_watch >= 0 && wire_buffer.size() > 0) begin
      for (int r = 0; r < REGIONS; r++) if (r != line_watch && add_credit[r] === 1'b1) line_other_pulses++;
    end
  end

  function automatic int class_of_region(input int region);
    return 3 - region;
  endfunction

  task automatic line_round(input int region);
    rlt_frame f;
    int others_before;
    int others_during;
    int aborts_before;
    drain(50000.0);
    repeat (20) @(negedge tx_clk);
    aborts_before = wire_aborts;
    f = make_add_frame(LENGTH_MAX, class_of_region(region));
    queue_add(f);
    while (wire_buffer.size() == 0 && !failed) @(negedge core_clk);
    line_watch = region;
    line_passed = 0;
    line_other_pulses = 0;
    others_before = 0;
    for (int r = 0; r < REGIONS; r++) if (r != region) others_before += words_sent[r];
    for (int sc = CLASS_A0; sc >= CLASS_C; sc--) begin
      if (region_of(sc) == region) continue;
      for (int i = 0; i < 2; i++) queue_add(make_add_frame(pick(LENGTH_MAX / 2, LENGTH_MAX), sc));
    end
    while (!f.seen_wire && !failed) @(negedge core_clk);
    others_during = -others_before;
    for (int r = 0; r < REGIONS; r++) if (r != region) others_during += words_sent[r];
    line_watch = -1;
    drain(100000.0);
    $display("line region %0d: %0d-byte frame, %0d words of other regions sent during it, %0d of them while it held a credit, %0d credit pulses of other regions, %0d aborts",
             region, LENGTH_MAX, others_during, line_passed, line_other_pulses, wire_aborts - aborts_before);
    checks++;
  endtask

  task automatic test_line_region();
    bring_up();
    program_rates();
    for (int region = 0; region < REGIONS; region++) line_round(region);
  endtask

  task automatic run_test();
    case (test_name)
      "traffic": test_traffic();
      "receive": test_receive();
      "ring": test_ring();
      "resets": test_resets();
      "oos": test_oos();
      "fairness": test_fairness();
      "a0_held": test_a0_held();
      "line_region": test_line_region();
      "runts": begin bring_up(); program_rates(); runt_sweep(0, 3); end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin : main
    bytes_t check;
    foreach (counters[i]) counters[i] = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
    void'($urandom(seed));
    ring_trace = $test$plusargs("trace_ring");
    ring_head_loss = $test$plusargs("ring_head_loss");
    line_trace = $test$plusargs("trace_line");
    tx_period = 12.86;
    rx_period = 12.86;
    ring_period = 40.0;
    watchdog_ns = 4000000.0;
    ready_margin_ns = 1500.0;
    core_run = 1;
    tx_run = 1;
    rx_run = 1;
    next_tag = 32'h1000_0000 + 32'(seed) * 32'h0010_0000;
    rx_counts_exact = 1;
    add_enable = 1;
    add_spacing = 0;
    line_watch = -1;
    fair_adv_expect = -1;
    fair_rcv_room = -1;
    allowed_rate = 16'hFFFF;
    test_mode = 0;
    scan_en = 0;
    scan_in = 4'd0;
    peer_adv_valid = 0;
    peer_adv_rate = 0;
    peer_rcv_valid = 0;
    peer_rcv_rate = 0;
    rx_rst_n = 0;
    core_rst_n = 0;
    tx_rst_n = 0;
    ring_rst_n = 0;
    oos_req = 0;
    rx_in_reset = 1;
    core_in_reset = 1;
    tx_in_reset = 1;
    reg_defaults();

    check = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (crc16(check, 9) != 16'h29B1) fail("bench HEC function is wrong");

    $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period);
    run_test();

    // +then_seed=N runs the test once more from a fresh bring-up, as a run of seed N would, without ring head loss
    if ($value$plusargs("then_seed=%d", seed)) begin
      drain(200000.0);
      @(negedge ring_clk);
      #5;
      void'($urandom(seed));
      ring_head_loss = 0;
      rx_counts_exact = 1;
      reg_defaults();
      $display("test %s, seed %0d", test_name, seed);
      run_test();
    end
    finish_run();
  end

endmodule
