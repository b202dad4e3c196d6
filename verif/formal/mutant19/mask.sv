// The top's write mask on one partition's peer_adv_valid after a core reset.
module mutant19_mask #(
  parameter int PARTITION  = 3,
  parameter int HELD_EDGES = 66   // partition core edges with the request high before a sampled write
) (
  input  logic             core_clk,
  input  logic             tx_clk,
  input  logic             ring_clk,
  input  logic             por_n,
  input  logic             cfg_loaded,
  input  logic [3:0]       oos_request,
  input  logic [11:0]      soft_reset,
  input  logic [3:0]       los,
  input  logic [3:0]       tx_idle,
  input  logic [3:0]       fair_adv_valid,
  input  logic [3:0][15:0] fair_adv_rate,
  input  logic [3:0]       fair_rcv_valid,
  input  logic [3:0][15:0] fair_rcv_rate
);

  logic             core_rst_n;
  logic             ring_rst_n;
  logic [3:0]       part_core_clk;
  logic [3:0]       part_tx_clk;
  logic [3:0]       rx_rst_req_n;
  logic [3:0]       core_rst_req_n;
  logic [3:0]       tx_rst_req_n;
  logic [3:0]       oos_req;
  logic [3:0]       stream_mask;
  logic [3:0]       add_enable;
  logic [3:0]       in_service;
  logic [3:0]       oos_status;
  logic [3:0]       oos_busy;
  logic [3:0]       peer_adv_valid;
  logic [3:0][15:0] peer_adv_rate;
  logic [3:0]       peer_rcv_valid;
  logic [3:0][15:0] peer_rcv_rate;

  // TOP, AS WIRED IN rpr_mac
  mac_clkrst u_clkrst (
    .core_clk       (core_clk),
    .tx_clk         (tx_clk),
    .ring_clk       (ring_clk),
    .por_n          (por_n),
    .test_mode      (1'b0),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .cfg_loaded     (cfg_loaded),
    .oos_request    (oos_request),
    .soft_reset     (soft_reset),
    .los            (los),
    .tx_idle        (tx_idle),
    .part_core_clk  (part_core_clk),
    .part_tx_clk    (part_tx_clk),
    .rx_rst_req_n   (rx_rst_req_n),
    .core_rst_req_n (core_rst_req_n),
    .tx_rst_req_n   (tx_rst_req_n),
    .oos_req        (oos_req),
    .stream_mask    (stream_mask),
    .add_enable     (add_enable),
    .in_service     (in_service),
    .oos_status     (oos_status),
    .oos_busy       (oos_busy)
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

  // PARTITION VIEW
  logic       part_clk;
  logic       request;
  logic       valid;
  logic       part_edge;
  logic       part_clk_q = 1'b0;
  logic       request_q  = 1'b0;
  logic       valid_q    = 1'b0;
  logic       first_q    = 1'b1;
  logic [6:0] held_q     = '0;

  assign part_clk  = part_core_clk[PARTITION];
  assign request   = core_rst_req_n[PARTITION];
  assign valid     = peer_adv_valid[PARTITION];
  assign part_edge = part_clk && !part_clk_q;

  // held_q counts the partition core edges that sampled the request high
  // since it last was low, as the partition's reset synchronizer sees them.
  always @($global_clock) begin
    part_clk_q <= part_clk;
    request_q  <= request;
    valid_q    <= valid;
    first_q    <= 1'b0;
    if (!request) begin
      held_q <= '0;
    end else if (part_edge && request_q && held_q != 7'h7F) begin
      held_q <= held_q + 1'b1;
    end
  end

  always @* begin
    if (first_q) begin
      assume (!por_n);
      assume (!core_clk && !tx_clk && !ring_clk);
    end
  end

  // A partition edge samples the value that peer_adv_valid had before it.
  always @* begin
    if (part_edge && valid_q) begin
      assert (held_q >= 7'(HELD_EDGES));
    end
  end

endmodule
