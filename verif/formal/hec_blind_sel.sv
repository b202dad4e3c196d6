// Transmit selection fed other bytes where an add frame carries its HEC.
module hec_blind_sel
  import rpr_pkg::*;
#(
  parameter int SWAP_AT = HDR_HEC   // first of the two bytes swapped
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              loaded,
  input  logic              stop,
  input  logic [47:0]       station,
  input  logic              ringlet_id,
  input  logic [8:0]        stq_high,
  input  logic [8:0]        stq_full,
  input  logic [31:0]       rate_a0,
  input  logic [31:0]       rate_a1,
  input  logic [31:0]       rate_b,
  input  logic [15:0]       shaper_low_limit,
  input  logic [15:0]       shaper_high_limit,
  input  logic              fair_valid,
  input  logic [15:0]       fair_rate,
  output logic              fair_pop,
  input  logic              add_allowed,
  input  logic              ptq_ready,
  input  logic [1:0]        ptq_class,
  input  logic [7:0]        ptq_data,
  input  logic              ptq_last,
  input  logic              ptq_abort,
  output logic              ptq_take,
  input  logic              stq_ready,
  input  logic [7:0]        stq_data,
  input  logic              stq_last,
  output logic              stq_take,
  input  logic [9:0]        stq_words,
  input  logic [2:0]        add_ready,
  input  logic [2:0][1:0]   add_class,
  input  logic [2:0][7:0]   add_data,
  input  logic [2:0]        add_last,
  input  logic [2:0]        add_abort,
  output logic [2:0]        add_take,
  output logic [7:0]        line_data,
  output logic [1:0]        line_code,
  output logic              line_free,
  output logic              tx_idle,
  output logic              add_byte,
  output logic              forward_byte,
  output logic [15:0]       frames_sent,

  // OTHER HEC BYTES
  input  logic              hec_swap_off,   // held low: the swap is on in one copy
  input  logic [2:0][7:0]   hec_data
);

  logic             hec_swap;
  logic [2:0][10:0] taken_q;    // bytes taken from the region's current frame
  logic [2:0][7:0]  offered;

  assign hec_swap = !hec_swap_off;

  // BYTE NUMBER PER REGION
  for (genvar region = 0; region < 3; region++) begin : g_region
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        taken_q[region] <= '0;
      end else if (add_take[region]) begin
        taken_q[region] <= (add_last[region] || add_abort[region]) ? 11'd0
                         : (taken_q[region] == 11'h7FF) ? taken_q[region] : taken_q[region] + 11'd1;
      end
    end

    assign offered[region] = (hec_swap && (taken_q[region] == 11'(SWAP_AT) || taken_q[region] == 11'(SWAP_AT + 1)))
                           ? hec_data[region] : add_data[region];
  end

  rlt_tx_sel #(.RATE_WIDTH(24)) u_tx_sel (
    .clk               (clk),
    .rst_n             (rst_n),
    .loaded            (loaded),
    .stop              (stop),
    .station           (station),
    .ringlet_id        (ringlet_id),
    .stq_high          (stq_high),
    .stq_full          (stq_full),
    .rate_a0           (rate_a0),
    .rate_a1           (rate_a1),
    .rate_b            (rate_b),
    .shaper_low_limit  (shaper_low_limit),
    .shaper_high_limit (shaper_high_limit),
    .fair_valid        (fair_valid),
    .fair_rate         (fair_rate),
    .fair_pop          (fair_pop),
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
    .add_data          (offered),
    .add_last          (add_last),
    .add_abort         (add_abort),
    .add_take          (add_take),
    .line_data         (line_data),
    .line_code         (line_code),
    .line_free         (line_free),
    .tx_idle           (tx_idle),
    .add_byte          (add_byte),
    .forward_byte      (forward_byte),
    .frames_sent       (frames_sent)
  );

endmodule
