package rlt_fair_ref_pkg;

  localparam logic [15:0] FULL_RATE = 16'hFFFF;

  // ROWS OF THE LOCAL FAIR RATE
  typedef enum int {ROW_IDLE, ROW_DISABLED, ROW_RAMP_UP, ROW_ONSET, ROW_RAMP_DOWN, ROW_HOLD} row_t;

  function automatic string row_name(input row_t row);
    case (row)
      ROW_DISABLED:  return "disabled";
      ROW_RAMP_UP:   return "ramp up";
      ROW_ONSET:     return "congestion onset";
      ROW_RAMP_DOWN: return "ramp down";
      ROW_HOLD:      return "hold";
      default:       return "idle";
    endcase
  endfunction

  // RATE ARITHMETIC
  // Rates are WIDTH-bit fractions of the line, all ones for the full line.
  // Everything is held in 64 bits, so nothing here wraps for widths up to 40.

  // A 32-bit register fraction kept to WIDTH bits, rounded up: the dropped
  // 32 - WIDTH bits make the kept value one larger when any of them is set.
  function automatic longint round_up(input longint unsigned register, input int width);
    int shift;
    shift = 32 - width;
    if (shift <= 0) return longint'(register) <<< -shift;
    return (longint'(register) + (longint'(1) <<< shift) - 1) >>> shift;
  endfunction

  // Unreserved rate: the WIDTH-bit full line less the A0 rate rounded up to
  // WIDTH bits, and 0 when that rounding reaches the whole line.
  function automatic longint unreserved_fraction(input logic [31:0] rate_a0, input int width);
    longint value;
    value = ((longint'(1) <<< width) - 1) - round_up(rate_a0, width);
    return (value < 0) ? 0 : value;
  endfunction

  class fair_ref;
    int     width;
    longint full;
    longint unreserved;
    bit     enable;
    int     age_coef;
    int     lp_coef;
    int     up_coef;
    int     down_coef;
    int     age_interval;

    longint add_count;
    longint forward_count;
    longint add_rate;
    longint forward_rate;
    longint lp_add_rate;
    longint local_rate;
    bit     congested;
    logic [15:0] allowed;
    row_t   row;

    function new(input int width);
      this.width = width;
      full = (longint'(1) <<< width) - 1;
      unreserved = full;
      enable = 1;
      age_coef = 2;
      lp_coef = 6;
      up_coef = 6;
      down_coef = 6;
      age_interval = 1000;
      reset();
    endfunction

    // transmit reset: rates cleared, local fair rate at the full line
    function void reset();
      add_count = 0;
      forward_count = 0;
      add_rate = 0;
      forward_rate = 0;
      lp_add_rate = 0;
      local_rate = full;
      congested = 0;
      allowed = FULL_RATE;
      row = ROW_IDLE;
    endfunction

    function void set_rate_a0(input logic [31:0] rate_a0);
      unreserved = unreserved_fraction(rate_a0, width);
    endfunction

    // Count over one aging interval as a 16-bit fraction of the interval. The
    // quotient is truncated at 16 bits, clipped to FFFF for a full interval,
    // and then placed in the upper 16 bits of WIDTH, so the lower WIDTH - 16
    // bits of a sample are always 0.
    function longint sample(input longint count);
      longint fraction;
      fraction = (count <<< 16) / age_interval;
      if (fraction > 64'hFFFF) fraction = 64'hFFFF;
      return fraction <<< (width - 16);
    endfunction

    // old - old / 2^k + new / 2^k, both shifts truncating at WIDTH bits
    function longint filtered(input longint old_value, input longint new_value, input int coefficient);
      return old_value - (old_value >>> coefficient) + (new_value >>> coefficient);
    endfunction

    // ramp step operand / 2^shift rounded up, so a ramp reaches its target
    function longint step(input longint operand, input int shift);
      return (operand + (longint'(1) <<< shift) - 1) >>> shift;
    endfunction

    function longint transmit_rate();
      return add_rate + forward_rate;
    endfunction

    // AGING
    function void age(input bit at_low, input bit at_medium, input bit at_high);
      add_rate = filtered(add_rate, sample(add_count), age_coef);
      forward_rate = filtered(forward_rate, sample(forward_count), age_coef);
      lp_add_rate = filtered(lp_add_rate, add_rate, lp_coef);
      add_count = 0;
      forward_count = 0;
      update_local(at_low, at_medium, at_high);
    endfunction

    // LOCAL FAIR RATE
    function void update_local(input bit at_low, input bit at_medium, input bit at_high);
      bit     now_congested;
      longint rate;
      int     shift;
      now_congested = at_low || (transmit_rate() > unreserved);
      rate = local_rate;
      if (!enable) begin
        row = ROW_DISABLED;
        rate = unreserved;
      end else if (!now_congested) begin
        row = ROW_RAMP_UP;
        rate += step((unreserved > rate) ? unreserved - rate : 0, up_coef);
      end else if (!congested) begin
        row = ROW_ONSET;
        if (lp_add_rate < rate) rate = lp_add_rate;
      end else if (at_medium || transmit_rate() > unreserved) begin
        row = ROW_RAMP_DOWN;
        shift = down_coef;
        if (at_high && shift > 0) shift--;
        rate -= step(rate, shift);
      end else begin
        row = ROW_HOLD;
      end
      local_rate = (rate < unreserved) ? rate : unreserved;
      congested = enable && now_congested;
    endfunction

    // Upper 16 bits of the local fair rate, or FFFF once they equal those of
    // the unreserved rate. The local rate may still be below the unreserved
    // rate in its lower WIDTH - 16 bits, and is advertised as FFFF all the same.
    function logic [15:0] advertised();
      if (!enable || local_rate >= unreserved) return FULL_RATE;
      if ((local_rate >>> (width - 16)) == (unreserved >>> (width - 16))) return FULL_RATE;
      return 16'(local_rate >>> (width - 16));
    endfunction

    // upper 16 bits, the lower WIDTH - 16 bits dropped
    function logic [15:0] local16();
      return 16'(local_rate >>> (width - 16));
    endfunction

    // ADD LIMITING
    function void receive(input logic [15:0] rate);
      allowed = rate;
    endfunction

    // the aged add rate as the next aging would leave it, with the bytes so far
    function longint live_add_rate(input longint count);
      return filtered(add_rate, sample(count), age_coef);
    endfunction

    // A fairness-eligible add may start with count bytes counted in the
    // interval, those on txd up to three clocks before the start. The live
    // rate is compared in its upper 16 bits, truncated.
    function bit add_allowed(input longint count);
      if (!enable || allowed == FULL_RATE) return 1;
      return 16'(live_add_rate(count) >>> (width - 16)) < allowed;
    endfunction

    function bit fits();
      return add_rate >= 0 && add_rate <= full && forward_rate >= 0 && forward_rate <= full &&
             lp_add_rate >= 0 && lp_add_rate <= full && local_rate >= 0 && local_rate <= full;
    endfunction
  endclass

endpackage
