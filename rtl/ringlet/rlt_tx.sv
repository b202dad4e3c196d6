// Transmit side of a ringlet: transit queues, add staging, shapers, fairness and line output.
module rlt_tx
  import rpr_pkg::*;
  import rlt_cfg_pkg::*;
#(
  parameter int RATE_WIDTH = 32
) (
  // CLOCKS AND SYNCHRONIZED RESETS
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // CONFIGURATION AND STATUS, tx_clk
  input  tx_cfg_t     tx_cfg,
  input  logic        tx_loaded,
  output tx_stat_t    tx_stat,

  // OUT OF SERVICE
  input  logic        oos_req,         // asynchronous level
  output logic        tx_idle,

  // TRANSIT FIFO, read side in tx_clk
  input  logic        xt_valid,
  output logic        xt_pop,
  input  logic [15:0] xt_data,
  input  logic        xt_first,
  input  logic        xt_last,
  input  logic        xt_odd,
  input  logic        xt_abort,
  input  logic        xt_dec,
  input  logic        xt_transit,
  input  logic        xt_run,

  // ADD STREAM, core_clk
  input  logic        add_valid,
  input  logic        add_sof,
  input  logic [1:0]  add_region,
  input  logic [15:0] add_data,
  output logic [3:0]  add_credit,

  // FAIRNESS EXCHANGE, core_clk
  output logic        fair_adv_valid,
  output logic [15:0] fair_adv_rate,
  input  logic        peer_adv_valid,
  input  logic [15:0] peer_adv_rate,
  input  logic        peer_rcv_valid,
  input  logic [15:0] peer_rcv_rate,

  // LINE
  output logic        tx_clk_fwd,
  output logic [7:0]  txd,
  output logic [1:0]  tx_ctl
);

  logic              stop;

  logic              ptq_in_valid;
  logic              stq_in_valid;
  logic [15:0]       transit_data;
  logic              transit_first;
  logic              transit_last;
  logic              transit_odd;
  logic              transit_abort;
  logic [1:0]        transit_class;
  logic              ptq_pop;
  logic              stq_pop;

  logic              line_free;
  logic              ptq_ready;
  logic [1:0]        ptq_class;
  logic [7:0]        ptq_data;
  logic              ptq_last;
  logic              ptq_abort;
  logic              ptq_take;
  logic              stq_ready;
  logic [7:0]        stq_data;
  logic              stq_last;
  logic              stq_take;
  logic [9:0]        stq_words;

  logic [3:0]        add_ready;
  logic [3:0][1:0]   add_class;
  logic [3:0][7:0]   add_byte_data;
  logic [3:0]        add_last;
  logic [3:0]        add_abort;
  logic [3:0]        add_take;

  logic              adv_valid;
  logic [15:0]       adv_rate;
  logic              fair_frame_valid;
  logic [15:0]       fair_frame_rate;
  logic              fair_frame_pop;
  logic              rcv_valid;
  logic [15:0]       rcv_rate;
  logic              add_allowed;
  logic              add_byte;
  logic              forward_byte;
  logic [15:0]       local_fair_rate;
  logic [15:0]       allowed_rate;
  logic [15:0]       frames_sent;

  logic [7:0]        line_data;
  logic [1:0]        line_code;
  tx_stat_t          stat_q;
  tx_stat_t          stat_next;
  logic [3:0]        stat_enable;

  // OUT OF SERVICE
  sync_bit u_sync_oos (
    .clk      (tx_clk),
    .rst_n    (tx_rst_n),
    .async_in (oos_req),
    .sync_out (stop)
  );

  // TRANSIT INTAKE AND QUEUES
  rlt_tx_intake u_intake (
    .clk           (tx_clk),
    .rst_n         (tx_rst_n),
    .loaded        (tx_loaded),
    .xt_valid      (xt_valid),
    .xt_pop        (xt_pop),
    .xt_data       (xt_data),
    .xt_first      (xt_first),
    .xt_last       (xt_last),
    .xt_odd        (xt_odd),
    .xt_abort      (xt_abort),
    .xt_dec        (xt_dec),
    .xt_transit    (xt_transit),
    .xt_run        (xt_run),
    .out_ptq_valid (ptq_in_valid),
    .out_stq_valid (stq_in_valid),
    .out_data      (transit_data),
    .out_first     (transit_first),
    .out_last      (transit_last),
    .out_odd       (transit_odd),
    .out_abort     (transit_abort),
    .out_class     (transit_class),
    .ptq_pop       (ptq_pop),
    .stq_pop       (stq_pop),
    .scan_en       (scan_en)
  );

  rlt_ptq u_ptq (
    .clk       (tx_clk),
    .rst_n     (tx_rst_n),
    .stop      (stop),
    .in_valid  (ptq_in_valid),
    .in_data   (transit_data),
    .in_first  (transit_first),
    .in_last   (transit_last),
    .in_odd    (transit_odd),
    .in_abort  (transit_abort),
    .in_class  (transit_class),
    .in_pop    (ptq_pop),
    .line_free (line_free),
    .out_ready (ptq_ready),
    .out_class (ptq_class),
    .out_data  (ptq_data),
    .out_last  (ptq_last),
    .out_abort (ptq_abort),
    .out_take  (ptq_take),
    .scan_en   (scan_en)
  );

  rlt_stq u_stq (
    .clk       (tx_clk),
    .rst_n     (tx_rst_n),
    .in_valid  (stq_in_valid),
    .in_data   (transit_data),
    .in_first  (transit_first),
    .in_last   (transit_last),
    .in_odd    (transit_odd),
    .in_abort  (transit_abort),
    .in_pop    (stq_pop),
    .out_ready (stq_ready),
    .out_data  (stq_data),
    .out_last  (stq_last),
    .out_take  (stq_take),
    .words     (stq_words),
    .scan_en   (scan_en)
  );

  // ADD STAGING
  // A transmit reset empties the staging, so the core side must stop its
  // credit pulses at once, not only when the staging link has seen it.
  logic tx_reset_core_n;

  reset_sync u_tx_reset_core (
    .clk       (core_clk),
    .rst_req_n (tx_rst_n),
    .test_mode (test_mode),
    .por_n     (core_rst_n),
    .rst_n     (tx_reset_core_n)
  );

  rlt_add_stage u_add_stage (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .tx_reset_core_n (tx_reset_core_n),
    .add_valid  (add_valid),
    .add_sof    (add_sof),
    .add_region (add_region),
    .add_data   (add_data),
    .add_credit (add_credit),
    .tx_clk     (tx_clk),
    .tx_rst_n   (tx_rst_n),
    .stop       (stop),
    .out_ready  (add_ready),
    .out_class  (add_class),
    .out_data   (add_byte_data),
    .out_last   (add_last),
    .out_abort  (add_abort),
    .out_take   (add_take),
    .scan_en    (scan_en)
  );

  // FAIRNESS
  rlt_fair_cross u_fair_cross (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .scan_en        (scan_en),
    .fair_adv_valid (fair_adv_valid),
    .fair_adv_rate  (fair_adv_rate),
    .peer_adv_valid (peer_adv_valid),
    .peer_adv_rate  (peer_adv_rate),
    .peer_rcv_valid (peer_rcv_valid),
    .peer_rcv_rate  (peer_rcv_rate),
    .adv_valid      (adv_valid),
    .adv_rate       (adv_rate),
    .frame_valid    (fair_frame_valid),
    .frame_rate     (fair_frame_rate),
    .frame_pop      (fair_frame_pop),
    .rcv_valid      (rcv_valid),
    .rcv_rate       (rcv_rate)
  );

  rlt_fairness #(.RATE_WIDTH(RATE_WIDTH)) u_fairness (
    .clk             (tx_clk),
    .rst_n           (tx_rst_n),
    .loaded          (tx_loaded),
    .fair_enable     (tx_cfg.fair_enable),
    .rate_a0         (tx_cfg.rate_a0),
    .stq_low         (tx_cfg.stq_low),
    .stq_med         (tx_cfg.stq_med),
    .stq_high        (tx_cfg.stq_high),
    .age_coef        (tx_cfg.age_coef),
    .lp_coef         (tx_cfg.lp_coef),
    .ramp_up_coef    (tx_cfg.ramp_up_coef),
    .ramp_down_coef  (tx_cfg.ramp_down_coef),
    .advert_interval (tx_cfg.advert_interval),
    .age_interval    (tx_cfg.age_interval),
    .add_byte        (add_byte),
    .forward_byte    (forward_byte),
    .stq_words       (stq_words),
    .adv_valid       (adv_valid),
    .adv_rate        (adv_rate),
    .peer_rcv_valid  (rcv_valid),
    .peer_rcv_rate   (rcv_rate),
    .add_allowed     (add_allowed),
    .local_fair_rate (local_fair_rate),
    .allowed_rate    (allowed_rate),
    .scan_en         (scan_en)
  );

  // SELECTION
  rlt_tx_sel #(.RATE_WIDTH(RATE_WIDTH)) u_tx_sel (
    .clk               (tx_clk),
    .rst_n             (tx_rst_n),
    .loaded            (tx_loaded),
    .stop              (stop),
    .station           (tx_cfg.station),
    .ringlet_id        (tx_cfg.ringlet_id),
    .stq_high          (tx_cfg.stq_high),
    .stq_full          (tx_cfg.stq_full),
    .rate_a0           (tx_cfg.rate_a0),
    .rate_a1           (tx_cfg.rate_a1),
    .rate_b            (tx_cfg.rate_b),
    .shaper_low_limit  (tx_cfg.shaper_low_limit),
    .shaper_high_limit (tx_cfg.shaper_high_limit),
    .fair_valid        (fair_frame_valid),
    .fair_rate         (fair_frame_rate),
    .fair_pop          (fair_frame_pop),
    .add_allowed       (add_allowed),
    .ptq_ready         (ptq_ready),
    .ptq_class         (ptq_class),
    .ptq_data          (ptq_data),
    .ptq_last          (ptq_last),
    .ptq_abort         (ptq_abort),
    .ptq_take          (ptq_take),
    .stq_ready         (stq_ready),
    .stq_data          (stq_data),
    .stq_last          (stq_last),
    .stq_take          (stq_take),
    .stq_words         (stq_words),
    .add_ready         (add_ready),
    .add_class         (add_class),
    .add_data          (add_byte_data),
    .add_last          (add_last),
    .add_abort         (add_abort),
    .add_take          (add_take),
    .line_data         (line_data),
    .line_code         (line_code),
    .line_free         (line_free),
    .tx_idle           (tx_idle),
    .add_byte          (add_byte),
    .forward_byte      (forward_byte),
    .frames_sent       (frames_sent),
    .scan_en           (scan_en)
  );

  // LINE OUTPUT
  rlt_tx_if u_tx_if (
    .clk        (tx_clk),
    .rst_n      (tx_rst_n),
    .test_mode  (test_mode),
    .line_data  (line_data),
    .line_code  (line_code),
    .tx_clk_fwd (tx_clk_fwd),
    .txd        (txd),
    .tx_ctl     (tx_ctl)
  );

  // STATUS
  // Each field is a bank of its own that loads only when its source has
  // moved away from it.
  assign stat_next.local_fair_rate = local_fair_rate;
  assign stat_next.allowed_rate    = allowed_rate;
  assign stat_next.stq_words       = stq_words;
  assign stat_next.frames_sent     = frames_sent;

  assign stat_enable[0] = (stat_next.local_fair_rate != stat_q.local_fair_rate);
  assign stat_enable[1] = (stat_next.allowed_rate != stat_q.allowed_rate);
  assign stat_enable[2] = (stat_next.stq_words != stat_q.stq_words);
  assign stat_enable[3] = (stat_next.frames_sent != stat_q.frames_sent);

  for (genvar slice = 0; slice < 2; slice++) begin : g_stat_fair
    localparam int LOW = 42 + 8 * slice;

    logic stat_clk;

    clock_gate u_gate (
      .clk         (tx_clk),
      .enable      (stat_enable[0]),
      .rst_n       (tx_rst_n),
      .test_enable (scan_en),
      .gated_clk   (stat_clk)
    );

    always_ff @(posedge stat_clk or negedge tx_rst_n) begin
      if (!tx_rst_n) begin
        stat_q[LOW +: 8] <= '0;
      end else begin
        stat_q[LOW +: 8] <= stat_next[LOW +: 8];
      end
    end
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_stat_allowed
    localparam int LOW = 26 + 8 * slice;

    logic stat_clk;

    clock_gate u_gate (
      .clk         (tx_clk),
      .enable      (stat_enable[1]),
      .rst_n       (tx_rst_n),
      .test_enable (scan_en),
      .gated_clk   (stat_clk)
    );

    always_ff @(posedge stat_clk or negedge tx_rst_n) begin
      if (!tx_rst_n) begin
        stat_q[LOW +: 8] <= '0;
      end else begin
        stat_q[LOW +: 8] <= stat_next[LOW +: 8];
      end
    end
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_stat_words
    localparam int LOW = 16 + 5 * slice;

    logic stat_clk;

    clock_gate u_gate (
      .clk         (tx_clk),
      .enable      (stat_enable[2]),
      .rst_n       (tx_rst_n),
      .test_enable (scan_en),
      .gated_clk   (stat_clk)
    );

    always_ff @(posedge stat_clk or negedge tx_rst_n) begin
      if (!tx_rst_n) begin
        stat_q[LOW +: 5] <= '0;
      end else begin
        stat_q[LOW +: 5] <= stat_next[LOW +: 5];
      end
    end
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_stat_frames
    localparam int LOW = 8 * slice;

    logic stat_clk;

    clock_gate u_gate (
      .clk         (tx_clk),
      .enable      (stat_enable[3]),
      .rst_n       (tx_rst_n),
      .test_enable (scan_en),
      .gated_clk   (stat_clk)
    );

    always_ff @(posedge stat_clk or negedge tx_rst_n) begin
      if (!tx_rst_n) begin
        stat_q[LOW +: 8] <= '0;
      end else begin
        stat_q[LOW +: 8] <= stat_next[LOW +: 8];
      end
    end
  end

  assign tx_stat = stat_q;

endmodule
