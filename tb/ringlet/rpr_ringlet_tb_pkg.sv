`timescale 1ns/1ps

package rpr_ringlet_tb_pkg;

  // LINE CODES
  localparam logic [1:0] LINE_IDLE  = 2'b00;
  localparam logic [1:0] LINE_DATA  = 2'b01;
  localparam logic [1:0] LINE_LAST  = 2'b10;
  localparam logic [1:0] LINE_ABORT = 2'b11;

  // FRAMES
  localparam int HEADER_BYTES = 18;
  localparam int LENGTH_MIN   = 24;
  localparam int LENGTH_MAX   = 1616;

  localparam int FT_CONTROL  = 1;
  localparam int FT_FAIRNESS = 2;
  localparam int FT_DATA     = 3;

  localparam int CLASS_C  = 0;
  localparam int CLASS_B  = 1;
  localparam int CLASS_A1 = 2;
  localparam int CLASS_A0 = 3;

  // Release 1.1 keeps A0 and A1 apart: region r = 3 - sc
  localparam int REGION_A0 = 0;
  localparam int REGION_A1 = 1;
  localparam int REGION_B  = 2;
  localparam int REGION_C  = 3;
  localparam int REGIONS   = 4;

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

  // RING PACKETS
  localparam logic [1:0] OP_READ     = 2'b01;
  localparam logic [1:0] OP_WRITE    = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;

  localparam int STATUS_OK    = 0;
  localparam int STATUS_RESET = 1;
  localparam int STATUS_NOREG = 3;

  // DOMAINS
  localparam int DOMAIN_NONE = 0;
  localparam int DOMAIN_RX   = 1;
  localparam int DOMAIN_TX   = 2;
  localparam int DOMAIN_CORE = 3;
  localparam int DOMAIN_BOTH = 4;    // receive and transmit

  // ORDER GROUPS ON THE WIRE
  // Each add region is its own order group, so A0 frames no longer keep their order with A1 frames.
  localparam int STREAM_PTQ    = 0;
  localparam int STREAM_STQ    = 1;
  localparam int STREAM_ADD_A0 = 2;
  localparam int STREAM_ADD_A1 = 3;
  localparam int STREAM_ADD_B  = 4;
  localparam int STREAM_ADD_C  = 5;
  localparam int STREAM_FAIR   = 6;
  localparam int STREAMS       = 7;

  // RECEIVE ENDINGS
  localparam int CUT_NONE  = 0;
  localparam int CUT_ABORT = 1;      // abort code on the last byte
  localparam int CUT_IDLE  = 2;      // idle inside the frame

  typedef byte unsigned bytes_t[$];

  function automatic logic [15:0] crc16(input bytes_t data, input int count);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {data[i], 8'h00};
      for (int b = 0; b < 8; b++) begin
        crc = crc[15] ? ({crc[14:0], 1'b0} ^ 16'h1021) : {crc[14:0], 1'b0};
      end
    end
    return crc;
  endfunction

  function automatic void seal(ref bytes_t data);
    logic [15:0] hec;
    hec = crc16(data, 16);
    data[16] = hec[15:8];
    data[17] = hec[7:0];
  endfunction

  function automatic bit hec_good(input bytes_t data);
    logic [15:0] hec;
    if (data.size() < HEADER_BYTES) return 0;
    hec = crc16(data, 16);
    return data[16] == hec[15:8] && data[17] == hec[7:0];
  endfunction

  function automatic logic [47:0] field48(input bytes_t data, input int first);
    logic [47:0] value;
    value = '0;
    for (int i = 0; i < 6; i++) value = {value[39:0], data[first + i]};
    return value;
  endfunction

  function automatic logic [7:0] control_byte(input int ri, input int fe, input int ft, input int sc, input int we);
    logic [7:0] brc;
    brc = {ri[0], fe[0], ft[1:0], sc[1:0], we[0], 1'b0};
    brc[0] = ~^brc[7:1];
    return brc;
  endfunction

  function automatic int region_of(input int sc);
    return 3 - sc;
  endfunction

  function automatic string hex_bytes(input bytes_t data, input int first, input int count);
    string text;
    text = "";
    for (int i = first; i < first + count && i < data.size(); i++) text = {text, $sformatf("%02h", data[i])};
    return text;
  endfunction

  // ONE FRAME AND WHAT IS EXPECTED OF IT
  class rlt_frame;
    bytes_t      data;             // as driven at rxd, or as sent on add_*
    bytes_t      wire_data;        // expected at txd
    int unsigned tag;
    int          stream;
    int          sc;
    int          region;
    bit          transit;
    bit          copy;
    bit          fairness;
    bit          taken;            // counted in RX_FRAMES
    bit          may_lose;
    bit          may_abort;        // may end with the abort code on the wire or rcv_abort
    bit          copy_may_lose;
    bit          cut_by_reset;
    bit          cut_elsewhere;    // may be cut on the wire by a reset, out of service or a dry staging
    bit          oos_cut;          // class A bypass frame, cut if on the line when oos_req rises
    real         oos_cut_ns;       // the rise it was marked at
    bit          seen_wire;
    bit          seen_copy;
    bit          started;
    int          gap;              // idle bytes ahead of it at rxd
    int          cut_kind;
    int          cut_at;           // bytes before the cut
    bit          timed;            // copy latency is checked
    bit          transit_timed;    // transit latency is checked
    longint      byte19_core;      // core edges before the rx edge that took byte 19
    longint      last_core;        // the same for the last byte
    real         first_in_ns;      // rx edge that took byte 0
    real         end_ns;           // rx driver finished it, 0 while it is coming in

    function new();
      tag = 0;
      stream = 0;
      sc = 0;
      region = 0;
      transit = 0;
      copy = 0;
      fairness = 0;
      taken = 0;
      may_lose = 0;
      may_abort = 0;
      copy_may_lose = 0;
      cut_by_reset = 0;
      cut_elsewhere = 0;
      oos_cut = 0;
      oos_cut_ns = 0.0;
      seen_wire = 0;
      seen_copy = 0;
      started = 0;
      gap = 1;
      cut_kind = CUT_NONE;
      cut_at = -1;
      timed = 0;
      transit_timed = 0;
      byte19_core = 0;
      last_core = 0;
      first_in_ns = 0.0;
      end_ns = 0.0;
    endfunction

    function int length();
      return data.size();
    endfunction
  endclass

  // A 16-bit counter as the ring node may show it. Each change is logged with the earliest and latest time at which
  // it can happen in its domain; a read whose byte 0 is taken at time t returns every change made before
  // t - 5 ring periods and none made at or after t - 2 ring periods.
  class counter_log;
    int  base;
    real early [$];
    real late [$];
    real blind_until;
    bit  unsure;            // a change that may or may not have happened, until the next clear

    function new();
      base = 0;
      blind_until = 0.0;
      unsure = 0;
    endfunction

    function void add(input real from_ns, input real to_ns);
      early.push_back(from_ns);
      late.push_back(to_ns);
    endfunction

    function void clear(input real until_ns);
      base = 0;
      early.delete();
      late.delete();
      blind_until = until_ns;
      unsure = 0;
    endfunction

    function int value();
      return (base + early.size()) & 16'hFFFF;
    endfunction

    function void trim(input real now_ns);
      while (early.size() > 0 && late[0] < now_ns - 2000.0) begin
        base = (base + 1) & 16'hFFFF;
        early.delete(0);
        late.delete(0);
      end
    endfunction

    function bit allows(input real byte0_ns, input real period, input int answer);
      int low;
      int high;
      if (byte0_ns < blind_until || unsure) return 1;
      low = base;
      high = base;
      foreach (early[i]) begin
        if (late[i] < byte0_ns - 5.0 * period) low++;
        if (early[i] < byte0_ns - 2.0 * period) high++;
      end
      return ((answer - low) & 16'hFFFF) <= high - low;
    endfunction

    function string describe(input real byte0_ns, input real period);
      int low;
      int high;
      low = base;
      high = base;
      foreach (early[i]) begin
        if (late[i] < byte0_ns - 5.0 * period) low++;
        if (early[i] < byte0_ns - 2.0 * period) high++;
      end
      return $sformatf("%0d to %0d", low & 16'hFFFF, high & 16'hFFFF);
    endfunction
  endclass

endpackage
