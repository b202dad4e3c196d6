// Exchange of fair rates between partner ringlets (0 with 1, 2 with 3).
module mac_fair_xchg (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       stream_mask,     // partition core domain in reset or settling

  // FROM THE PARTITIONS
  input  logic [3:0]       fair_adv_valid,
  input  logic [3:0][15:0] fair_adv_rate,
  input  logic [3:0]       fair_rcv_valid,
  input  logic [3:0][15:0] fair_rcv_rate,

  // TO THE PARTITIONS
  output logic [3:0]       peer_adv_valid,
  output logic [3:0][15:0] peer_adv_rate,
  output logic [3:0]       peer_rcv_valid,
  output logic [3:0][15:0] peer_rcv_rate
);

  localparam logic [15:0] NO_LIMIT = 16'hFFFF;

  logic [3:0]       adv_valid_q;
  logic [3:0][15:0] adv_rate_q;
  logic [3:0]       rcv_valid_q;
  logic [3:0][15:0] rcv_rate_q;
  logic [3:0]       mask_prev_q;
  logic [3:0]       peer_adv_valid_q;
  logic [3:0][15:0] peer_adv_rate_q;
  logic [3:0]       peer_rcv_valid_q;
  logic [3:0][15:0] peer_rcv_rate_q;

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adv_valid_q <= '0;
      rcv_valid_q <= '0;
      mask_prev_q <= '1;
    end else begin
      adv_valid_q <= fair_adv_valid & ~stream_mask;
      rcv_valid_q <= fair_rcv_valid & ~stream_mask;
      mask_prev_q <= stream_mask;
    end
  end

  always_ff @(posedge clk) begin
    adv_rate_q <= fair_adv_rate;
    rcv_rate_q <= fair_rcv_rate;
  end

  // PARTNER CROSSOVER
  // When a partner enters reset, its peer is sent one full-rate value so that
  // its add limiting does not stay at the last rate the partner received.
  for (genvar n = 0; n < 4; n++) begin : g_peer
    localparam int PARTNER = n ^ 1;
    logic partner_down;

    assign partner_down = stream_mask[PARTNER] && !mask_prev_q[PARTNER];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        peer_adv_valid_q[n] <= 1'b0;
        peer_rcv_valid_q[n] <= 1'b0;
      end else begin
        peer_adv_valid_q[n] <= adv_valid_q[PARTNER] && !stream_mask[n];
        peer_rcv_valid_q[n] <= (rcv_valid_q[PARTNER] || partner_down) && !stream_mask[n];
      end
    end

    always_ff @(posedge clk) begin
      peer_adv_rate_q[n] <= adv_rate_q[PARTNER];
      peer_rcv_rate_q[n] <= partner_down ? NO_LIMIT : rcv_rate_q[PARTNER];
    end
  end

  assign peer_adv_valid = peer_adv_valid_q;
  assign peer_adv_rate  = peer_adv_rate_q;
  assign peer_rcv_valid = peer_rcv_valid_q;
  assign peer_rcv_rate  = peer_rcv_rate_q;

endmodule
