// Conservative-mode fairness: rate filters, local fair rate, advertisements and add limiting.
module rlt_fairness #(
  parameter int RATE_WIDTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        loaded,

  // CONFIGURATION
  input  logic        fair_enable,
  input  logic [31:0] rate_a0,          // reserved rate, fraction of the line rate
  input  logic [8:0]  stq_low,
  input  logic [8:0]  stq_med,
  input  logic [8:0]  stq_high,
  input  logic [3:0]  age_coef,         // log2 of each coefficient
  input  logic [3:0]  lp_coef,
  input  logic [3:0]  ramp_up_coef,
  input  logic [3:0]  ramp_down_coef,
  input  logic [15:0] advert_interval,  // tx clocks
  input  logic [15:0] age_interval,     // tx clocks

  // TRANSMITTED BYTES
  input  logic        add_byte,         // fairness-eligible add byte sent
  input  logic        forward_byte,     // transit byte other than class A0 sent
  input  logic [9:0]  stq_words,

  // RATES, tx_clk side of the crossings
  output logic        adv_valid,
  output logic [15:0] adv_rate,
  input  logic        peer_rcv_valid,
  input  logic [15:0] peer_rcv_rate,

  output logic        add_allowed,      // fairness-eligible add may start
  output logic [15:0] local_fair_rate,
  output logic [15:0] allowed_rate,

  input  logic        scan_en
);

  // Rates are fractions of the line rate in RATE_WIDTH bits, all ones being
  // the full line.
  localparam int W    = RATE_WIDTH;
  localparam int LOW  = (W + 1) / 2;
  localparam int HIGH = W + 1 - LOW;

  localparam logic [15:0] FULL_RATE = 16'hFFFF;

  // The whole update after an aging interval takes 94 tx clocks, and an add
  // limit update asked for just before it delays it by up to 25 more, so
  // shorter intervals are raised to 128 clocks.
  localparam logic [15:0] INTERVAL_MIN = 16'd128;

  // Gates per bank of W and W+1 bits and of the low half with its carry.
  localparam int RATE_SLICES = (W + 7) / 8;
  localparam int WORK_SLICES = (W + 8) / 8;
  localparam int LOW_SLICES  = (LOW + 8) / 8;

  localparam logic [W-1:0] RATE_ONES = '1;

  // Every wide sum goes through one adder of W+1 bits that is split into two
  // halves with the carry registered between them. An operation loads its
  // operands, adds the low half, then adds the high half and writes the
  // result, so no tx clock holds more than half an adder.
  typedef enum logic [4:0] {
    STEP_IDLE,
    STEP_DIVIDE_ADD,
    STEP_DIVIDE_FORWARD,
    STEP_ADD_DECAY,
    STEP_ADD_GAIN,
    STEP_FORWARD_DECAY,
    STEP_FORWARD_GAIN,
    STEP_LOW_PASS_DECAY,
    STEP_LOW_PASS_GAIN,
    STEP_TRANSMIT,
    STEP_OVERLOAD,
    STEP_HEADROOM,
    STEP_LOW_PASS_COMPARE,
    STEP_RAMP_SHIFT,
    STEP_RAMP,
    STEP_CAP,
    STEP_BASE,
    STEP_NEED,
    STEP_SCALE,
    STEP_MULTIPLY,
    STEP_LIMIT
  } step_t;

  typedef enum logic [1:0] {
    PHASE_LOAD,
    PHASE_LOW,
    PHASE_HIGH
  } phase_t;

  step_t        step_q;
  phase_t       phase_q;
  logic [15:0]  age_period_q;
  logic [15:0]  age_last_q;
  logic [15:0]  advert_last_q;
  logic [15:0]  age_timer_q;
  logic [15:0]  advert_timer_q;
  logic         age_due_q;          // an interval ended, update pending
  logic         limit_due_q;        // allowed rate changed, add limit pending
  logic         add_byte_q;         // bytes are counted a clock after they are sent
  logic         forward_byte_q;
  logic [15:0]  add_count_q;
  logic [15:0]  forward_count_q;
  logic [15:0]  add_sample_q;       // counts of the last interval
  logic [15:0]  forward_sample_q;
  logic [15:0]  remainder_q;
  logic [14:0]  quotient_q;
  logic [3:0]   bit_q;
  logic [15:0]  add_fraction_q;
  logic [15:0]  forward_fraction_q;
  logic [W-1:0] unreserved_q;
  logic [W-1:0] add_rate_q;         // aged
  logic [W-1:0] forward_rate_q;     // aged
  logic [W-1:0] lp_add_rate_q;      // aged and low-pass filtered
  logic [W-1:0] fair_rate_q;        // local fair rate
  logic         congested_q;
  logic         stq_over_low_q;
  logic         stq_over_med_q;
  logic         stq_over_high_q;
  logic [W:0]   operand_a_q;
  logic [W:0]   operand_b_q;
  logic         carry_in_q;
  logic [LOW-1:0] low_sum_q;
  logic         low_carry_q;
  logic [W:0]   work_q;             // intermediate result
  logic         overload_q;         // add plus forward above unreserved
  logic         lp_below_q;         // low-pass add rate under the local fair rate
  logic         congested_now_q;
  logic         ramp_down_q;
  logic [W-1:0] ramp_shifted_q;
  logic         ramp_round_q;       // ramp operand not a multiple of the step
  logic [15:0]  multiplier_q;
  logic [15:0]  product_q;
  logic         sticky_q;
  logic         open_next_q;
  logic [15:0]  count_limit_q;      // add bytes of an interval below the allowed rate
  logic [15:0]  limit_count_q;      // add bytes counted against count_limit_q
  logic         limit_open_q;       // allowed rate out of reach this interval
  logic [15:0]  allowed_q;
  logic         add_allowed_q;
  logic         adv_valid_q;
  logic [15:0]  adv_rate_q;

  logic         age_tick;
  logic         advert_tick;
  logic [16:0]  remainder_shift;
  logic         divide_fits;
  logic [W:0]   committed;
  logic [W-1:0] unreserved;
  logic         operation;
  logic [W:0]   operand_a;
  logic [W-1:0] shift_in;
  logic [3:0]   shift_by;
  logic [W:0]   operand_b;
  logic         subtract;
  logic         carry_in;
  logic [HIGH:0] high_sum;
  logic [W:0]   result;
  logic         carry_out;
  logic         congested;
  logic [W-1:0] ramp_operand;
  logic [3:0]   ramp_shift;
  logic [W-1:0] candidate;
  logic [W-1:0] need;
  logic [5:0]   scale_shift;
  logic [W+14:0] scaled;
  logic         scale_round;
  logic [16:0]  least_fraction;
  logic [16:0]  partial;
  logic [15:0]  advertised;

  // BANK ENABLES AND NEXT VALUES
  logic [15:0]  age_period;
  logic [15:0]  advert_last;
  logic [15:0]  age_last;
  logic         age_period_enable;
  logic         age_last_enable;
  logic         advert_last_enable;
  logic         unreserved_enable;
  logic         add_count_enable;
  logic [15:0]  add_count_next;
  logic         divide_step;
  logic         remainder_enable;
  logic [15:0]  remainder_next;
  logic [14:0]  quotient_next;
  logic [15:0]  fraction;
  logic         add_fraction_enable;
  logic         forward_fraction_enable;
  logic         operand_enable;
  logic [W:0]   operand_b_next;
  logic         low_enable;
  logic [LOW:0] low_next;
  logic [LOW_SLICES-1:0] low_clk;
  logic         high_phase;
  logic         add_rate_enable;
  logic         forward_rate_enable;
  logic         lp_add_rate_enable;
  logic         work_enable;
  logic [W:0]   work_next;
  logic         fair_rate_enable;
  logic [W-1:0] fair_rate_next;
  logic         ramp_enable;
  logic [W-1:0] ramp_shifted_next;
  logic         multiply_step;
  logic [15:0]  multiplier_next;
  logic [15:0]  product_next;
  logic         limit_step;
  logic [15:0]  count_limit_next;
  logic         limit_load;
  logic         limit_count_enable;
  logic [15:0]  limit_count_next;
  logic         allowed_enable;
  logic         adv_rate_enable;
  logic [15:0]  adv_rate_next;
  logic [15:0]  allowed_next;

  // INTERVAL TIMERS
  // The periods are registered to keep the configuration words out of the
  // tick paths. They load only when the configuration gives a new value.
  assign age_period  = (age_interval < INTERVAL_MIN) ? INTERVAL_MIN : age_interval;
  assign age_last    = age_period_q - 16'd1;
  assign advert_last = ((advert_interval < INTERVAL_MIN) ? INTERVAL_MIN : advert_interval) - 16'd1;

  assign age_period_enable  = (age_period != age_period_q);
  assign age_last_enable    = (age_last != age_last_q);
  assign advert_last_enable = (advert_last != advert_last_q);

  for (genvar slice = 0; slice < 2; slice++) begin : g_age_period
    logic age_period_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (age_period_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (age_period_clk)
    );

    always_ff @(posedge age_period_clk or negedge rst_n) begin
      if (!rst_n) begin
        age_period_q[8*slice +: 8] <= INTERVAL_MIN[8*slice +: 8];
      end else begin
        age_period_q[8*slice +: 8] <= age_period[8*slice +: 8];
      end
    end
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_age_last
    logic age_last_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (age_last_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (age_last_clk)
    );

    always_ff @(posedge age_last_clk or negedge rst_n) begin
      if (!rst_n) begin
        age_last_q[8*slice +: 8] <= 8'((INTERVAL_MIN - 16'd1) >> (8 * slice));
      end else begin
        age_last_q[8*slice +: 8] <= age_last[8*slice +: 8];
      end
    end
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_advert_last
    logic advert_last_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (advert_last_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (advert_last_clk)
    );

    always_ff @(posedge advert_last_clk or negedge rst_n) begin
      if (!rst_n) begin
        advert_last_q[8*slice +: 8] <= 8'((INTERVAL_MIN - 16'd1) >> (8 * slice));
      end else begin
        advert_last_q[8*slice +: 8] <= advert_last[8*slice +: 8];
      end
    end
  end

  assign age_tick    = loaded && (age_timer_q >= age_last_q);
  assign advert_tick = loaded && (advert_timer_q >= advert_last_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_timer_q    <= '0;
      advert_timer_q <= '0;
    end else if (!loaded) begin
      age_timer_q    <= '0;
      advert_timer_q <= '0;
    end else begin
      age_timer_q    <= age_tick ? 16'd0 : age_timer_q + 16'd1;
      advert_timer_q <= advert_tick ? 16'd0 : advert_timer_q + 16'd1;
    end
  end

  // BYTE COUNTS PER AGING INTERVAL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_byte_q     <= 1'b0;
      forward_byte_q <= 1'b0;
    end else begin
      add_byte_q     <= add_byte;
      forward_byte_q <= forward_byte;
    end
  end

  // The forward count moves in most cycles of a busy ring and stays ungated.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_count_q <= '0;
    end else if (age_tick) begin
      forward_count_q <= 16'(forward_byte_q);
    end else if (forward_byte_q && forward_count_q != '1) begin
      forward_count_q <= forward_count_q + 16'd1;
    end
  end

  assign add_count_enable = age_tick || (add_byte_q && add_count_q != '1);
  assign add_count_next   = age_tick ? 16'(add_byte_q) : add_count_q + 16'd1;

  for (genvar slice = 0; slice < 2; slice++) begin : g_add_count
    logic add_count_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (add_count_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (add_count_clk)
    );

    always_ff @(posedge add_count_clk or negedge rst_n) begin
      if (!rst_n) begin
        add_count_q[8*slice +: 8] <= '0;
      end else begin
        add_count_q[8*slice +: 8] <= add_count_next[8*slice +: 8];
      end
    end
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_sample
    logic sample_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (age_tick),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk or negedge rst_n) begin
      if (!rst_n) begin
        add_sample_q[8*slice +: 8] <= '0;
      end else begin
        add_sample_q[8*slice +: 8] <= add_count_q[8*slice +: 8];
      end
    end
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_forward_sample
    logic forward_sample_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (age_tick),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (forward_sample_clk)
    );

    always_ff @(posedge forward_sample_clk or negedge rst_n) begin
      if (!rst_n) begin
        forward_sample_q[8*slice +: 8] <= '0;
      end else begin
        forward_sample_q[8*slice +: 8] <= forward_count_q[8*slice +: 8];
      end
    end
  end

  // SERIAL DIVIDER
  // count / interval as a 16-bit fraction, one quotient bit a clock. A count
  // equal to the interval gives all ones.
  assign remainder_shift = {remainder_q, 1'b0};
  assign divide_fits     = (remainder_shift >= {1'b0, age_period_q});
  assign divide_step     = (step_q == STEP_DIVIDE_ADD) || (step_q == STEP_DIVIDE_FORWARD);

  // While idle the remainder follows the add sample, which changes only at
  // an aging tick, so it loads in idle only when the two differ.
  assign remainder_enable = divide_step || ((step_q == STEP_IDLE) && (remainder_q != add_sample_q));

  always_comb begin
    remainder_next = add_sample_q;
    if (divide_step) begin
      if (step_q == STEP_DIVIDE_ADD && bit_q == 4'd0) begin
        remainder_next = forward_sample_q;
      end else if (divide_fits) begin
        remainder_next = 16'(remainder_shift - {1'b0, age_period_q});
      end else begin
        remainder_next = remainder_shift[15:0];
      end
    end
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_remainder
    logic remainder_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (remainder_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (remainder_clk)
    );

    always_ff @(posedge remainder_clk or negedge rst_n) begin
      if (!rst_n) begin
        remainder_q[8*slice +: 8] <= '0;
      end else begin
        remainder_q[8*slice +: 8] <= remainder_next[8*slice +: 8];
      end
    end
  end

  assign quotient_next = {quotient_q[13:0], divide_fits};
  assign fraction      = {quotient_q, divide_fits};

  for (genvar slice = 0; slice < 2; slice++) begin : g_quotient
    localparam int FIRST = slice * 15 / 2;
    localparam int LAST  = (slice + 1) * 15 / 2 - 1;

    logic quotient_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (divide_step),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (quotient_clk)
    );

    always_ff @(posedge quotient_clk or negedge rst_n) begin
      if (!rst_n) begin
        quotient_q[LAST:FIRST] <= '0;
      end else begin
        quotient_q[LAST:FIRST] <= quotient_next[LAST:FIRST];
      end
    end
  end

  assign add_fraction_enable     = (step_q == STEP_DIVIDE_ADD) && (bit_q == 4'd0);
  assign forward_fraction_enable = (step_q == STEP_DIVIDE_FORWARD) && (bit_q == 4'd0);

  for (genvar slice = 0; slice < 2; slice++) begin : g_add_fraction
    logic add_fraction_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (add_fraction_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (add_fraction_clk)
    );

    always_ff @(posedge add_fraction_clk or negedge rst_n) begin
      if (!rst_n) begin
        add_fraction_q[8*slice +: 8] <= '0;
      end else begin
        add_fraction_q[8*slice +: 8] <= fraction[8*slice +: 8];
      end
    end
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_forward_fraction
    logic forward_fraction_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (forward_fraction_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (forward_fraction_clk)
    );

    always_ff @(posedge forward_fraction_clk or negedge rst_n) begin
      if (!rst_n) begin
        forward_fraction_q[8*slice +: 8] <= '0;
      end else begin
        forward_fraction_q[8*slice +: 8] <= fraction[8*slice +: 8];
      end
    end
  end

  // UNRESERVED RATE
  // The line less the reserved rate rounded up. A reserved rate that rounds
  // up to the whole line carries out of W bits and leaves nothing.
  if (W <= 32) begin : g_unreserved_narrow
    assign committed = (W+1)'(({1'b0, rate_a0} + ((33'd1 << (32 - W)) - 33'd1)) >> (32 - W));
  end else begin : g_unreserved_wide
    assign committed = {1'b0, rate_a0, {(W-32){1'b0}}};
  end

  assign unreserved        = committed[W] ? '0 : ~committed[W-1:0];
  assign unreserved_enable = (unreserved != unreserved_q);

  for (genvar slice = 0; slice < RATE_SLICES; slice++) begin : g_unreserved
    localparam int FIRST = slice * W / RATE_SLICES;
    localparam int LAST  = (slice + 1) * W / RATE_SLICES - 1;

    logic unreserved_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (unreserved_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (unreserved_clk)
    );

    always_ff @(posedge unreserved_clk or negedge rst_n) begin
      if (!rst_n) begin
        unreserved_q[LAST:FIRST] <= RATE_ONES[LAST:FIRST];
      end else begin
        unreserved_q[LAST:FIRST] <= unreserved[LAST:FIRST];
      end
    end
  end

  // OPERANDS
  // Filters: old - old/2^k + in/2^k in two operations. The truncations lose
  // at most 2^k units of 2^-RATE_WIDTH, far below the 16-bit rates exchanged.
  assign operation = step_q inside {STEP_ADD_DECAY, STEP_ADD_GAIN, STEP_FORWARD_DECAY, STEP_FORWARD_GAIN,
                                    STEP_LOW_PASS_DECAY, STEP_LOW_PASS_GAIN, STEP_TRANSMIT, STEP_OVERLOAD,
                                    STEP_HEADROOM, STEP_LOW_PASS_COMPARE, STEP_RAMP, STEP_CAP, STEP_BASE,
                                    STEP_NEED};

  always_comb begin
    operand_a = {1'b0, add_rate_q};
    shift_in  = add_rate_q;
    shift_by  = age_coef;
    subtract  = 1'b1;
    case (step_q)
      STEP_ADD_GAIN: begin
        shift_in = {add_fraction_q, {(W-16){1'b0}}};
        subtract = 1'b0;
      end
      STEP_FORWARD_DECAY: begin
        operand_a = {1'b0, forward_rate_q};
        shift_in  = forward_rate_q;
      end
      STEP_FORWARD_GAIN: begin
        operand_a = {1'b0, forward_rate_q};
        shift_in  = {forward_fraction_q, {(W-16){1'b0}}};
        subtract  = 1'b0;
      end
      STEP_LOW_PASS_DECAY: begin
        operand_a = {1'b0, lp_add_rate_q};
        shift_in  = lp_add_rate_q;
        shift_by  = lp_coef;
      end
      STEP_LOW_PASS_GAIN: begin
        operand_a = {1'b0, lp_add_rate_q};
        shift_by  = lp_coef;
        subtract  = 1'b0;
      end
      STEP_TRANSMIT: begin
        shift_in = forward_rate_q;
        shift_by = 4'd0;
        subtract = 1'b0;
      end
      STEP_OVERLOAD,
      STEP_HEADROOM: begin
        operand_a = {1'b0, unreserved_q};
        shift_in  = fair_rate_q;
        shift_by  = 4'd0;
      end
      STEP_LOW_PASS_COMPARE: begin
        operand_a = {1'b0, lp_add_rate_q};
        shift_in  = fair_rate_q;
        shift_by  = 4'd0;
      end
      STEP_RAMP: begin
        operand_a = {1'b0, fair_rate_q};
        shift_in  = ramp_shifted_q;
        shift_by  = 4'd0;
        subtract  = congested_now_q;
      end
      STEP_CAP: begin
        operand_a = {1'b0, unreserved_q};
        shift_in  = candidate;
        shift_by  = 4'd0;
      end
      STEP_NEED: begin
        operand_a = {1'b0, allowed_q, {(W-16){1'b0}}};
        shift_by  = 4'd0;
      end
      default: ;
    endcase
  end

  always_comb begin
    operand_b = {1'b0, shift_in >> shift_by};
    if (step_q == STEP_OVERLOAD || step_q == STEP_NEED) begin
      operand_b = work_q;
    end
  end

  // Ramp steps are rounded up: the remainder enters as the carry of a ramp up,
  // and a ramp down takes away the step plus one less the remainder.
  always_comb begin
    carry_in = subtract;
    if (step_q == STEP_RAMP) begin
      carry_in = congested_now_q ^ ramp_round_q;
    end
  end

  assign operand_enable = operation && (phase_q == PHASE_LOAD);
  assign operand_b_next = subtract ? ~operand_b : operand_b;

  for (genvar slice = 0; slice < WORK_SLICES; slice++) begin : g_operand_a
    localparam int FIRST = slice * (W + 1) / WORK_SLICES;
    localparam int LAST  = (slice + 1) * (W + 1) / WORK_SLICES - 1;

    logic operand_a_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (operand_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (operand_a_clk)
    );

    always_ff @(posedge operand_a_clk or negedge rst_n) begin
      if (!rst_n) begin
        operand_a_q[LAST:FIRST] <= '0;
      end else begin
        operand_a_q[LAST:FIRST] <= operand_a[LAST:FIRST];
      end
    end
  end

  for (genvar slice = 0; slice < WORK_SLICES; slice++) begin : g_operand_b
    localparam int FIRST = slice * (W + 1) / WORK_SLICES;
    localparam int LAST  = (slice + 1) * (W + 1) / WORK_SLICES - 1;

    logic operand_b_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (operand_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (operand_b_clk)
    );

    always_ff @(posedge operand_b_clk or negedge rst_n) begin
      if (!rst_n) begin
        operand_b_q[LAST:FIRST] <= '0;
      end else begin
        operand_b_q[LAST:FIRST] <= operand_b_next[LAST:FIRST];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_in_q <= 1'b0;
    end else if (operand_enable) begin
      carry_in_q <= carry_in;
    end
  end

  // SPLIT ADDER
  // The low half is summed in every cycle, but its inputs change only with
  // an operand load, and the phase is PHASE_LOW exactly in the cycle after
  // one. Its register is clocked only then and keeps the same values.
  assign low_next   = {1'b0, operand_a_q[LOW-1:0]} + {1'b0, operand_b_q[LOW-1:0]} + (LOW+1)'(carry_in_q);
  assign low_enable = (phase_q == PHASE_LOW);

  for (genvar slice = 0; slice < LOW_SLICES; slice++) begin : g_low
    localparam int FIRST = slice * LOW / LOW_SLICES;
    localparam int LAST  = (slice + 1) * LOW / LOW_SLICES - 1;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (low_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (low_clk[slice])
    );

    always_ff @(posedge low_clk[slice] or negedge rst_n) begin
      if (!rst_n) begin
        low_sum_q[LAST:FIRST] <= '0;
      end else begin
        low_sum_q[LAST:FIRST] <= low_next[LAST:FIRST];
      end
    end
  end

  always_ff @(posedge low_clk[LOW_SLICES-1] or negedge rst_n) begin
    if (!rst_n) begin
      low_carry_q <= 1'b0;
    end else begin
      low_carry_q <= low_next[LOW];
    end
  end

  assign high_sum  = {1'b0, operand_a_q[W:LOW]} + {1'b0, operand_b_q[W:LOW]} + (HIGH+1)'(low_carry_q);
  assign result    = {high_sum[HIGH-1:0], low_sum_q};
  assign carry_out = high_sum[HIGH];

  // CONGESTION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stq_over_low_q  <= 1'b0;
      stq_over_med_q  <= 1'b0;
      stq_over_high_q <= 1'b0;
    end else begin
      stq_over_low_q  <= (stq_words >= {1'b0, stq_low});
      stq_over_med_q  <= (stq_words >= {1'b0, stq_med});
      stq_over_high_q <= (stq_words >= {1'b0, stq_high});
    end
  end

  assign congested = stq_over_low_q || overload_q;

  // LOCAL FAIR RATE
  always_comb begin
    if (congested) begin
      ramp_operand = fair_rate_q;
      ramp_shift   = ramp_down_coef;
      if (stq_over_high_q && ramp_down_coef != 4'd0) begin
        ramp_shift = ramp_down_coef - 4'd1;
      end
    end else begin
      ramp_operand = work_q[W-1:0];
      ramp_shift   = ramp_up_coef;
    end
  end

  always_comb begin
    candidate = fair_rate_q;
    if (!fair_enable) begin
      candidate = unreserved_q;
    end else if (!congested_now_q) begin
      candidate = work_q[W-1:0];
    end else if (!congested_q) begin
      candidate = lp_below_q ? lp_add_rate_q : fair_rate_q;
    end else if (ramp_down_q) begin
      candidate = work_q[W-1:0];
    end
  end

  // ADD LIMIT
  // The add rate that the next aging would give stays below the allowed rate
  // while fewer than count_limit add bytes are counted in the interval. With
  // base = add - add/2^k, need = allowed - base and I the interval, that is
  // ceil(ceil(need * 2^k / 2^(W-16)) * I / 2^16) bytes.
  assign need           = work_q[W-1:0];
  assign scale_shift    = 6'(W - 1) - 6'(age_coef);
  assign scaled         = {need, 15'b0} >> scale_shift;
  assign scale_round    = ({need, 15'b0} & ~({(W+15){1'b1}} << scale_shift)) != '0;
  assign least_fraction = {|scaled[W+14:16], scaled[15:0]} + 17'(scale_round);
  assign partial        = {1'b0, product_q} + (multiplier_q[0] ? {1'b0, age_period_q} : 17'd0);

  // SEQUENCE AFTER EACH AGING INTERVAL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q             <= STEP_IDLE;
      phase_q            <= PHASE_LOAD;
      age_due_q          <= 1'b0;
      limit_due_q        <= 1'b0;
      bit_q              <= '0;
      congested_q        <= 1'b0;
      overload_q         <= 1'b0;
      lp_below_q         <= 1'b0;
      congested_now_q    <= 1'b0;
      ramp_down_q        <= 1'b0;
      ramp_round_q       <= 1'b0;
      sticky_q           <= 1'b0;
      open_next_q        <= 1'b1;
      limit_open_q       <= 1'b1;
    end else begin
      if (age_tick) begin
        age_due_q <= 1'b1;
      end else if (step_q == STEP_IDLE) begin
        age_due_q <= 1'b0;
      end

      if (peer_rcv_valid) begin
        limit_due_q <= 1'b1;
      end else if (step_q == STEP_BASE) begin
        limit_due_q <= 1'b0;
      end

      if (operation && phase_q != PHASE_HIGH) begin
        phase_q <= phase_t'(phase_q + 2'd1);
      end else begin
        phase_q <= PHASE_LOAD;
      end

      case (step_q)
        STEP_IDLE: begin
          if (age_due_q) begin
            step_q <= STEP_DIVIDE_ADD;
          end else if (limit_due_q) begin
            step_q <= STEP_BASE;
          end
          bit_q <= 4'd15;
        end

        STEP_DIVIDE_ADD,
        STEP_DIVIDE_FORWARD: begin
          bit_q <= bit_q - 4'd1;
          if (bit_q == 4'd0) begin
            step_q <= (step_q == STEP_DIVIDE_ADD) ? STEP_DIVIDE_FORWARD : STEP_ADD_DECAY;
          end
        end

        // rate filters
        STEP_ADD_DECAY: begin
          if (phase_q == PHASE_HIGH) begin
            step_q <= STEP_ADD_GAIN;
          end
        end
        STEP_ADD_GAIN: begin
          if (phase_q == PHASE_HIGH) begin
            step_q <= STEP_FORWARD_DECAY;
          end
        end
        STEP_FORWARD_DECAY: begin
          if (phase_q == PHASE_HIGH) begin
            step_q <= STEP_FORWARD_GAIN;
          end
        end
        STEP_FORWARD_GAIN: begin
          if (phase_q == PHASE_HIGH) begin
            step_q <= STEP_LOW_PASS_DECAY;
          end
        end
        STEP_LOW_PASS_DECAY: begin
          if (phase_q == PHASE_HIGH) begin
            step_q <= STEP_LOW_PASS_GAIN;
          end
        end
        STEP_LOW_PASS_GAIN: begin
          if (phase_q == PHASE_HIGH) begin
            step_q <= STEP_TRANSMIT;
          end
        end

        // congestion and ramp
        STEP_TRANSMIT: begin
          if (phase_q == PHASE_HIGH) begin
            step_q <= STEP_OVERLOAD;
          end
        end
        STEP_OVERLOAD: begin
          if (phase_q == PHASE_HIGH) begin
            overload_q <= !carry_out;
            step_q     <= STEP_HEADROOM;
          end
        end
        STEP_HEADROOM: begin
          if (phase_q == PHASE_HIGH) begin
            step_q <= STEP_LOW_PASS_COMPARE;
          end
        end
        STEP_LOW_PASS_COMPARE: begin
          if (phase_q == PHASE_HIGH) begin
            lp_below_q <= !carry_out;
            step_q     <= STEP_RAMP_SHIFT;
          end
        end
        STEP_RAMP_SHIFT: begin
          congested_now_q <= congested;
          ramp_down_q     <= stq_over_med_q || overload_q;
          ramp_round_q    <= (ramp_operand & ~({W{1'b1}} << ramp_shift)) != '0;
          step_q          <= STEP_RAMP;
        end
        STEP_RAMP: begin
          if (phase_q == PHASE_HIGH) begin
            step_q <= STEP_CAP;
          end
        end
        STEP_CAP: begin
          if (phase_q == PHASE_HIGH) begin
            congested_q <= fair_enable && congested_now_q;
            step_q      <= STEP_BASE;
          end
        end

        // add limit
        STEP_BASE: begin
          if (phase_q == PHASE_HIGH) begin
            step_q <= STEP_NEED;
          end
        end
        STEP_NEED: begin
          if (phase_q == PHASE_HIGH) begin
            step_q <= STEP_SCALE;
          end
        end
        STEP_SCALE: begin
          open_next_q <= least_fraction[16];
          sticky_q    <= 1'b0;
          bit_q       <= 4'd15;
          step_q      <= STEP_MULTIPLY;
        end
        STEP_MULTIPLY: begin
          sticky_q <= sticky_q || partial[0];
          bit_q    <= bit_q - 4'd1;
          if (bit_q == 4'd0) begin
            step_q <= STEP_LIMIT;
          end
        end
        default: begin
          limit_open_q <= open_next_q;
          step_q       <= STEP_IDLE;
        end
      endcase
    end
  end

  // FILTERED RATES
  assign high_phase          = (phase_q == PHASE_HIGH);
  assign add_rate_enable     = high_phase && (step_q == STEP_ADD_DECAY || step_q == STEP_ADD_GAIN);
  assign forward_rate_enable = high_phase && (step_q == STEP_FORWARD_DECAY || step_q == STEP_FORWARD_GAIN);
  assign lp_add_rate_enable  = high_phase && (step_q == STEP_LOW_PASS_DECAY || step_q == STEP_LOW_PASS_GAIN);

  for (genvar slice = 0; slice < RATE_SLICES; slice++) begin : g_add_rate
    localparam int FIRST = slice * W / RATE_SLICES;
    localparam int LAST  = (slice + 1) * W / RATE_SLICES - 1;

    logic add_rate_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (add_rate_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (add_rate_clk)
    );

    always_ff @(posedge add_rate_clk or negedge rst_n) begin
      if (!rst_n) begin
        add_rate_q[LAST:FIRST] <= '0;
      end else begin
        add_rate_q[LAST:FIRST] <= result[LAST:FIRST];
      end
    end
  end

  for (genvar slice = 0; slice < RATE_SLICES; slice++) begin : g_forward_rate
    localparam int FIRST = slice * W / RATE_SLICES;
    localparam int LAST  = (slice + 1) * W / RATE_SLICES - 1;

    logic forward_rate_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (forward_rate_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (forward_rate_clk)
    );

    always_ff @(posedge forward_rate_clk or negedge rst_n) begin
      if (!rst_n) begin
        forward_rate_q[LAST:FIRST] <= '0;
      end else begin
        forward_rate_q[LAST:FIRST] <= result[LAST:FIRST];
      end
    end
  end

  for (genvar slice = 0; slice < RATE_SLICES; slice++) begin : g_lp_add_rate
    localparam int FIRST = slice * W / RATE_SLICES;
    localparam int LAST  = (slice + 1) * W / RATE_SLICES - 1;

    logic lp_add_rate_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lp_add_rate_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (lp_add_rate_clk)
    );

    always_ff @(posedge lp_add_rate_clk or negedge rst_n) begin
      if (!rst_n) begin
        lp_add_rate_q[LAST:FIRST] <= '0;
      end else begin
        lp_add_rate_q[LAST:FIRST] <= result[LAST:FIRST];
      end
    end
  end

  // WORKING VALUE
  always_comb begin
    work_enable = 1'b0;
    work_next   = result;
    case (step_q)
      STEP_TRANSMIT,
      STEP_RAMP,
      STEP_BASE: begin
        work_enable = high_phase;
      end
      STEP_HEADROOM,
      STEP_NEED: begin
        work_enable = high_phase;
        work_next   = carry_out ? result : '0;
      end
      STEP_CAP: begin
        work_enable = (phase_q == PHASE_LOAD);
        work_next   = {1'b0, candidate};
      end
      default: ;
    endcase
  end

  for (genvar slice = 0; slice < WORK_SLICES; slice++) begin : g_work
    localparam int FIRST = slice * (W + 1) / WORK_SLICES;
    localparam int LAST  = (slice + 1) * (W + 1) / WORK_SLICES - 1;

    logic work_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (work_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (work_clk)
    );

    always_ff @(posedge work_clk or negedge rst_n) begin
      if (!rst_n) begin
        work_q[LAST:FIRST] <= '0;
      end else begin
        work_q[LAST:FIRST] <= work_next[LAST:FIRST];
      end
    end
  end

  // FAIR RATE AND RAMP STEP
  // The fair rate and the advertised rate keep their reset values until the
  // first configuration load. Their gates stay open until then, so the two
  // banks are clocked through a reset as well.
  assign fair_rate_enable  = !loaded || (high_phase && (step_q == STEP_CAP));
  assign fair_rate_next    = !loaded ? RATE_ONES : (carry_out ? work_q[W-1:0] : unreserved_q);
  assign ramp_enable       = (step_q == STEP_RAMP_SHIFT);
  assign ramp_shifted_next = ramp_operand >> ramp_shift;

  for (genvar slice = 0; slice < RATE_SLICES; slice++) begin : g_fair_rate
    localparam int FIRST = slice * W / RATE_SLICES;
    localparam int LAST  = (slice + 1) * W / RATE_SLICES - 1;

    logic fair_rate_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fair_rate_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (fair_rate_clk)
    );

    always_ff @(posedge fair_rate_clk or negedge rst_n) begin
      if (!rst_n) begin
        fair_rate_q[LAST:FIRST] <= RATE_ONES[LAST:FIRST];
      end else begin
        fair_rate_q[LAST:FIRST] <= fair_rate_next[LAST:FIRST];
      end
    end
  end

  for (genvar slice = 0; slice < RATE_SLICES; slice++) begin : g_ramp_shifted
    localparam int FIRST = slice * W / RATE_SLICES;
    localparam int LAST  = (slice + 1) * W / RATE_SLICES - 1;

    logic ramp_shifted_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (ramp_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (ramp_shifted_clk)
    );

    always_ff @(posedge ramp_shifted_clk or negedge rst_n) begin
      if (!rst_n) begin
        ramp_shifted_q[LAST:FIRST] <= '0;
      end else begin
        ramp_shifted_q[LAST:FIRST] <= ramp_shifted_next[LAST:FIRST];
      end
    end
  end

  // MULTIPLIER
  // The limit step is the default of the sequence, so unused step codes
  // load the count limit as well.
  assign multiply_step    = (step_q == STEP_SCALE) || (step_q == STEP_MULTIPLY);
  assign multiplier_next  = (step_q == STEP_SCALE) ? least_fraction[15:0] : {1'b0, multiplier_q[15:1]};
  assign product_next     = (step_q == STEP_SCALE) ? 16'd0 : partial[16:1];
  assign limit_step       = (step_q >= STEP_LIMIT);
  assign count_limit_next = product_q + 16'(sticky_q);

  for (genvar slice = 0; slice < 2; slice++) begin : g_multiplier
    logic multiplier_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (multiply_step),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (multiplier_clk)
    );

    always_ff @(posedge multiplier_clk or negedge rst_n) begin
      if (!rst_n) begin
        multiplier_q[8*slice +: 8] <= '0;
      end else begin
        multiplier_q[8*slice +: 8] <= multiplier_next[8*slice +: 8];
      end
    end
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_product
    logic product_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (multiply_step),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        product_q[8*slice +: 8] <= '0;
      end else begin
        product_q[8*slice +: 8] <= product_next[8*slice +: 8];
      end
    end
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_count_limit
    logic count_limit_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (limit_step),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_limit_clk)
    );

    always_ff @(posedge count_limit_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_limit_q[8*slice +: 8] <= '0;
      end else begin
        count_limit_q[8*slice +: 8] <= count_limit_next[8*slice +: 8];
      end
    end
  end

  // ADVERTISEMENT
  // The full rate is advertised once the local fair rate is back within the
  // last 16-bit step of the unreserved rate, which the ramp only approaches.
  assign advertised = (!fair_enable || fair_rate_q[W-1 -: 16] >= unreserved_q[W-1 -: 16]) ? FULL_RATE
                                                                                         : fair_rate_q[W-1 -: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adv_valid_q <= 1'b0;
    end else begin
      adv_valid_q <= advert_tick;
    end
  end

  assign adv_rate_enable = !loaded || advert_tick;
  assign adv_rate_next   = !loaded ? FULL_RATE : advertised;

  for (genvar slice = 0; slice < 2; slice++) begin : g_adv_rate
    logic adv_rate_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (adv_rate_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (adv_rate_clk)
    );

    always_ff @(posedge adv_rate_clk or negedge rst_n) begin
      if (!rst_n) begin
        adv_rate_q[8*slice +: 8] <= FULL_RATE[8*slice +: 8];
      end else begin
        adv_rate_q[8*slice +: 8] <= adv_rate_next[8*slice +: 8];
      end
    end
  end

  // ADD LIMITING
  // With fairness off the allowed rate is held at the full rate, so it
  // loads then only while it differs.
  assign allowed_enable = fair_enable ? peer_rcv_valid : (allowed_q != FULL_RATE);
  assign allowed_next   = fair_enable ? peer_rcv_rate : FULL_RATE;

  for (genvar slice = 0; slice < 2; slice++) begin : g_allowed
    logic allowed_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (allowed_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (allowed_clk)
    );

    always_ff @(posedge allowed_clk or negedge rst_n) begin
      if (!rst_n) begin
        allowed_q[8*slice +: 8] <= FULL_RATE[8*slice +: 8];
      end else begin
        allowed_q[8*slice +: 8] <= allowed_next[8*slice +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_allowed_q <= 1'b1;
    end else begin
      add_allowed_q <= !fair_enable || (allowed_q == FULL_RATE) || limit_open_q || (limit_count_q < count_limit_q);
    end
  end

  // Until the limit of a new interval is in place, the bytes after the aging
  // tick are still counted against the limit of the last interval. Starting
  // from zero there would let a long frame through on a stale limit.
  assign limit_load         = (step_q == STEP_LIMIT) && !age_due_q && !age_tick;
  assign limit_count_enable = limit_load || (add_byte_q && limit_count_q != '1);
  assign limit_count_next   = limit_load ? add_count_q + 16'(add_byte_q && add_count_q != '1) : limit_count_q + 16'd1;

  for (genvar slice = 0; slice < 2; slice++) begin : g_limit_count
    logic limit_count_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (limit_count_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (limit_count_clk)
    );

    always_ff @(posedge limit_count_clk or negedge rst_n) begin
      if (!rst_n) begin
        limit_count_q[8*slice +: 8] <= '0;
      end else begin
        limit_count_q[8*slice +: 8] <= limit_count_next[8*slice +: 8];
      end
    end
  end

  assign adv_valid       = adv_valid_q;
  assign adv_rate        = adv_rate_q;
  assign add_allowed     = add_allowed_q;
  assign local_fair_rate = fair_rate_q[W-1 -: 16];
  assign allowed_rate    = allowed_q;

endmodule
