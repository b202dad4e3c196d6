// Configuration and status words that the ring node exchanges with each domain of a ringlet.
package rlt_cfg_pkg;

  // RECEIVE DOMAIN
  typedef struct packed {
    logic [47:0] station;           // station address
  } rx_cfg_t;

  typedef struct packed {
    logic [15:0] frames;            // frames started at the pins
    logic [15:0] hec_errors;
    logic [15:0] ttl_expired;
    logic [15:0] aborts;            // abort code, idle inside a frame, runt or giant
  } rx_stat_t;

  // TRANSMIT DOMAIN
  typedef struct packed {
    logic [47:0] station;
    logic        ringlet_id;        // ri of this ringlet's own frames
    logic        fair_enable;
    logic [8:0]  stq_low;           // thresholds in 128-bit STQ words
    logic [8:0]  stq_med;
    logic [8:0]  stq_high;
    logic [8:0]  stq_full;
    logic [31:0] rate_a0;           // committed rates, fraction of the line rate
    logic [31:0] rate_a1;
    logic [31:0] rate_b;
    logic [3:0]  age_coef;          // log2 coefficients
    logic [3:0]  lp_coef;
    logic [3:0]  ramp_up_coef;
    logic [3:0]  ramp_down_coef;
    logic [15:0] advert_interval;   // tx clocks
    logic [15:0] age_interval;      // tx clocks
    logic [15:0] shaper_low_limit;  // bytes
    logic [15:0] shaper_high_limit; // bytes
  } tx_cfg_t;

  typedef struct packed {
    logic [15:0] local_fair_rate;
    logic [15:0] allowed_rate;
    logic [9:0]  stq_words;
    logic [15:0] frames_sent;
  } tx_stat_t;

  // CORE DOMAIN
  typedef struct packed {
    logic        copy_enable;
  } core_cfg_t;

  typedef struct packed {
    logic [15:0] frames_copied;
  } core_stat_t;

endpackage
