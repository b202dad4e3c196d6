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
  output logic [15:0] allowed_rate
);

  // Rates are fractions of the line rate in RATE_WIDTH bits, all ones being
  // the full line. Byte counts of one aging interval are turned into such
  // fractions by a serial divider, one count after the other.
  localparam int W = RATE_WIDTH;
  localparam logic [15:0] FULL_RATE     = 16'hFFFF;
  localparam logic [15:0] INTERVAL_MIN  = 16'd64;

  // Each filter takes three steps and the fair rate four, with the shifted
  // operands, differences and sums held in registers between them, so that
  // no update needs more than one adder in a tx clock.
  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_DIVIDE_ADD,
    STEP_DIVIDE_FORWARD,
    STEP_AGE_ADD,
    STEP_AGE_ADD_DELTA,
    STEP_AGE_ADD_SUM,
    STEP_AGE_FORWARD,
    STEP_AGE_FORWARD_DELTA,
    STEP_AGE_FORWARD_SUM,
    STEP_LOW_PASS,
    STEP_LOW_PASS_DELTA,
    STEP_LOW_PASS_SUM,
    STEP_FAIR_OPERAND,
    STEP_FAIR_STEP,
    STEP_FAIR_SUM,
    STEP_FAIR_RATE
  } step_t;

  step_t        step_q;
  logic [15:0]  age_timer_q;
  logic [15:0]  advert_timer_q;
  logic [15:0]  add_count_q;
  logic [15:0]  forward_count_q;
  logic [15:0]  forward_sample_q;   // count of the last interval
  logic [15:0]  remainder_q;
  logic [14:0]  quotient_q;
  logic [3:0]   bit_q;
  logic [15:0]  add_fraction_q;
  logic [15:0]  forward_fraction_q;
  logic [W-1:0] add_rate_q;         // aged
  logic [W-1:0] forward_rate_q;     // aged
  logic [W-1:0] lp_add_rate_q;      // aged and low-pass filtered
  logic [W-1:0] fair_rate_q;        // local fair rate
  logic         congested_q;
  logic [W-1:0] decay_q;            // old >> k of the filter in progress
  logic [W-1:0] gain_q;             // in >> k of the filter in progress
  logic [W:0]   delta_q;            // gain_q - decay_q
  logic [W-1:0] ramp_operand_q;
  logic [3:0]   ramp_shift_q;
  logic [W-1:0] ramp_step_q;
  logic         congested_now_q;
  logic         ramp_down_q;
  logic [W-1:0] fair_up_q;          // local fair rate plus the step
  logic [W-1:0] fair_down_q;        // local fair rate less the step
  logic         lp_below_q;         // low-pass add rate under the local fair rate
  logic         over_unreserved_q;
  logic [15:0]  allowed_q;
  logic         add_allowed_q;
  logic         adv_valid_q;
  logic [15:0]  adv_rate_q;

  logic [15:0]  age_period;
  logic [15:0]  advert_period;
  logic         age_tick;
  logic         advert_tick;
  logic [16:0]  remainder_shift;
  logic         divide_fits;
  logic [W-1:0] unreserved;
  logic [W-1:0] filter_old;
  logic [W-1:0] filter_in;
  logic [3:0]   filter_shift;
  logic [W-1:0] filter_next;
  logic [W:0]   nr_rate;
  logic         stq_over_low;
  logic         stq_over_med;
  logic         stq_over_high;
  logic         congested;
  logic [W-1:0] ramp_operand;
  logic [3:0]   ramp_shift;
  logic [W-1:0] ramp_shifted;
  logic [W-1:0] ramp_step;
  logic [W-1:0] fair_next;
  logic [15:0]  advertised;

  // INTERVAL TIMERS
  assign age_period    = (age_interval < INTERVAL_MIN) ? INTERVAL_MIN : age_interval;
  assign advert_period = (advert_interval < INTERVAL_MIN) ? INTERVAL_MIN : advert_interval;
  assign age_tick      = loaded && (age_timer_q >= age_period - 16'd1);
  assign advert_tick   = loaded && (advert_timer_q >= advert_period - 16'd1);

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
      add_count_q      <= '0;
      forward_count_q  <= '0;
      forward_sample_q <= '0;
    end else if (age_tick) begin
      add_count_q      <= 16'(add_byte);
      forward_count_q  <= 16'(forward_byte);
      forward_sample_q <= forward_count_q;
    end else begin
      if (add_byte && add_count_q != '1) begin
        add_count_q <= add_count_q + 16'd1;
      end
      if (forward_byte && forward_count_q != '1) begin
        forward_count_q <= forward_count_q + 16'd1;
      end
    end
  end

  // SERIAL DIVIDER
  // count / interval as a 16-bit fraction, one quotient bit a clock. A count
  // equal to the interval gives all ones.
  assign remainder_shift = {remainder_q, 1'b0};
  assign divide_fits     = (remainder_shift >= {1'b0, age_period});

  // RATE FILTERS
  // One filter for the three rates: old - old/2^k + in/2^k. The truncations lose at most
  // 2^k units of 2^-RATE_WIDTH, far below the 16-bit rates exchanged.
  always_comb begin
    filter_old   = add_rate_q;
    filter_in    = {add_fraction_q, {(W-16){1'b0}}};
    filter_shift = age_coef;
    case (step_q)
      STEP_AGE_FORWARD,
      STEP_AGE_FORWARD_DELTA,
      STEP_AGE_FORWARD_SUM: begin
        filter_old = forward_rate_q;
        filter_in  = {forward_fraction_q, {(W-16){1'b0}}};
      end
      STEP_LOW_PASS,
      STEP_LOW_PASS_DELTA,
      STEP_LOW_PASS_SUM: begin
        filter_old   = lp_add_rate_q;
        filter_in    = add_rate_q;
        filter_shift = lp_coef;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decay_q <= '0;
      gain_q  <= '0;
      delta_q <= '0;
    end else begin
      decay_q <= filter_old >> filter_shift;
      gain_q  <= filter_in >> filter_shift;
      delta_q <= {1'b0, gain_q} - {1'b0, decay_q};
    end
  end

  assign filter_next = W'({1'b0, filter_old} + delta_q);

  // UNRESERVED RATE
  // The line less the reserved rate rounded up, so the unreserved rate is
  // rounded down.
  if (W <= 32) begin : g_unreserved_narrow
    assign unreserved = ~W'(({1'b0, rate_a0} + ((33'd1 << (32 - W)) - 33'd1)) >> (32 - W));
  end else begin : g_unreserved_wide
    assign unreserved = ~({rate_a0, {(W-32){1'b0}}});
  end

  // CONGESTION
  assign nr_rate       = {1'b0, add_rate_q} + {1'b0, forward_rate_q};
  assign stq_over_low  = (stq_words >= {1'b0, stq_low});
  assign stq_over_med  = (stq_words >= {1'b0, stq_med});
  assign stq_over_high = (stq_words >= {1'b0, stq_high});
  assign congested     = stq_over_low || (nr_rate > {1'b0, unreserved});

  // LOCAL FAIR RATE
  // A step is never less than one unit, so that the rate always reaches its
  // target, even with a ramp coefficient of 2^15.
  always_comb begin
    if (congested) begin
      ramp_operand = fair_rate_q;
      ramp_shift   = ramp_down_coef;
      if (stq_over_high && ramp_down_coef != 4'd0) begin
        ramp_shift = ramp_down_coef - 4'd1;
      end
    end else begin
      ramp_operand = (unreserved > fair_rate_q) ? unreserved - fair_rate_q : '0;
      ramp_shift   = ramp_up_coef;
    end
  end

  assign ramp_shifted = ramp_operand_q >> ramp_shift_q;
  assign ramp_step    = {ramp_shifted[W-1:1], ramp_shifted[0] || (ramp_shifted == '0 && ramp_operand_q != '0)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_operand_q    <= '0;
      ramp_shift_q      <= '0;
      ramp_step_q       <= '0;
      congested_now_q   <= 1'b0;
      ramp_down_q       <= 1'b0;
      fair_up_q         <= '0;
      fair_down_q       <= '0;
      lp_below_q        <= 1'b0;
      over_unreserved_q <= 1'b0;
    end else begin
      if (step_q == STEP_FAIR_OPERAND) begin
        ramp_operand_q  <= ramp_operand;
        ramp_shift_q    <= ramp_shift;
        congested_now_q <= congested;
        ramp_down_q     <= stq_over_med || (nr_rate > {1'b0, unreserved});
      end
      ramp_step_q       <= ramp_step;
      fair_up_q         <= fair_rate_q + ramp_step_q;
      fair_down_q       <= fair_rate_q - ramp_step_q;
      lp_below_q        <= (lp_add_rate_q < fair_rate_q);
      over_unreserved_q <= (fair_rate_q > unreserved);
    end
  end

  always_comb begin
    fair_next = fair_rate_q;
    if (!fair_enable) begin
      fair_next = unreserved;
    end else if (over_unreserved_q) begin
      fair_next = unreserved;
    end else if (!congested_now_q) begin
      fair_next = fair_up_q;
    end else if (!congested_q) begin
      fair_next = lp_below_q ? lp_add_rate_q : fair_rate_q;
    end else if (ramp_down_q) begin
      fair_next = fair_down_q;
    end
  end

  // SEQUENCE AFTER EACH AGING INTERVAL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q             <= STEP_IDLE;
      remainder_q        <= '0;
      quotient_q         <= '0;
      bit_q              <= '0;
      add_fraction_q     <= '0;
      forward_fraction_q <= '0;
      add_rate_q         <= '0;
      forward_rate_q     <= '0;
      lp_add_rate_q      <= '0;
      fair_rate_q        <= '1;
      congested_q        <= 1'b0;
    end else begin
      case (step_q)
        STEP_IDLE: begin
          if (age_tick) begin
            step_q <= STEP_DIVIDE_ADD;
          end
          remainder_q <= add_count_q;
          bit_q       <= 4'd15;
        end
        STEP_DIVIDE_ADD,
        STEP_DIVIDE_FORWARD: begin
          if (divide_fits) begin
            remainder_q <= 16'(remainder_shift - {1'b0, age_period});
          end else begin
            remainder_q <= remainder_shift[15:0];
          end
          quotient_q <= {quotient_q[13:0], divide_fits};
          bit_q      <= bit_q - 4'd1;
          if (bit_q == 4'd0) begin
            if (step_q == STEP_DIVIDE_ADD) begin
              add_fraction_q <= {quotient_q, divide_fits};
              remainder_q    <= forward_sample_q;
              step_q         <= STEP_DIVIDE_FORWARD;
            end else begin
              forward_fraction_q <= {quotient_q, divide_fits};
              step_q             <= STEP_AGE_ADD;
            end
          end
        end
        STEP_AGE_ADD: begin
          step_q <= STEP_AGE_ADD_DELTA;
        end
        STEP_AGE_ADD_DELTA: begin
          step_q <= STEP_AGE_ADD_SUM;
        end
        STEP_AGE_ADD_SUM: begin
          add_rate_q <= filter_next;
          step_q     <= STEP_AGE_FORWARD;
        end
        STEP_AGE_FORWARD: begin
          step_q <= STEP_AGE_FORWARD_DELTA;
        end
        STEP_AGE_FORWARD_DELTA: begin
          step_q <= STEP_AGE_FORWARD_SUM;
        end
        STEP_AGE_FORWARD_SUM: begin
          forward_rate_q <= filter_next;
          step_q         <= STEP_LOW_PASS;
        end
        STEP_LOW_PASS: begin
          step_q <= STEP_LOW_PASS_DELTA;
        end
        STEP_LOW_PASS_DELTA: begin
          step_q <= STEP_LOW_PASS_SUM;
        end
        STEP_LOW_PASS_SUM: begin
          lp_add_rate_q <= filter_next;
          step_q        <= STEP_FAIR_OPERAND;
        end
        STEP_FAIR_OPERAND: begin
          step_q <= STEP_FAIR_STEP;
        end
        STEP_FAIR_STEP: begin
          step_q <= STEP_FAIR_SUM;
        end
        STEP_FAIR_SUM: begin
          step_q <= STEP_FAIR_RATE;
        end
        default: begin
          fair_rate_q <= fair_next;
          congested_q <= fair_enable && congested_now_q;
          step_q      <= STEP_IDLE;
        end
      endcase
    end
  end

  // ADVERTISEMENT
  // The full rate is advertised once the local fair rate is back within the
  // last 16-bit step of the unreserved rate, which the ramp only approaches.
  assign advertised = (!fair_enable || fair_rate_q[W-1 -: 16] >= unreserved[W-1 -: 16]) ? FULL_RATE
                                                                                       : fair_rate_q[W-1 -: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adv_valid_q <= 1'b0;
      adv_rate_q  <= FULL_RATE;
    end else begin
      adv_valid_q <= advert_tick;
      if (advert_tick) begin
        adv_rate_q <= advertised;
      end
    end
  end

  // ADD LIMITING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allowed_q     <= FULL_RATE;
      add_allowed_q <= 1'b1;
    end else begin
      if (!fair_enable) begin
        allowed_q <= FULL_RATE;
      end else if (peer_rcv_valid) begin
        allowed_q <= peer_rcv_rate;
      end
      add_allowed_q <= !fair_enable || (allowed_q == FULL_RATE) || (add_rate_q[W-1 -: 16] < allowed_q);
    end
  end

  assign adv_valid       = adv_valid_q;
  assign adv_rate        = adv_rate_q;
  assign add_allowed     = add_allowed_q;
  assign local_fair_rate = fair_rate_q[W-1 -: 16];
  assign allowed_rate    = allowed_q;

endmodule
