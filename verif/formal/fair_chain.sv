// Local fair rate of ringlet 3 through the exchange into ringlet 2's partner-rate crossing.
module fair_chain (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [3:0]  stream_mask,

  // RINGLET 3
  input  logic        src_core_clk,
  input  logic        src_core_rst_n,
  input  logic        src_tx_clk,
  input  logic        src_tx_rst_n,
  input  logic        src_adv_valid,
  input  logic [15:0] src_adv_rate,
  input  logic        src_rcv_in_valid,
  input  logic [15:0] src_rcv_in_rate,
  output logic        src_frame_valid,
  output logic [15:0] src_frame_rate,
  input  logic        src_frame_pop,
  output logic        src_rcv_valid,
  output logic [15:0] src_rcv_rate,

  // RINGLET 2
  input  logic        dst_core_clk,
  input  logic        dst_core_rst_n,
  input  logic        dst_tx_clk,
  input  logic        dst_tx_rst_n,
  input  logic        dst_adv_valid,
  input  logic [15:0] dst_adv_rate,
  input  logic        dst_rcv_in_valid,
  input  logic [15:0] dst_rcv_in_rate,
  output logic        dst_frame_valid,
  output logic [15:0] dst_frame_rate,
  input  logic        dst_frame_pop,
  output logic        dst_rcv_valid,
  output logic [15:0] dst_rcv_rate,

  // RINGLETS 0 AND 1 AT THE EXCHANGE
  input  logic [1:0]  ring_a_adv_valid,
  input  logic [31:0] ring_a_adv_rate,
  input  logic [1:0]  ring_a_rcv_valid,
  input  logic [31:0] ring_a_rcv_rate,
  output logic [1:0]  ring_a_peer_adv_valid,
  output logic [31:0] ring_a_peer_adv_rate,
  output logic [1:0]  ring_a_peer_rcv_valid,
  output logic [31:0] ring_a_peer_rcv_rate
);

  logic [3:0]       fair_adv_valid;
  logic [3:0][15:0] fair_adv_rate;
  logic [3:0]       fair_rcv_valid;
  logic [3:0][15:0] fair_rcv_rate;
  logic [3:0]       peer_adv_valid;
  logic [3:0][15:0] peer_adv_rate;
  logic [3:0]       peer_rcv_valid;
  logic [3:0][15:0] peer_rcv_rate;

  assign fair_adv_valid[1:0] = ring_a_adv_valid;
  assign fair_adv_rate[1:0]  = ring_a_adv_rate;
  assign fair_rcv_valid      = {src_rcv_in_valid, dst_rcv_in_valid, ring_a_rcv_valid};
  assign fair_rcv_rate       = {src_rcv_in_rate, dst_rcv_in_rate, ring_a_rcv_rate};

  assign ring_a_peer_adv_valid = peer_adv_valid[1:0];
  assign ring_a_peer_adv_rate  = peer_adv_rate[1:0];
  assign ring_a_peer_rcv_valid = peer_rcv_valid[1:0];
  assign ring_a_peer_rcv_rate  = peer_rcv_rate[1:0];

  rlt_fair_cross u_src (
    .core_clk       (src_core_clk),
    .core_rst_n     (src_core_rst_n),
    .tx_clk         (src_tx_clk),
    .tx_rst_n       (src_tx_rst_n),
    .scan_en        (1'b0),
    .fair_adv_valid (fair_adv_valid[3]),
    .fair_adv_rate  (fair_adv_rate[3]),
    .peer_adv_valid (peer_adv_valid[3]),
    .peer_adv_rate  (peer_adv_rate[3]),
    .peer_rcv_valid (peer_rcv_valid[3]),
    .peer_rcv_rate  (peer_rcv_rate[3]),
    .adv_valid      (src_adv_valid),
    .adv_rate       (src_adv_rate),
    .frame_valid    (src_frame_valid),
    .frame_rate     (src_frame_rate),
    .frame_pop      (src_frame_pop),
    .rcv_valid      (src_rcv_valid),
    .rcv_rate       (src_rcv_rate)
  );

  mac_fair_xchg u_fair_xchg (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .stream_mask    (stream_mask),
    .fair_adv_valid (fair_adv_valid),
    .fair_adv_rate  (fair_adv_rate),
    .fair_rcv_valid (fair_rcv_valid),
    .fair_rcv_rate  (fair_rcv_rate),
    .peer_adv_valid (peer_adv_valid),
    .peer_adv_rate  (peer_adv_rate),
    .peer_rcv_valid (peer_rcv_valid),
    .peer_rcv_rate  (peer_rcv_rate)
  );

  rlt_fair_cross u_dst (
    .core_clk       (dst_core_clk),
    .core_rst_n     (dst_core_rst_n),
    .tx_clk         (dst_tx_clk),
    .tx_rst_n       (dst_tx_rst_n),
    .scan_en        (1'b0),
    .fair_adv_valid (fair_adv_valid[2]),
    .fair_adv_rate  (fair_adv_rate[2]),
    .peer_adv_valid (peer_adv_valid[2]),
    .peer_adv_rate  (peer_adv_rate[2]),
    .peer_rcv_valid (peer_rcv_valid[2]),
    .peer_rcv_rate  (peer_rcv_rate[2]),
    .adv_valid      (dst_adv_valid),
    .adv_rate       (dst_adv_rate),
    .frame_valid    (dst_frame_valid),
    .frame_rate     (dst_frame_rate),
    .frame_pop      (dst_frame_pop),
    .rcv_valid      (dst_rcv_valid),
    .rcv_rate       (dst_rcv_rate)
  );

endmodule
