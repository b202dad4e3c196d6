// Exchange of fair rates between partner ringlets (0 with 1, 2 with 3).
module mac_fair_xchg (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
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

  // RATE COPIES
  // The rates hardly change, so each copy is clocked only when its new value
  // differs from the one it holds.
  for (genvar n = 0; n < 4; n++) begin : g_rate
    logic adv_rate_enable;
    logic rcv_rate_enable;

    assign adv_rate_enable = (fair_adv_rate[n] != adv_rate_q[n]);
    assign rcv_rate_enable = (fair_rcv_rate[n] != rcv_rate_q[n]);

    for (genvar slice = 0; slice < 2; slice++) begin : g_slice
      logic adv_rate_clk;
      logic rcv_rate_clk;

      clock_gate u_gate_adv_rate (
        .clk         (clk),
        .enable      (adv_rate_enable),
        .rst_n       (1'b1),
        .test_enable (scan_en),
        .gated_clk   (adv_rate_clk)
      );

      clock_gate u_gate_rcv_rate (
        .clk         (clk),
        .enable      (rcv_rate_enable),
        .rst_n       (1'b1),
        .test_enable (scan_en),
        .gated_clk   (rcv_rate_clk)
      );

      always_ff @(posedge adv_rate_clk) begin
        adv_rate_q[n][8*slice +: 8] <= fair_adv_rate[n][8*slice +: 8];
      end

      always_ff @(posedge rcv_rate_clk) begin
        rcv_rate_q[n][8*slice +: 8] <= fair_rcv_rate[n][8*slice +: 8];
      end
    end
  end

  // PARTNER CROSSOVER
  // When a partner enters reset, its peer is sent one full-rate value so that
  // its add limiting does not stay at the last rate the partner received.
  for (genvar n = 0; n < 4; n++) begin : g_peer
    localparam int PARTNER = n ^ 1;
    logic        partner_down;
    logic [15:0] peer_rcv_next;
    logic        peer_adv_rate_enable;
    logic        peer_rcv_rate_enable;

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

    assign peer_rcv_next        = partner_down ? NO_LIMIT : rcv_rate_q[PARTNER];
    assign peer_adv_rate_enable = (adv_rate_q[PARTNER] != peer_adv_rate_q[n]);
    assign peer_rcv_rate_enable = (peer_rcv_next != peer_rcv_rate_q[n]);

    for (genvar slice = 0; slice < 2; slice++) begin : g_slice
      logic peer_adv_rate_clk;
      logic peer_rcv_rate_clk;

      clock_gate u_gate_peer_adv_rate (
        .clk         (clk),
        .enable      (peer_adv_rate_enable),
        .rst_n       (1'b1),
        .test_enable (scan_en),
        .gated_clk   (peer_adv_rate_clk)
      );

      clock_gate u_gate_peer_rcv_rate (
        .clk         (clk),
        .enable      (peer_rcv_rate_enable),
        .rst_n       (1'b1),
        .test_enable (scan_en),
        .gated_clk   (peer_rcv_rate_clk)
      );

      always_ff @(posedge peer_adv_rate_clk) begin
        peer_adv_rate_q[n][8*slice +: 8] <= adv_rate_q[PARTNER][8*slice +: 8];
      end

      always_ff @(posedge peer_rcv_rate_clk) begin
        peer_rcv_rate_q[n][8*slice +: 8] <= peer_rcv_next[8*slice +: 8];
      end
    end
  end

  assign peer_adv_valid = peer_adv_valid_q;
  assign peer_adv_rate  = peer_adv_rate_q;
  assign peer_rcv_valid = peer_rcv_valid_q;
  assign peer_rcv_rate  = peer_rcv_rate_q;

endmodule
