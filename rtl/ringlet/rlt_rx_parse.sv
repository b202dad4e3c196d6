// Receive header check and strip, copy or transit decision.
module rlt_rx_parse
  import rpr_pkg::*;
  import rlt_cfg_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        scan_en,

  // PIN REGISTERS
  input  logic [7:0]  rx_data,
  input  logic [1:0]  rx_code,

  // CONFIGURATION
  input  rx_cfg_t     rx_cfg,
  input  logic        rx_loaded,

  // TWO-BYTE ENTRIES, one frame after another
  output logic        entry_valid,
  output logic [15:0] entry_transit_data,  // ttl-1 and the new HEC in place
  output logic        entry_first,
  output logic        entry_last,
  output logic        entry_odd,
  output logic        entry_abort,
  output logic        entry_dec,           // entry of bytes 18 and 19
  output logic        entry_transit,

  // COPY ENTRIES, one period behind, bytes as received
  output logic        copy_entry_valid,
  output logic [15:0] copy_entry_data,
  output logic        copy_entry_first,
  output logic        copy_entry_last,
  output logic        copy_entry_odd,
  output logic        copy_entry_abort,
  output logic        copy_entry_dec,
  output logic        copy_entry_copy,

  // RECEIVED FAIR RATE
  output logic        fair_valid,
  output logic [15:0] fair_rate,

  output rx_stat_t    rx_stat
);

  localparam logic [LEN_WIDTH-1:0] LAST_RUNT_INDEX = LEN_WIDTH'(FRAME_MIN - 2);
  localparam logic [LEN_WIDTH-1:0] GIANT_INDEX     = LEN_WIDTH'(FRAME_MAX);

  logic                 armed_q;
  logic                 frame_q;      // between first and last byte
  logic                 accept_q;     // frame is being passed on
  logic [LEN_WIDTH-1:0] count_q;      // bytes of the frame so far
  logic [7:0]           low_transit_q;
  logic [7:0]           low_copy_q;

  logic [7:0]           ttl_q;
  logic [1:0]           frame_type_q;
  logic                 da_match_q;
  logic                 sa_match_q;
  logic                 group_q;
  logic [15:0]          hec_q;        // over the bytes as received
  logic [15:0]          new_hec_q;    // over the bytes with ttl-1
  logic [7:0]           hec_high_q;
  logic [7:0]           rate_high_q;
  logic [15:0]          rate_q;

  logic                 transit_q;
  logic                 copy_q;
  logic                 consume_q;

  logic                 copy_valid_q;
  logic [15:0]          copy_data_q;
  logic                 copy_first_q;
  logic                 copy_last_q;
  logic                 copy_odd_q;
  logic                 copy_abort_q;
  logic                 copy_dec_q;
  logic                 copy_copy_q;

  logic                 fair_valid_q;
  logic [15:0]          fair_rate_q;
  rx_stat_t             stat_q;

  logic                 byte_in;
  logic                 end_in;
  logic                 start;
  logic [LEN_WIDTH-1:0] index;
  logic                 active;
  logic                 cut;
  logic                 giant;
  logic                 idle_cut;
  logic                 take;
  logic [LEN_WIDTH-2:0] entry_number;
  logic [15:0]          entry_copy_data;
  logic                 entry_copy;
  logic [7:0]           transit_byte;
  logic [7:0]           station_byte;
  logic                 station_equal;
  logic                 decide;
  logic                 hec_ok;
  logic                 fairness;
  logic                 ttl_ok;
  logic                 hec_enable;
  logic                 hec_high_enable;
  logic                 rate_high_enable;
  logic                 rate_enable;
  logic [15:0]          rate_next;
  logic [15:0]          hec_next;
  logic [15:0]          new_hec_next;
  logic                 hec_high_clk;
  logic                 rate_high_clk;
  logic                 fair_load;
  logic [3:0]           stat_enable;  // frames in bit 3 down to aborts in bit 0

  // BYTE POSITION
  assign byte_in  = (rx_code != CTL_IDLE);
  assign end_in   = rx_code[1];
  assign start    = byte_in && !frame_q;
  assign index    = start ? '0 : count_q;
  assign active   = start ? rx_loaded : accept_q;
  assign giant    = byte_in && !start && accept_q && (count_q == GIANT_INDEX);
  assign idle_cut = !byte_in && frame_q && accept_q;
  assign cut      = giant || idle_cut;
  assign take     = byte_in && active && !giant;

  // Out of reset the line is taken to be inside a frame that is not passed
  // on, so a frame cut by the reset is never taken from its middle. The first
  // clock is skipped because the pin register still shows its reset idle.
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      armed_q  <= 1'b0;
      frame_q  <= 1'b1;
      accept_q <= 1'b0;
      count_q  <= '0;
    end else if (!armed_q) begin
      armed_q  <= 1'b1;
    end else if (byte_in) begin
      frame_q  <= !end_in;
      accept_q <= active && !giant && !end_in;
      count_q  <= end_in ? '0 : index + 1'b1;
    end else begin
      frame_q  <= 1'b0;
      accept_q <= 1'b0;
      count_q  <= '0;
    end
  end

  // TRANSIT BYTE
  // Byte 0 leaves with ttl-1 and bytes 16 and 17 with the HEC made over it.
  always_comb begin
    if (index == LEN_WIDTH'(HDR_TTL)) begin
      transit_byte = rx_data - 8'd1;
    end else if (index == LEN_WIDTH'(HDR_HEC)) begin
      transit_byte = new_hec_q[15:8];
    end else if (index == LEN_WIDTH'(HDR_HEC + 1)) begin
      transit_byte = new_hec_q[7:0];
    end else begin
      transit_byte = rx_data;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (take && !index[0]) begin
      low_transit_q <= transit_byte;
      low_copy_q    <= rx_data;
    end
  end

  // ENTRIES
  // Entries are formed from the pin register directly, so the entry of
  // bytes 18 and 19 is written one period after the decision.
  assign entry_valid = (take && (index[0] || end_in)) || cut;
  assign entry_number = cut ? count_q[LEN_WIDTH-1:1] : index[LEN_WIDTH-1:1];
  assign entry_first = (entry_number == '0);
  assign entry_last  = (take && end_in) || cut;
  assign entry_odd   = take && end_in && !index[0];
  assign entry_abort = cut || (take && end_in && ((rx_code == CTL_ABORT) || (index <= LAST_RUNT_INDEX)));
  assign entry_dec   = (entry_number == (LEN_WIDTH-1)'(HDR_BYTES / 2));
  assign entry_transit = transit_q && !entry_abort;
  assign entry_copy    = copy_q && !entry_abort;

  always_comb begin
    if (cut) begin
      entry_transit_data = {8'h00, low_transit_q};
      entry_copy_data    = {8'h00, low_copy_q};
    end else if (index[0]) begin
      entry_transit_data = {transit_byte, low_transit_q};
      entry_copy_data    = {rx_data, low_copy_q};
    end else begin
      entry_transit_data = {8'h00, transit_byte};
      entry_copy_data    = {8'h00, rx_data};
    end
  end

  // COPY ENTRIES
  // A copied frame cut by an idle right after byte 19 has 20 bytes and must be
  // dropped, but its decision entry is formed before the idle is seen. Copy
  // entries therefore leave one period late, and the decision entry loses its
  // copy flag when the cut follows it, so the core side drops the frame.
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      copy_valid_q <= 1'b0;
      copy_first_q <= 1'b0;
      copy_last_q  <= 1'b0;
      copy_odd_q   <= 1'b0;
      copy_abort_q <= 1'b0;
      copy_dec_q   <= 1'b0;
      copy_copy_q  <= 1'b0;
    end else begin
      copy_valid_q <= entry_valid;
      copy_first_q <= entry_first;
      copy_last_q  <= entry_last;
      copy_odd_q   <= entry_odd;
      copy_abort_q <= entry_abort;
      copy_dec_q   <= entry_dec;
      copy_copy_q  <= entry_copy;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (entry_valid) begin
      copy_data_q <= entry_copy_data;
    end
  end

  assign copy_entry_valid = copy_valid_q;
  assign copy_entry_data  = copy_data_q;
  assign copy_entry_first = copy_first_q;
  assign copy_entry_last  = copy_last_q;
  assign copy_entry_odd   = copy_odd_q;
  assign copy_entry_abort = copy_abort_q;
  assign copy_entry_dec   = copy_dec_q;
  assign copy_entry_copy  = copy_copy_q && !(copy_valid_q && copy_dec_q && !copy_last_q && idle_cut);

  // ADDRESS COMPARE
  always_comb begin
    case (index[3:0])
      4'd2, 4'd8:  station_byte = rx_cfg.station[47:40];
      4'd3, 4'd9:  station_byte = rx_cfg.station[39:32];
      4'd4, 4'd10: station_byte = rx_cfg.station[31:24];
      4'd5, 4'd11: station_byte = rx_cfg.station[23:16];
      4'd6, 4'd12: station_byte = rx_cfg.station[15:8];
      default:     station_byte = rx_cfg.station[7:0];
    endcase
  end

  assign station_equal = (rx_data == station_byte);

  // HEADER FIELDS
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      ttl_q        <= '0;
      frame_type_q <= FT_IDLE;
      da_match_q   <= 1'b0;
      sa_match_q   <= 1'b0;
      group_q      <= 1'b0;
    end else if (take) begin
      if (index == LEN_WIDTH'(HDR_TTL)) begin
        ttl_q <= rx_data;
      end
      if (index == LEN_WIDTH'(HDR_BRC)) begin
        frame_type_q <= rx_data[BRC_FT_MSB -: 2];
      end
      if (index == LEN_WIDTH'(HDR_DA)) begin
        da_match_q <= station_equal;
        group_q    <= rx_data[0];
      end else if (index > LEN_WIDTH'(HDR_DA) && index < LEN_WIDTH'(HDR_SA)) begin
        da_match_q <= da_match_q && station_equal;
      end
      if (index == LEN_WIDTH'(HDR_SA)) begin
        sa_match_q <= station_equal;
      end else if (index > LEN_WIDTH'(HDR_SA) && index < LEN_WIDTH'(HDR_TTL_BASE)) begin
        sa_match_q <= sa_match_q && station_equal;
      end
    end
  end

  // HEC WORDS
  assign hec_enable = take && (index < LEN_WIDTH'(HDR_HEC));

  always_comb begin
    if (index == '0) begin
      hec_next     = hec_byte(HEC_PRESET, rx_data);
      new_hec_next = hec_byte(HEC_PRESET, transit_byte);
    end else begin
      hec_next     = hec_byte(hec_q, rx_data);
      new_hec_next = hec_byte(new_hec_q, rx_data);
    end
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_hec
    logic hec_clk;

    clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (hec_enable),
      .rst_n       (rx_rst_n),
      .test_enable (scan_en),
      .gated_clk   (hec_clk)
    );

    always_ff @(posedge hec_clk or negedge rx_rst_n) begin
      if (!rx_rst_n) begin
        hec_q[8*slice +: 8] <= HEC_PRESET[8*slice +: 8];
      end else begin
        hec_q[8*slice +: 8] <= hec_next[8*slice +: 8];
      end
    end
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_new_hec
    logic new_hec_clk;

    clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (hec_enable),
      .rst_n       (rx_rst_n),
      .test_enable (scan_en),
      .gated_clk   (new_hec_clk)
    );

    always_ff @(posedge new_hec_clk or negedge rx_rst_n) begin
      if (!rx_rst_n) begin
        new_hec_q[8*slice +: 8] <= HEC_PRESET[8*slice +: 8];
      end else begin
        new_hec_q[8*slice +: 8] <= new_hec_next[8*slice +: 8];
      end
    end
  end

  assign hec_high_enable = take && (index == LEN_WIDTH'(HDR_HEC));

  clock_gate u_gate_hec_high (
    .clk         (rx_clk),
    .enable      (hec_high_enable),
    .rst_n       (rx_rst_n),
    .test_enable (scan_en),
    .gated_clk   (hec_high_clk)
  );

  always_ff @(posedge hec_high_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      hec_high_q <= '0;
    end else begin
      hec_high_q <= rx_data;
    end
  end

  // RATE WORDS
  assign rate_high_enable = take && (index == LEN_WIDTH'(HDR_BYTES));
  assign rate_enable      = take && (index == LEN_WIDTH'(HDR_BYTES + 1));
  assign rate_next        = {rate_high_q, rx_data};

  clock_gate u_gate_rate_high (
    .clk         (rx_clk),
    .enable      (rate_high_enable),
    .rst_n       (rx_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rate_high_clk)
  );

  always_ff @(posedge rate_high_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rate_high_q <= '0;
    end else begin
      rate_high_q <= rx_data;
    end
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_rate
    logic rate_clk;

    clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (rate_enable),
      .rst_n       (rx_rst_n),
      .test_enable (scan_en),
      .gated_clk   (rate_clk)
    );

    always_ff @(posedge rate_clk or negedge rx_rst_n) begin
      if (!rx_rst_n) begin
        rate_q[8*slice +: 8] <= '0;
      end else begin
        rate_q[8*slice +: 8] <= rate_next[8*slice +: 8];
      end
    end
  end

  // DECISION
  assign decide   = take && (index == LEN_WIDTH'(HDR_HEC + 1));
  assign hec_ok   = (hec_q == {hec_high_q, rx_data});
  assign fairness = (frame_type_q == FT_FAIRNESS);
  assign ttl_ok   = (ttl_q > 8'd1);

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      transit_q <= 1'b0;
      copy_q    <= 1'b0;
      consume_q <= 1'b0;
    end else if (start) begin
      transit_q <= 1'b0;
      copy_q    <= 1'b0;
      consume_q <= 1'b0;
    end else if (decide) begin
      transit_q <= hec_ok && !fairness && !sa_match_q && !da_match_q && ttl_ok;
      copy_q    <= hec_ok && !fairness && !sa_match_q && (da_match_q || group_q);
      consume_q <= hec_ok && fairness;
    end
  end

  // FAIR RATE
  // Only a fairness frame that ends cleanly hands its rate on.
  assign fair_load = entry_last && !entry_abort && consume_q;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      fair_valid_q <= 1'b0;
    end else begin
      fair_valid_q <= fair_load;
    end
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_fair_rate
    logic fair_rate_clk;

    clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (fair_load),
      .rst_n       (rx_rst_n),
      .test_enable (scan_en),
      .gated_clk   (fair_rate_clk)
    );

    always_ff @(posedge fair_rate_clk or negedge rx_rst_n) begin
      if (!rx_rst_n) begin
        fair_rate_q[8*slice +: 8] <= '0;
      end else begin
        fair_rate_q[8*slice +: 8] <= rate_q[8*slice +: 8];
      end
    end
  end

  assign fair_valid = fair_valid_q;
  assign fair_rate  = fair_rate_q;

  // COUNTERS
  // Each counter is a bank of its own, clocked only when it counts.
  assign stat_enable[3] = start && rx_loaded;
  assign stat_enable[2] = decide && !hec_ok;
  assign stat_enable[1] = decide && hec_ok && !fairness && !sa_match_q && !da_match_q && !ttl_ok;
  assign stat_enable[0] = entry_valid && entry_last && entry_abort;

  for (genvar counter = 0; counter < 4; counter++) begin : g_stat
    logic [15:0] count_next;

    assign count_next = stat_q[16*counter +: 16] + 1'b1;

    for (genvar slice = 0; slice < 2; slice++) begin : g_slice
      logic stat_clk;

      clock_gate u_gate (
        .clk         (rx_clk),
        .enable      (stat_enable[counter]),
        .rst_n       (rx_rst_n),
        .test_enable (scan_en),
        .gated_clk   (stat_clk)
      );

      always_ff @(posedge stat_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
          stat_q[16*counter + 8*slice +: 8] <= '0;
        end else begin
          stat_q[16*counter + 8*slice +: 8] <= count_next[8*slice +: 8];
        end
      end
    end
  end

  assign rx_stat = stat_q;

endmodule
