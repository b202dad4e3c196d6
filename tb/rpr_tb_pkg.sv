`timescale 1ns/1ps

package rpr_tb_pkg;

  // LINE CODES
  localparam logic [1:0] LINE_IDLE  = 2'b00;
  localparam logic [1:0] LINE_DATA  = 2'b01;
  localparam logic [1:0] LINE_LAST  = 2'b10;
  localparam logic [1:0] LINE_ABORT = 2'b11;

  // HEADER FIELDS
  localparam int HEADER_BYTES = 18;
  localparam int LENGTH_MIN   = 24;
  localparam int LENGTH_MAX   = 1616;

  localparam int TYPE_FAIRNESS = 2;
  localparam int TYPE_DATA     = 3;

  localparam int CLASS_C  = 0;
  localparam int CLASS_B  = 1;
  localparam int CLASS_A1 = 2;
  localparam int CLASS_A0 = 3;

  // PARTITION REGISTERS
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_STATUS        = 8'h01;
  localparam logic [7:0] REG_STATION_LO    = 8'h02;
  localparam logic [7:0] REG_STATION_HI    = 8'h03;
  localparam logic [7:0] REG_TX_CTRL       = 8'h04;
  localparam logic [7:0] REG_STQ_LOW_MED   = 8'h05;
  localparam logic [7:0] REG_STQ_HIGH_FULL = 8'h06;
  localparam logic [7:0] REG_RATE_A0       = 8'h07;
  localparam logic [7:0] REG_RATE_A1       = 8'h08;
  localparam logic [7:0] REG_RATE_B        = 8'h09;
  localparam logic [7:0] REG_FAIR_COEF     = 8'h0A;
  localparam logic [7:0] REG_INTERVALS     = 8'h0B;
  localparam logic [7:0] REG_SHAPER_LIMITS = 8'h0C;
  localparam logic [7:0] REG_CORE_CTRL     = 8'h0D;
  localparam logic [7:0] REG_RX_FRAMES     = 8'h10;
  localparam logic [7:0] REG_RX_HEC_ERRORS = 8'h11;
  localparam logic [7:0] REG_RX_TTL        = 8'h12;
  localparam logic [7:0] REG_RX_ABORTS     = 8'h13;
  localparam logic [7:0] REG_TX_FAIR       = 8'h14;
  localparam logic [7:0] REG_TX_STQ_WORDS  = 8'h15;
  localparam logic [7:0] REG_TX_FRAMES     = 8'h16;
  localparam logic [7:0] REG_CORE_COPIED   = 8'h17;

  // TOP REGISTERS
  localparam logic [7:0] REG_TOP_ID        = 8'h00;
  localparam logic [7:0] REG_OOS_REQ       = 8'h01;
  localparam logic [7:0] REG_OOS_STATUS    = 8'h02;
  localparam logic [7:0] REG_SOFT_RESET    = 8'h03;
  localparam logic [7:0] REG_REGION        = 8'h04;   // plus ringlet
  localparam logic [7:0] REG_MAX_LEN_AB    = 8'h08;
  localparam logic [7:0] REG_MAX_LEN_C     = 8'h09;
  localparam logic [7:0] REG_MAX_LEN_A1    = 8'h0A;
  localparam logic [7:0] REG_ADD_DISCARDS  = 8'h10;   // plus ringlet
  localparam logic [7:0] REG_RCV_DROPS     = 8'h14;   // plus ringlet

  localparam int NODE_TOP = 4;

  // RING STATUS CODES
  localparam int STATUS_OK      = 0;
  localparam int STATUS_RESET   = 1;
  localparam int STATUS_TIMEOUT = 2;
  localparam int STATUS_NOREG   = 3;

  // ORDER GROUPS ON THE WIRE AND AT THE CLIENT
  localparam int STREAM_PTQ   = 0;
  localparam int STREAM_STQ   = 1;
  localparam int STREAM_ADD_A0 = 2;
  localparam int STREAM_ADD_A1 = 3;
  localparam int STREAM_ADD_B  = 4;
  localparam int STREAM_ADD_C  = 5;
  localparam int STREAM_COPY   = 6;
  localparam int STREAMS       = 7;

  // ADD REGIONS
  localparam int REGION_A0 = 0;
  localparam int REGION_A1 = 1;
  localparam int REGION_B  = 2;
  localparam int REGION_C  = 3;
  localparam int REGIONS   = 4;

  // RECEIVE ERRORS
  localparam int CUT_NONE  = 0;
  localparam int CUT_ABORT = 1;   // abort code on the last byte
  localparam int CUT_IDLE  = 2;   // idle inside the frame

  typedef byte unsigned bytes_t[$];

  // HEC over the first count bytes, MSB first
  function automatic logic [15:0] crc16(input bytes_t data, input int count);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {data[i], 8'h00};
      for (int b = 0; b < 8; b++) begin
        if (crc[15]) begin
          crc = {crc[14:0], 1'b0} ^ 16'h1021;
        end else begin
          crc = {crc[14:0], 1'b0};
        end
      end
    end
    return crc;
  endfunction

  function automatic void seal_header(ref bytes_t data);
    logic [15:0] hec;
    hec = crc16(data, 16);
    data[16] = hec[15:8];
    data[17] = hec[7:0];
  endfunction

  function automatic logic [47:0] header_da(input bytes_t data);
    return {data[2], data[3], data[4], data[5], data[6], data[7]};
  endfunction

  function automatic logic [47:0] header_sa(input bytes_t data);
    return {data[8], data[9], data[10], data[11], data[12], data[13]};
  endfunction

  function automatic int unsigned payload_tag(input bytes_t data);
    if (data.size() < 22) return 0;
    return {data[18], data[19], data[20], data[21]};
  endfunction

  function automatic logic [7:0] control_byte(input int ri, input int fe, input int ft, input int sc, input int we);
    logic [7:0] brc;
    brc = {ri[0], fe[0], ft[1:0], sc[1:0], we[0], 1'b0};
    brc[0] = ^brc[7:1];
    return brc;
  endfunction

  // Each add region keeps its own order. A0 and A1 have regions of their own, so their frames may pass each other.
  function automatic int stream_of_class(input int sc, input bit add);
    if (!add) return (sc >= CLASS_A1) ? STREAM_PTQ : STREAM_STQ;
    return STREAM_ADD_A0 + (3 - sc);
  endfunction

  // region r of a class, r = 3 - sc
  function automatic int region_of_class(input int sc);
    return 3 - sc;
  endfunction

  function automatic int class_of_region(input int r);
    return 3 - r;
  endfunction

  // words of a region that a frame of length bytes takes, a length word and the data
  function automatic int frame_words(input int length);
    return (length + 7) / 8 + 1;
  endfunction

  // ONE FRAME AND WHAT IS EXPECTED OF IT
  class tb_frame;
    bytes_t      data;             // as driven at rxd or s_axis
    bytes_t      wire_data;        // expected at txd
    int unsigned tag;
    int          ringlet;
    int          stream;
    int          seq;
    int          copy_seq;
    int          sc;               // client class (tuser)
    bit          from_client;
    bit          to_wire;
    bit          to_client;
    bit          may_cut;          // decided transit, then ended badly: may end on the wire with the abort code
    bit          wire_cut;         // cut or aborted on the wire
    int          wire_cut_bytes;   // bytes on the wire up to the cut
    bit          may_lose;
    bit          copy_may_lose;    // the copy alone may be lost
    bit          seen_wire;
    bit          seen_client;
    bit          started;
    bit          down_at_start;
    bit          sent_with_send;   // client: s_axis_send was 1 at its first beat
    int          gap;              // idle bytes ahead of the frame at rxd
    real         start_after_ns;   // rxd: first byte not before this time
    int          cut_at;           // bytes before the cut, for CUT_ABORT and CUT_IDLE
    int          cut_kind;
    real         first_in_ns;      // rx edge that captures byte 0
    real         last_in_ns;
    bit          latency_probe;
    int          loss_event;
    bit          accepted;         // client: first beat taken
    bit          discarded;        // counted as discarded, must never reach the wire
    int          duplicates;
    real         wire_ns;          // last byte on txd

    function new();
      tag = 0;
      ringlet = 0;
      stream = 0;
      seq = 0;
      copy_seq = 0;
      sc = 0;
      from_client = 0;
      to_wire = 0;
      to_client = 0;
      may_cut = 0;
      wire_cut = 0;
      wire_cut_bytes = 0;
      may_lose = 0;
      copy_may_lose = 0;
      seen_wire = 0;
      seen_client = 0;
      started = 0;
      down_at_start = 0;
      sent_with_send = 0;
      gap = 0;
      start_after_ns = 0.0;
      cut_at = -1;
      cut_kind = CUT_NONE;
      first_in_ns = 0.0;
      last_in_ns = 0.0;
      latency_probe = 0;
      loss_event = 0;
      accepted = 0;
      discarded = 0;
      duplicates = 0;
      wire_ns = 0.0;
    endfunction
  endclass

  // ONE CLOCK STOP OR OUT-OF-SERVICE CYCLE
  class tb_restart;
    int    ringlet;
    string clock;                  // rx or core_tx
    real   phase_ns;
    real   stop_ns;
    real   restart_ns;
  endclass

  // RECEIVED FRAME KINDS
  localparam int KIND_TRANSIT = 0;
  localparam int KIND_COPY    = 1;   // da is this station
  localparam int KIND_STRIP   = 2;   // sa is this station
  localparam int KIND_GROUP   = 3;   // group da: copy and transit
  localparam int KIND_FAIR    = 4;   // fairness frame from the neighbour

  // SCOREBOARD
  class tb_board;

    string       test_name;
    int unsigned seed_state;
    bit          failed;
    tb_frame     frame_by_tag [int unsigned];
    int unsigned next_tag;
    int          next_seq [4][STREAMS];
    int          last_seq [4][STREAMS];
    tb_frame     rx_queue [4][$];
    tb_frame     client_queue [4][$];
    tb_frame     client_urgent [$];
    logic [47:0] station [4];
    logic [47:0] station_old [4];
    bit          ringlet_id [4];
    bit          fair_relaxed [4];      // ri and sa of fairness frames may still be the old ones
    bit          rate_full [4];         // the partner advertises the full rate, so fairness frames carry 0xFFFF
    bit          copy_enable [4];
    int          abort_ok [4];            // an aborted frame on this wire is allowed
    int          cut_ok [4];              // idle inside a frame on this wire is allowed
    longint      wire_class_bytes [4][4];
    longint      wire_add_bytes [4];
    int          wire_fair_frames [4];
    int          wire_abort_frames [4];
    logic [15:0] wire_fair_rate [4];
    real         wire_last_fair_end_ns [4];
    bit          latency_on;
    bit          trace;
    real         wire_last_end_ns [4];
    real         latency_max;
    int          latency_count;
    int          loss_events;
    int          ringlet_event [4];     // latest reset event of each ringlet
    real         tx_period;
    real         rx_nominal;
    bit          defer_duplicates;      // count duplicates for the restart report instead of stopping at once
    int          duplicate_total;

    // RANDOM NUMBERS
    function int unsigned random32();
      seed_state = seed_state ^ (seed_state << 13);
      seed_state = seed_state ^ (seed_state >> 17);
      seed_state = seed_state ^ (seed_state << 5);
      return seed_state;
    endfunction

    function int random_range(input int low, input int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    function real random_unit();
      return real'(random32()) / 4294967296.0;
    endfunction

    // FAILURE
    function void fail(input string reason);
      if (failed) return;
      failed = 1;
      $display("BENCH FAIL %s (at %0.1f ns, test %s)", reason, $realtime, test_name);
      $finish;
    endfunction

    // FRAME MAKING
    function logic [47:0] other_station(input int n);
      logic [47:0] address;
      do begin
        address = {random32()[15:0], random32()} & ~48'h0100_0000_0000;
      end while (address == station[n] || address == station_old[n]);
      return address;
    endfunction

    function void fill_frame(tb_frame f, input int length, input logic [7:0] ttl, input logic [7:0] brc,
                                       input logic [47:0] da, input logic [47:0] sa);
      logic [31:0] tag;
      f.data.delete();
      f.data.push_back(ttl);
      f.data.push_back(brc);
      for (int i = 5; i >= 0; i--) f.data.push_back(da[8*i +: 8]);
      for (int i = 5; i >= 0; i--) f.data.push_back(sa[8*i +: 8]);
      f.data.push_back(8'hFF);
      f.data.push_back(8'h00);
      f.data.push_back(8'h00);
      f.data.push_back(8'h00);
      tag = f.tag;
      for (int i = 3; i >= 0; i--) f.data.push_back(tag[8*i +: 8]);
      while (f.data.size() < length) f.data.push_back(random32()[7:0]);
      while (f.data.size() > length) void'(f.data.pop_back());
      if (length >= 18) begin
        seal_header(f.data);
      end
    endfunction

    function tb_frame make_rx_frame(input int n, input int length, input int kind, input int sc);
      tb_frame f;
      logic [47:0] da;
      logic [47:0] sa;
      logic [7:0]  ttl;
      f = new();
      next_tag++;
      f.tag = next_tag;
      f.ringlet = n;
      f.sc = sc;
      da = other_station(n);
      sa = other_station(n);
      ttl = 8'(random_range(2, 255));
      case (kind)
        KIND_COPY:  da = station[n];
        KIND_STRIP: sa = station[n];
        KIND_GROUP: da = da | 48'h0100_0000_0000;
        default: ;
      endcase
      fill_frame(f, length, ttl, control_byte(0, 1, TYPE_DATA, sc, 0), da, sa);
      return f;
    endfunction

    function tb_frame make_fair_frame(input int n, input logic [15:0] rate);
      tb_frame f;
      f = new();
      f.ringlet = n;
      f.data.delete();
      f.data.push_back(8'd1);
      f.data.push_back(control_byte(0, 0, TYPE_FAIRNESS, CLASS_A0, 0));
      for (int i = 0; i < 6; i++) f.data.push_back(8'hFF);
      begin
        logic [47:0] sa;
        sa = other_station(n);
        for (int i = 5; i >= 0; i--) f.data.push_back(sa[8*i +: 8]);
      end
      f.data.push_back(8'd1);
      f.data.push_back(8'd0);
      f.data.push_back(8'd0);
      f.data.push_back(8'd0);
      f.data.push_back(rate[15:8]);
      f.data.push_back(rate[7:0]);
      for (int i = 0; i < 4; i++) f.data.push_back(8'd0);
      seal_header(f.data);
      return f;
    endfunction

    // EXPECTED OUTCOME OF A RECEIVED FRAME
    // A frame gets its decision at byte 17. One that ends badly after a transit decision is not due on the wire,
    // but it may have started there, so its wire bytes are kept to identify a frame cut on the wire.
    function void classify_rx(tb_frame f);
      int          n;
      int          length;
      int          reach;
      bit          whole;
      logic [47:0] da;
      logic [47:0] sa;
      logic [15:0] hec;
      n = f.ringlet;
      length = f.data.size();
      f.to_wire = 0;
      f.to_client = 0;
      f.may_cut = 0;
      f.wire_data.delete();
      reach = (f.cut_kind == CUT_IDLE) ? f.cut_at : length;
      whole = (f.cut_kind == CUT_NONE) && length >= LENGTH_MIN && length <= LENGTH_MAX;
      if (reach < HEADER_BYTES) return;
      hec = crc16(f.data, 16);
      if (hec != {f.data[16], f.data[17]}) return;
      if (f.data[1][5:4] == TYPE_FAIRNESS) return;
      da = header_da(f.data);
      sa = header_sa(f.data);
      if (sa == station[n]) return;
      if (da == station[n]) begin
        f.to_client = whole && copy_enable[n];
        return;
      end
      if (da[40]) f.to_client = whole && copy_enable[n];
      if (f.data[0] > 1) begin
        f.to_wire = whole;
        f.may_cut = !whole;
        f.wire_data = f.data;
        f.wire_data[0] = f.data[0] - 1;
        seal_header(f.wire_data);
      end
    endfunction

    function void register_frame(tb_frame f);
      if (f.tag != 0) frame_by_tag[f.tag] = f;
    endfunction

    function void inject_rx(tb_frame f);
      int n;
      n = f.ringlet;
      classify_rx(f);
      f.stream = stream_of_class(int'(f.data.size() > 1 ? f.data[1][3:2] : 0), 0);
      if (f.to_wire) begin
        f.seq = next_seq[n][f.stream];
        next_seq[n][f.stream]++;
      end
      if (f.to_client) begin
        f.copy_seq = next_seq[n][STREAM_COPY];
        next_seq[n][STREAM_COPY]++;
      end
      register_frame(f);
      if (trace) $display("%0.1f inject r%0d tag %0d %0d bytes%s%s", $realtime, n, f.tag, f.data.size(), f.to_wire ? " transit" : "",
                          f.to_client ? " copy" : "");
      rx_queue[n].push_back(f);
    endfunction

    function tb_frame make_add_frame(input int n, input int length, input int sc);
      tb_frame     f;
      logic [47:0] da;
      int          header_sc;
      f = new();
      next_tag++;
      f.tag = next_tag;
      f.ringlet = n;
      f.sc = sc;
      f.from_client = 1;
      da = other_station(n);
      // The header's own sc is sometimes wrong on purpose: the MAC writes it from tuser.
      header_sc = (random32() % 2 == 0) ? sc : int'(random32() % 4);
      fill_frame(f, length, 8'(random_range(2, 255)), control_byte(ringlet_id[n], 1, TYPE_DATA, header_sc, 0), da, station[n]);
      f.data[16] = random32()[7:0];
      f.data[17] = random32()[7:0];
      f.wire_data = f.data;
      f.wire_data[1][3:2] = sc[1:0];
      seal_header(f.wire_data);
      f.to_wire = 1;
      f.stream = stream_of_class(sc, 1);
      return f;
    endfunction

    function void push_add(tb_frame f);
      register_frame(f);
      client_queue[f.ringlet].push_back(f);
    endfunction

    function void push_urgent_add(tb_frame f);
      register_frame(f);
      client_urgent.push_back(f);
    endfunction


    // LOSS ALLOWANCES
    function void allow_loss_rx(input int n);
      foreach (frame_by_tag[tag]) begin
        tb_frame f;
        f = frame_by_tag[tag];
        if (f.ringlet == n && !f.from_client && f.started && ((f.to_wire && !f.seen_wire) || (f.to_client && !f.seen_client))) begin
          f.may_lose = 1;
        end
      end
    endfunction

    function void allow_loss_add(input int n, input int event_id);
      foreach (frame_by_tag[tag]) begin
        tb_frame f;
        f = frame_by_tag[tag];
        if (f.ringlet == n && f.from_client && f.started && !f.seen_wire && !f.may_lose) begin
          f.may_lose = 1;
          f.loss_event = event_id;
        end
      end
    endfunction

    function void forget_queued(input int n);
      while (rx_queue[n].size() > 0) begin
        tb_frame f;
        f = rx_queue[n].pop_front();
        f.to_wire = 0;
        f.to_client = 0;
        f.may_lose = 1;
      end
    endfunction

    // TRANSMIT FRAME CHECK
    function void check_fairness_frame(input int n, input bytes_t data);
      logic [47:0] sa;
      logic        ri;
      if (data.size() != 24) fail($sformatf("r%0d_txd: fairness frame of %0d bytes, expected 24", n, data.size()));
      if (data[0] != 8'd1) fail($sformatf("r%0d_txd: fairness frame ttl %0d, expected 1", n, data[0]));
      if (data[1][3:2] != CLASS_A0) fail($sformatf("r%0d_txd: fairness frame sc %0d, expected A0", n, data[1][3:2]));
      ri = data[1][7];
      if (ri != !ringlet_id[n] && !fair_relaxed[n]) begin
        fail($sformatf("r%0d_txd: fairness frame ri %0d, expected the partner's id", n, ri));
      end
      if (header_da(data) != 48'hFFFF_FFFF_FFFF) fail($sformatf("r%0d_txd: fairness frame da not broadcast", n));
      sa = header_sa(data);
      if (sa != station[n] && sa != station_old[n] && !fair_relaxed[n]) begin
        fail($sformatf("r%0d_txd: fairness frame sa %012h, expected station %012h", n, sa, station[n]));
      end
      for (int i = 20; i < 24; i++) begin
        if (data[i] != 8'd0) fail($sformatf("r%0d_txd: fairness frame byte %0d not zero", n, i));
      end
      wire_fair_rate[n] = {data[18], data[19]};
      if (rate_full[n] && wire_fair_rate[n] != 16'hFFFF) begin
        fail($sformatf("r%0d_txd: fairness frame rate %04h, expected the partner's full rate FFFF", n, wire_fair_rate[n]));
      end
      wire_fair_frames[n]++;
      wire_last_fair_end_ns[n] = $realtime;
      wire_last_end_ns[n] = $realtime;
    endfunction

    // ABORTED FRAME IDENTITY
    function bit fairness_start(input int n, input bytes_t data, input int count);
      logic [15:0] hec;
      if (count >= HEADER_BYTES) hec = crc16(data, 16);
      for (int i = 0; i < count; i++) begin
        bit ok;
        case (i)
          0, 14: ok = (data[i] == 8'd1);
          1: ok = data[1][5:4] == TYPE_FAIRNESS && data[1][3:2] == CLASS_A0 && (data[1][7] == !ringlet_id[n] || fair_relaxed[n]);
          2, 3, 4, 5, 6, 7: ok = (data[i] == 8'hFF);
          8, 9, 10, 11, 12, 13: ok = data[i] == station[n][8 * (13 - i) +: 8] || data[i] == station_old[n][8 * (13 - i) +: 8] ||
                                    fair_relaxed[n];
          15: ok = (data[i] == 8'd0);
          16: ok = (data[i] == hec[15:8]);
          17: ok = (data[i] == hec[7:0]);
          18, 19: ok = 1;
          20, 21, 22, 23: ok = (data[i] == 8'd0);
          default: ok = 0;
        endcase
        if (!ok) return 0;
      end
      return 1;
    endfunction

    // The frame whose wire bytes begin with the first count bytes of the aborted frame: a received or add frame of
    // this ringlet that had started before the aborted frame's first byte and was neither sent whole nor cut before.
    // The earliest wins.
    function tb_frame cut_frame_of(input int n, input bytes_t data, input int count, input real first_ns);
      tb_frame found;
      found = null;
      foreach (frame_by_tag[tag]) begin
        tb_frame f;
        bit      same;
        f = frame_by_tag[tag];
        if (f.ringlet != n || f.seen_wire || f.wire_cut || !(f.to_wire || f.may_cut)) continue;
        if (!f.started || (f.from_client && !f.accepted) || f.first_in_ns > first_ns) continue;
        if (f.wire_data.size() < count) continue;
        same = 1;
        for (int i = 0; i < count; i++) begin
          if (data[i] != f.wire_data[i]) begin
            same = 0;
            break;
          end
        end
        if (same && (found == null || f.first_in_ns < found.first_in_ns)) found = f;
      end
      return found;
    endfunction

    function string head_text(input bytes_t data);
      string text;
      text = "";
      for (int i = 0; i < data.size() && i < 4; i++) text = {text, $sformatf("%02h", data[i])};
      return text;
    endfunction

    function void wire_frame_done(input int n, input bytes_t data, input int end_kind, input real first_ns);
      tb_frame     f;
      int unsigned tag;
      logic [15:0] hec;
      real         cycles;

      // aborted on the wire
      // Every aborted frame must be the start of a transit, add or fairness frame that was due on this wire. The byte
      // with the abort code may be a filler, so only the bytes ahead of it are compared, and there must be at least
      // one: a frame that has not started on the wire is never aborted there.
      if (end_kind != CUT_NONE) begin
        int compared;
        tag = payload_tag(data);
        if (data.size() >= 22 && frame_by_tag.exists(tag) && frame_by_tag[tag].discarded) begin
          fail($sformatf("r%0d_txd: bytes of add frame tag %0d, which was discarded and counted at out of service", n, tag));
          return;
        end
        compared = (end_kind == CUT_ABORT) ? data.size() - 1 : data.size();
        if (compared == 0) begin
          fail($sformatf("r%0d_txd: abort code on the first byte of a frame (%02h), which had not started on the wire", n, data[0]));
          return;
        end
        if (!fairness_start(n, data, compared)) begin
          f = cut_frame_of(n, data, compared, first_ns);
          if (f == null) begin
            fail($sformatf("r%0d_txd: %s frame of %0d bytes (%s) is the start of no transit, add or fairness frame due on this wire",
                           n, (end_kind == CUT_IDLE) ? "cut" : "aborted", data.size(), head_text(data)));
            return;
          end
          f.wire_cut = 1;
          f.wire_cut_bytes = data.size();
          // A frame that a reset left queued is sent after the release and
          // can be cut by the next reset, which then counts its loss.
          if (f.from_client && f.loss_event > 0) f.loss_event = ringlet_event[n];
        end
        if (end_kind == CUT_IDLE && cut_ok[n] == 0) begin
          fail($sformatf("r%0d_txd: idle inside a frame after %0d bytes", n, data.size()));
          return;
        end
        if (abort_ok[n] == 0 && cut_ok[n] == 0) begin
          fail($sformatf("r%0d_txd: frame aborted after %0d bytes (tag %0d%s)", n, data.size(), tag,
                       frame_by_tag.exists(tag) && frame_by_tag[tag].from_client ? ", client add" : ""));
        end
        wire_abort_frames[n]++;
        if (trace) $display("%0.1f wire r%0d aborted after %0d bytes%s", $realtime, n, data.size(),
                            (f == null) ? ", a fairness frame" : $sformatf(", tag %0d", f.tag));
        return;
      end

      // frame format
      if (data.size() < LENGTH_MIN) fail($sformatf("r%0d_txd: runt of %0d bytes", n, data.size()));
      if (data.size() > LENGTH_MAX) fail($sformatf("r%0d_txd: giant of %0d bytes", n, data.size()));
      if (failed) return;
      hec = crc16(data, 16);
      if (hec != {data[16], data[17]}) begin
        fail($sformatf("r%0d_txd: HEC %04h, expected %04h (tag %0d)", n, {data[16], data[17]}, hec, payload_tag(data)));
        return;
      end
      if (data[1][5:4] == TYPE_FAIRNESS) begin
        if (trace) $display("%0.1f wire r%0d fairness frame, rate %02h%02h", $realtime, n, data[18], data[19]);
        check_fairness_frame(n, data);
        return;
      end

      // scoreboard
      tag = payload_tag(data);
      if (!frame_by_tag.exists(tag)) begin
        fail($sformatf("r%0d_txd: unexpected frame of %0d bytes, tag %0d", n, data.size(), tag));
        return;
      end
      f = frame_by_tag[tag];
      if (f.ringlet != n) begin
        fail($sformatf("r%0d_txd: frame tag %0d belongs to ringlet %0d", n, tag, f.ringlet));
        return;
      end
      if (f.discarded) begin
        fail($sformatf("r%0d_txd: add frame tag %0d sent after it was discarded and counted at out of service", n, tag));
        return;
      end
      if (!f.to_wire) begin
        fail($sformatf("r%0d_txd: frame tag %0d should have been dropped or stripped", n, tag));
        return;
      end
      if (f.seen_wire) begin
        if (defer_duplicates) begin
          $display("r%0d_txd: frame tag %0d sent twice", n, tag);
          f.duplicates++;
          duplicate_total++;
          return;
        end
        fail($sformatf("r%0d_txd: frame tag %0d sent twice", n, tag));
        return;
      end
      if (data.size() != f.wire_data.size()) begin
        fail($sformatf("r%0d_txd: frame tag %0d has %0d bytes, expected %0d", n, tag, data.size(), f.wire_data.size()));
        return;
      end
      for (int i = 0; i < data.size(); i++) begin
        if (data[i] != f.wire_data[i]) begin
          fail($sformatf("r%0d_txd: frame tag %0d byte %0d is %02h, expected %02h", n, tag, i, data[i], f.wire_data[i]));
          return;
        end
      end
      if (f.seq <= last_seq[n][f.stream]) begin
        fail($sformatf("r%0d_txd: frame tag %0d out of order in stream %0d", n, tag, f.stream));
        return;
      end
      last_seq[n][f.stream] = f.seq;
      if (trace) $display("%0.1f wire r%0d tag %0d %0d bytes sc %0d%s", $realtime, n, tag, data.size(), data[1][3:2],
                          f.from_client ? " add" : " transit");
      f.seen_wire = 1;
      f.wire_ns = $realtime;
      wire_class_bytes[n][data[1][3:2]] += data.size();
      if (f.from_client) wire_add_bytes[n] += data.size();

      // Class A latency counts only frames that found the wire idle and followed no fairness frame closely,
      // because a frame arriving behind another is stored in the PTQ and waits for its own end.
      if (latency_on && !f.from_client && f.stream == STREAM_PTQ) begin
        if (first_ns - wire_last_fair_end_ns[n] > 48.0 * tx_period && wire_last_end_ns[n] < f.first_in_ns) begin
          cycles = (first_ns - f.first_in_ns) / rx_nominal;
          if (trace) $display("latency r%0d tag %0d, %0d bytes: %0.1f periods", n, tag, data.size(), cycles);
          if (cycles > latency_max) latency_max = cycles;
          latency_count++;
        end
      end
      wire_last_end_ns[n] = $realtime;
    endfunction

    function void client_frame_done(input int n, input bytes_t data);
      tb_frame     f;
      int unsigned tag;
      tag = payload_tag(data);
      if (!frame_by_tag.exists(tag)) begin
        fail($sformatf("m_axis tid %0d: unexpected frame of %0d bytes, tag %0d", n, data.size(), tag));
        return;
      end
      f = frame_by_tag[tag];
      if (f.ringlet != n || f.from_client) begin
        fail($sformatf("m_axis tid %0d: frame tag %0d came from elsewhere", n, tag));
        return;
      end
      if (!f.to_client) begin
        fail($sformatf("m_axis tid %0d: frame tag %0d should not have been copied", n, tag));
        return;
      end
      if (f.seen_client) begin
        if (defer_duplicates) begin
          $display("m_axis tid %0d: frame tag %0d delivered twice", n, tag);
          f.duplicates++;
          duplicate_total++;
          return;
        end
        fail($sformatf("m_axis tid %0d: frame tag %0d delivered twice", n, tag));
        return;
      end
      if (data.size() != f.data.size()) begin
        fail($sformatf("m_axis tid %0d: frame tag %0d has %0d bytes, expected %0d", n, tag, data.size(), f.data.size()));
        return;
      end
      for (int i = 0; i < data.size(); i++) begin
        if (data[i] != f.data[i]) begin
          fail($sformatf("m_axis tid %0d: frame tag %0d byte %0d is %02h, expected %02h", n, tag, i, data[i], f.data[i]));
          return;
        end
      end
      if (f.copy_seq <= last_seq[n][STREAM_COPY]) begin
        fail($sformatf("m_axis tid %0d: frame tag %0d out of order", n, tag));
        return;
      end
      last_seq[n][STREAM_COPY] = f.copy_seq;
      f.seen_client = 1;
    endfunction

    // BACKGROUND TRAFFIC
    function tb_frame mixed_rx_frame(input int n, input int length);
      int choice;
      choice = random_range(0, 3);
      case (choice)
        0: return make_rx_frame(n, length, KIND_TRANSIT, CLASS_A0);
        1: return make_rx_frame(n, length, KIND_TRANSIT, (random32() % 2 == 0) ? CLASS_C : CLASS_B);
        2: return make_rx_frame(n, length, KIND_COPY, random_range(0, 3));
        default: return make_rx_frame(n, length, KIND_STRIP, random_range(0, 3));
      endcase
    endfunction

    // DRAIN AND FINAL CHECKS
    function int undelivered(output tb_frame first);
      int count;
      count = 0;
      first = null;
      foreach (frame_by_tag[tag]) begin
        tb_frame f;
        f = frame_by_tag[tag];
        if (!f.may_lose && ((f.to_wire && !f.seen_wire) || (f.to_client && !f.seen_client && !f.copy_may_lose))) begin
          if (first == null) first = f;
          count++;
        end
      end
      return count;
    endfunction

    function int lost_count(input int n, input bit from_client);
      int count;
      count = 0;
      foreach (frame_by_tag[tag]) begin
        tb_frame f;
        f = frame_by_tag[tag];
        if (f.ringlet == n && f.from_client == from_client && f.started && f.to_wire && !f.seen_wire) count++;
      end
      return count;
    endfunction

    // At most two add frames of one region may be lost at a partition core or transmit reset: the one on the wire or
    // in staging and the one the top was sending.
    function void check_loss_budget();
      int lost [int];
      foreach (frame_by_tag[tag]) begin
        tb_frame f;
        f = frame_by_tag[tag];
        if (f.from_client && f.loss_event > 0 && f.to_wire && !f.seen_wire) begin
          int key;
          key = f.loss_event * 8 + f.stream;
          if (lost.exists(key)) lost[key]++;
          else lost[key] = 1;
        end
      end
      foreach (lost[key]) begin
        if (lost[key] > 2) begin
          foreach (frame_by_tag[tag]) begin
            if (frame_by_tag[tag].loss_event * 8 + frame_by_tag[tag].stream == key && !frame_by_tag[tag].seen_wire) begin
              $display("lost at reset event %0d: tag %0d ringlet %0d accepted at %0.1f ns", key / 8, tag,
                       frame_by_tag[tag].ringlet, frame_by_tag[tag].first_in_ns);
            end
          end
          fail($sformatf("reset event %0d lost %0d add frames of one region", key / 8, lost[key]));
        end
      end
    endfunction


    // Frames of the other ringlets that started between the stop and 512 periods after the restart, and the first
    // frame of the stopped ringlet forwarded after the restart, counted from its first byte at rxd.
    function void restart_counts(tb_restart r, output int checked, output int lost, output int duplicated,
                                 output real forward_periods);
      real window_end;
      real first_forward;
      window_end = r.restart_ns + 512.0 * rx_nominal;
      first_forward = -1.0;
      checked = 0;
      lost = 0;
      duplicated = 0;
      foreach (frame_by_tag[tag]) begin
        tb_frame f;
        bit      wire_due;
        bit      client_due;
        f = frame_by_tag[tag];
        if (!f.started) continue;
        if (f.ringlet == r.ringlet) begin
          if (!f.from_client && f.to_wire && f.seen_wire && f.first_in_ns >= r.restart_ns &&
              (first_forward < 0.0 || f.first_in_ns < first_forward)) begin
            first_forward = f.first_in_ns;
          end
          continue;
        end
        if (f.first_in_ns < r.stop_ns || f.first_in_ns > window_end) continue;
        duplicated += f.duplicates;
        wire_due = f.to_wire && !f.may_lose;
        client_due = f.to_client && !f.may_lose && !f.copy_may_lose;
        if (!wire_due && !client_due) continue;
        checked++;
        if ((wire_due && !f.seen_wire) || (client_due && !f.seen_client)) lost++;
      end
      forward_periods = (first_forward < 0.0) ? -1.0 : (first_forward - r.restart_ns) / rx_nominal;
    endfunction

    function int budget_lost(input int n);
      int count;
      count = 0;
      foreach (frame_by_tag[tag]) begin
        tb_frame f;
        f = frame_by_tag[tag];
        if (f.ringlet == n && f.from_client && f.loss_event > 0 && f.sent_with_send && !f.seen_wire) count++;
      end
      return count;
    endfunction

  endclass

endpackage
