// Dual-queue transmit selection with the four shapers.
module rlt_tx_sel
  import rpr_pkg::*;
#(
  parameter int RATE_WIDTH = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              loaded,
  input  logic              stop,           // out of service, tx_clk

  // CONFIGURATION
  input  logic [47:0]       station,
  input  logic              ringlet_id,
  input  logic [8:0]        stq_high,
  input  logic [8:0]        stq_full,
  input  logic [31:0]       rate_a0,
  input  logic [31:0]       rate_a1,
  input  logic [31:0]       rate_b,
  input  logic [15:0]       shaper_low_limit,
  input  logic [15:0]       shaper_high_limit,

  // FAIRNESS FRAMES
  input  logic              fair_valid,
  input  logic [15:0]       fair_rate,
  output logic              fair_pop,
  input  logic              add_allowed,

  // PRIMARY TRANSIT QUEUE
  input  logic              ptq_ready,
  input  logic [1:0]        ptq_class,
  input  logic [7:0]        ptq_data,
  input  logic              ptq_last,
  input  logic              ptq_abort,
  output logic              ptq_take,

  // SECONDARY TRANSIT QUEUE
  input  logic              stq_ready,
  input  logic [7:0]        stq_data,
  input  logic              stq_last,
  output logic              stq_take,
  input  logic [9:0]        stq_words,

  // ADD STAGING, one lane per region
  input  logic [3:0]        add_ready,
  input  logic [3:0][1:0]   add_class,
  input  logic [3:0][7:0]   add_data,
  input  logic [3:0]        add_last,
  input  logic [3:0]        add_abort,
  output logic [3:0]        add_take,

  // LINE
  output logic [7:0]        line_data,
  output logic [1:0]        line_code,
  output logic              line_free,      // no frame on the line this cycle
  output logic              tx_idle,

  // FAIRNESS AND STATUS COUNTS
  output logic              add_byte,       // fairness-eligible add byte sent
  output logic              forward_byte,   // transit byte other than class A0 sent
  output logic [15:0]       frames_sent,

  input  logic              scan_en
);

  typedef enum logic [2:0] {
    SOURCE_FAIR   = 3'd0,
    SOURCE_PTQ    = 3'd1,
    SOURCE_STQ    = 3'd2,
    SOURCE_ADD_A0 = 3'd3,
    SOURCE_ADD_B  = 3'd4,
    SOURCE_ADD_C  = 3'd5,
    SOURCE_ADD_A1 = 3'd6
  } source_t;

  // Charges and counts that a frame makes per byte.
  typedef struct packed {
    logic a0;
    logic a1;
    logic b;
    logic d;
    logic add;
    logic forward;
    logic fill;        // MAC writes sc and the HEC
  } charge_t;

  localparam int FAIR_FRAME_LAST = FRAME_MIN - 1;

  logic           in_frame_q;
  source_t        source_q;
  charge_t        charge_q;
  logic [1:0]     class_q;
  logic [10:0]    index_q;
  logic [15:0]    hec_q;
  logic [15:0]    fair_rate_q;
  logic           tx_idle_q;
  logic [15:0]    frames_q;

  logic           pass_a0;
  logic           pass_a1;
  logic           pass_b;
  logic           pass_d;
  logic           spend_a0;
  logic           spend_a1;
  logic           spend_b;
  logic           spend_d;

  logic           stq_above_high_q;
  logic           stq_at_full_q;
  logic           start_allowed;
  logic           pick_fair;
  logic           pick_ptq;
  logic           pick_a0;
  logic           pick_a1;
  logic           pick_stq_high;
  logic           pick_b_committed;
  logic           pick_b_excess;
  logic           pick_c;
  logic           pick_stq;
  logic           start;
  source_t        start_source;
  charge_t        start_charge;
  logic [1:0]     start_class;     // descriptor class of an add frame

  source_t        source;
  charge_t        charge;
  logic [1:0]     frame_class;
  logic [10:0]    index;
  logic           take;
  logic [7:0]     raw_byte;
  logic           raw_last;
  logic           raw_abort;
  logic [7:0]     fair_byte;
  logic [7:0]     out_byte;
  logic           frame_end;
  logic           fair_load;
  logic [15:0]    frames_next;

  // SHAPERS
  rlt_shaper #(.RATE_WIDTH(RATE_WIDTH), .UNRESERVED(1'b0)) u_shaper_a0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .loaded     (loaded),
    .rate       (rate_a0),
    .low_limit  (shaper_low_limit),
    .high_limit (shaper_high_limit),
    .spend      (spend_a0),
    .pass       (pass_a0),
    .scan_en    (scan_en)
  );

  rlt_shaper #(.RATE_WIDTH(RATE_WIDTH), .UNRESERVED(1'b0)) u_shaper_a1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .loaded     (loaded),
    .rate       (rate_a1),
    .low_limit  (shaper_low_limit),
    .high_limit (shaper_high_limit),
    .spend      (spend_a1),
    .pass       (pass_a1),
    .scan_en    (scan_en)
  );

  rlt_shaper #(.RATE_WIDTH(RATE_WIDTH), .UNRESERVED(1'b0)) u_shaper_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .loaded     (loaded),
    .rate       (rate_b),
    .low_limit  (shaper_low_limit),
    .high_limit (shaper_high_limit),
    .spend      (spend_b),
    .pass       (pass_b),
    .scan_en    (scan_en)
  );

  // The downstream shaper earns the line rate less the reserved class A0 rate.
  rlt_shaper #(.RATE_WIDTH(RATE_WIDTH), .UNRESERVED(1'b1)) u_shaper_d (
    .clk        (clk),
    .rst_n      (rst_n),
    .loaded     (loaded),
    .rate       (rate_a0),
    .low_limit  (shaper_low_limit),
    .high_limit (shaper_high_limit),
    .spend      (spend_d),
    .pass       (pass_d),
    .scan_en    (scan_en)
  );

  // STQ THRESHOLDS
  // Compared a clock ahead to keep the occupancy subtraction out of the
  // selection path. The flags lag the STQ by one tx clock, less than a word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stq_above_high_q <= 1'b0;
      stq_at_full_q    <= 1'b0;
    end else begin
      stq_above_high_q <= (stq_words >= {1'b0, stq_high});
      stq_at_full_q    <= (stq_words >= {1'b0, stq_full});
    end
  end

  // CANDIDATES AT A FRAME BOUNDARY
  assign start_allowed = loaded && !stop && !in_frame_q;

  assign pick_fair        = fair_valid;
  assign pick_ptq         = ptq_ready;
  assign pick_a0          = add_ready[REGION_A0] && pass_a0;
  assign pick_a1          = add_ready[REGION_A1] && pass_a1 && !stq_at_full_q;
  assign pick_stq_high    = stq_ready && stq_above_high_q && pass_d;
  assign pick_b_committed = add_ready[REGION_B] && pass_b && !stq_above_high_q;
  assign pick_b_excess    = add_ready[REGION_B] && !pass_b && pass_d && add_allowed && !stq_above_high_q;
  assign pick_c           = add_ready[REGION_C] && pass_d && add_allowed && !stq_above_high_q;
  assign pick_stq         = stq_ready && pass_d;

  // PRIORITY
  always_comb begin
    start        = start_allowed;
    start_source = SOURCE_FAIR;
    start_charge = '0;
    if (pick_fair) begin
      start_charge.fill = 1'b1;
    end else if (pick_ptq) begin
      start_source         = SOURCE_PTQ;
      start_charge.d       = (ptq_class != SC_A0);
      start_charge.forward = (ptq_class != SC_A0);
    end else if (pick_a0) begin
      start_source      = SOURCE_ADD_A0;
      start_charge.a0   = 1'b1;
      start_charge.fill = 1'b1;
    end else if (pick_a1) begin
      start_source      = SOURCE_ADD_A1;
      start_charge.a1   = 1'b1;
      start_charge.d    = 1'b1;
      start_charge.fill = 1'b1;
    end else if (pick_stq_high) begin
      start_source         = SOURCE_STQ;
      start_charge.d       = 1'b1;
      start_charge.forward = 1'b1;
    end else if (pick_b_committed) begin
      start_source      = SOURCE_ADD_B;
      start_charge.b    = 1'b1;
      start_charge.d    = 1'b1;
      start_charge.fill = 1'b1;
    end else if (pick_b_excess) begin
      start_source      = SOURCE_ADD_B;
      start_charge.d    = 1'b1;
      start_charge.add  = 1'b1;
      start_charge.fill = 1'b1;
    end else if (pick_c) begin
      start_source      = SOURCE_ADD_C;
      start_charge.d    = 1'b1;
      start_charge.add  = 1'b1;
      start_charge.fill = 1'b1;
    end else if (pick_stq) begin
      start_source         = SOURCE_STQ;
      start_charge.d       = 1'b1;
      start_charge.forward = 1'b1;
    end else begin
      start = 1'b0;
    end
  end

  always_comb begin
    case (start_source)
      SOURCE_ADD_A1: start_class = add_class[REGION_A1];
      SOURCE_ADD_B:  start_class = add_class[REGION_B];
      SOURCE_ADD_C:  start_class = add_class[REGION_C];
      default:       start_class = add_class[REGION_A0];
    endcase
  end

  // CURRENT BYTE
  assign source      = in_frame_q ? source_q : start_source;
  assign charge      = in_frame_q ? charge_q : start_charge;
  assign frame_class = in_frame_q ? class_q : start_class;
  assign index       = in_frame_q ? index_q : '0;
  assign take        = in_frame_q || start;

  always_comb begin
    case (index)
      11'd0:   fair_byte = 8'h01;
      11'd1:   fair_byte = {~ringlet_id, 1'b0, FT_FAIRNESS, SC_A0, 1'b0, ~^{~ringlet_id, FT_FAIRNESS, SC_A0}};
      11'd2,
      11'd3,
      11'd4,
      11'd5,
      11'd6,
      11'd7:   fair_byte = 8'hFF;
      11'd8:   fair_byte = station[47:40];
      11'd9:   fair_byte = station[39:32];
      11'd10:  fair_byte = station[31:24];
      11'd11:  fair_byte = station[23:16];
      11'd12:  fair_byte = station[15:8];
      11'd13:  fair_byte = station[7:0];
      11'd14:  fair_byte = 8'h01;
      11'd18:  fair_byte = fair_rate_q[15:8];
      11'd19:  fair_byte = fair_rate_q[7:0];
      default: fair_byte = 8'h00;
    endcase
  end

  always_comb begin
    raw_byte  = fair_byte;
    raw_last  = (index == 11'(FAIR_FRAME_LAST));
    raw_abort = 1'b0;
    case (source)
      SOURCE_PTQ: begin
        raw_byte  = ptq_data;
        raw_last  = ptq_last;
        raw_abort = ptq_abort;
      end
      SOURCE_STQ: begin
        raw_byte  = stq_data;
        raw_last  = stq_last;
      end
      SOURCE_ADD_A0: begin
        raw_byte  = add_data[REGION_A0];
        raw_last  = add_last[REGION_A0];
        raw_abort = add_abort[REGION_A0];
      end
      SOURCE_ADD_A1: begin
        raw_byte  = add_data[REGION_A1];
        raw_last  = add_last[REGION_A1];
        raw_abort = add_abort[REGION_A1];
      end
      SOURCE_ADD_B: begin
        raw_byte  = add_data[REGION_B];
        raw_last  = add_last[REGION_B];
        raw_abort = add_abort[REGION_B];
      end
      SOURCE_ADD_C: begin
        raw_byte  = add_data[REGION_C];
        raw_last  = add_last[REGION_C];
        raw_abort = add_abort[REGION_C];
      end
      default: ;
    endcase
  end

  // HEADER FILL
  // Add frames get the class of their descriptor in byte 1, and add and
  // fairness frames get the HEC over bytes 0 to 15 in bytes 16 and 17.
  always_comb begin
    out_byte = raw_byte;
    if (charge.fill) begin
      if (index == 11'(HDR_BRC) && source != SOURCE_FAIR) begin
        out_byte[BRC_SC_MSB -: 2] = class_q;
      end else if (index == 11'(HDR_HEC)) begin
        out_byte = hec_q[15:8];
      end else if (index == 11'(HDR_HEC + 1)) begin
        out_byte = hec_q[7:0];
      end
    end
  end

  // TAKES
  assign fair_pop    = start && !in_frame_q && (start_source == SOURCE_FAIR);
  assign ptq_take    = take && (source == SOURCE_PTQ);
  assign stq_take    = take && (source == SOURCE_STQ);
  assign add_take[REGION_A0] = take && (source == SOURCE_ADD_A0);
  assign add_take[REGION_A1] = take && (source == SOURCE_ADD_A1);
  assign add_take[REGION_B]  = take && (source == SOURCE_ADD_B);
  assign add_take[REGION_C]  = take && (source == SOURCE_ADD_C);
  assign frame_end   = take && (raw_last || raw_abort);

  assign spend_a0 = take && charge.a0;
  assign spend_a1 = take && charge.a1;
  assign spend_b  = take && charge.b;
  assign spend_d  = take && charge.d;

  assign add_byte     = take && charge.add;
  assign forward_byte = take && charge.forward;

  // LINE BYTE
  always_comb begin
    line_data = 8'h00;
    line_code = CTL_IDLE;
    if (take) begin
      line_data = out_byte;
      if (raw_abort) begin
        line_code = CTL_ABORT;
      end else if (raw_last) begin
        line_code = CTL_LAST;
      end else begin
        line_code = CTL_DATA;
      end
    end
  end

  // FRAME STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame_q  <= 1'b0;
      source_q    <= SOURCE_FAIR;
      charge_q    <= '0;
      class_q     <= SC_A0;
      index_q     <= '0;
      hec_q       <= HEC_PRESET;
      tx_idle_q   <= 1'b0;
    end else begin
      tx_idle_q <= stop && !in_frame_q;
      if (take) begin
        in_frame_q <= !frame_end;
        source_q   <= source;
        charge_q   <= charge;
        class_q    <= frame_class;
        if (index != '1) begin
          index_q <= index + 11'd1;
        end
        if (index < 11'(HDR_HEC)) begin
          hec_q <= hec_byte((index == '0) ? HEC_PRESET : hec_q, out_byte);
        end
      end
    end
  end

  // FAIRNESS FRAME RATE
  // A fairness frame starts whenever one waits at a frame boundary, so the
  // load is taken from the inputs of the decision, not from its result.
  assign fair_load = fair_valid && start_allowed;

  for (genvar slice = 0; slice < 2; slice++) begin : g_fair_rate
    logic fair_rate_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fair_load),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (fair_rate_clk)
    );

    always_ff @(posedge fair_rate_clk or negedge rst_n) begin
      if (!rst_n) begin
        fair_rate_q[8*slice +: 8] <= '0;
      end else begin
        fair_rate_q[8*slice +: 8] <= fair_rate[8*slice +: 8];
      end
    end
  end

  // FRAMES SENT
  assign frames_next = frames_q + 16'd1;

  for (genvar slice = 0; slice < 2; slice++) begin : g_frames
    logic frames_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (frame_end),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (frames_clk)
    );

    always_ff @(posedge frames_clk or negedge rst_n) begin
      if (!rst_n) begin
        frames_q[8*slice +: 8] <= '0;
      end else begin
        frames_q[8*slice +: 8] <= frames_next[8*slice +: 8];
      end
    end
  end

  assign line_free   = !in_frame_q;
  assign tx_idle     = tx_idle_q;
  assign frames_sent = frames_q;

endmodule
