// Four-ringlet RPR MAC datapath: client streams, add and receive buffers, register ring and clocking.
module rpr_mac (
  // CLOCKS AND RESET
  input  logic        core_clk,
  input  logic        tx_clk,
  input  logic        ring_clk,
  input  logic        por_n,

  // RINGLET 0
  input  logic        r0_rx_clk,
  input  logic [7:0]  r0_rxd,
  input  logic [1:0]  r0_rx_ctl,
  input  logic        r0_los,
  output logic        r0_tx_clk,
  output logic [7:0]  r0_txd,
  output logic [1:0]  r0_tx_ctl,

  // RINGLET 1
  input  logic        r1_rx_clk,
  input  logic [7:0]  r1_rxd,
  input  logic [1:0]  r1_rx_ctl,
  input  logic        r1_los,
  output logic        r1_tx_clk,
  output logic [7:0]  r1_txd,
  output logic [1:0]  r1_tx_ctl,

  // RINGLET 2
  input  logic        r2_rx_clk,
  input  logic [7:0]  r2_rxd,
  input  logic [1:0]  r2_rx_ctl,
  input  logic        r2_los,
  output logic        r2_tx_clk,
  output logic [7:0]  r2_txd,
  output logic [1:0]  r2_tx_ctl,

  // RINGLET 3
  input  logic        r3_rx_clk,
  input  logic [7:0]  r3_rxd,
  input  logic [1:0]  r3_rx_ctl,
  input  logic        r3_los,
  output logic        r3_tx_clk,
  output logic [7:0]  r3_txd,
  output logic [1:0]  r3_tx_ctl,

  // CLIENT INGRESS
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tdest,   // ringlet
  input  logic [1:0]  s_axis_tuser,   // service class, coded as in the header
  output logic [15:0] s_axis_send,    // 4N+r: region r of ringlet N takes a largest frame

  // CLIENT EGRESS
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tid,     // source ringlet

  // REGISTER RING
  input  logic [7:0]  rr_in_data,
  input  logic        rr_in_valid,
  output logic [7:0]  rr_out_data,
  output logic        rr_out_valid,

  // SCAN
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,        // 4N+0..3: partition N rx, core, tx, ring; 16..19: top core, core, tx, ring
  output logic [19:0] scan_out
);

  // CLOCKS AND RESETS
  logic             core_rst_n;
  logic             ring_rst_n;
  logic [3:0]       part_core_clk;
  logic [3:0]       part_tx_clk;
  logic [3:0]       rx_rst_req_n;
  logic [15:0]      ringlet_scan_out;   // partition chains, 4N+0..3
  logic [3:0]       core_rst_req_n;
  logic [3:0]       tx_rst_req_n;
  logic [3:0]       oos_req;
  logic [3:0]       tx_idle;
  logic [3:0]       stream_mask;
  logic [3:0]       add_enable;
  logic [3:0]       in_service;
  logic [3:0]       oos_status;
  logic [3:0]       oos_busy;
  logic [3:0]       los;

  // CONFIGURATION
  logic             cfg_loaded;
  logic [3:0]       oos_request;
  logic [11:0]      soft_reset;
  logic [3:0][8:0]  region_a0;
  logic [3:0][8:0]  region_a1;
  logic [3:0][8:0]  region_b;
  logic [10:0]      max_len_a0;
  logic [10:0]      max_len_a1;
  logic [10:0]      max_len_b;
  logic [10:0]      max_len_c;

  // PARTITION PINS
  logic [3:0]       rx_clk;
  logic [3:0][7:0]  rxd;
  logic [3:0][1:0]  rx_ctl;
  logic [3:0]       tx_clk_fwd;
  logic [3:0][7:0]  txd;
  logic [3:0][1:0]  tx_ctl;
  logic [3:0]       add_valid;
  logic [3:0]       add_sof;
  logic [3:0][1:0]  add_region;
  logic [3:0][15:0] add_data;
  logic [3:0][3:0]  add_credit;
  logic [3:0]       rcv_valid;
  logic [3:0][15:0] rcv_data;
  logic [3:0]       rcv_last;
  logic [3:0]       rcv_odd;
  logic [3:0]       rcv_abort;
  logic [3:0]       fair_adv_valid;
  logic [3:0][15:0] fair_adv_rate;
  logic [3:0]       fair_rcv_valid;
  logic [3:0][15:0] fair_rcv_rate;
  logic [3:0]       peer_adv_valid;
  logic [3:0][15:0] peer_adv_rate;
  logic [3:0]       peer_rcv_valid;
  logic [3:0][15:0] peer_rcv_rate;

  // REGISTER RING, master -> 3 -> 2 -> 1 -> 0 -> top node -> master
  logic [4:0][7:0]  ring_data;
  logic [4:0]       ring_valid;
  logic [7:0]       node_out_data;
  logic             node_out_valid;

  // INGRESS
  logic             head_valid;
  logic [1:0]       head_ringlet;
  logic [1:0]       head_sc;
  logic             head_first;
  logic             head_last;
  logic             head_abort;
  logic [2:0]       head_bytes;
  logic [63:0]      head_data;
  logic [3:0]       head_pop;
  logic [3:0]       free_valid;
  logic [3:0][1:0]  free_region;
  logic [3:0]       ingress_discard;
  logic [3:0][15:0] add_discards;

  // EGRESS
  logic             beat_valid;
  logic [63:0]      beat_data;
  logic [7:0]       beat_keep;
  logic             beat_last;
  logic [1:0]       beat_ringlet;
  logic             beat_pop;
  logic [3:0][15:0] rcv_drops;

  // RINGLET PORTS
  assign rx_clk = {r3_rx_clk, r2_rx_clk, r1_rx_clk, r0_rx_clk};
  assign rxd    = {r3_rxd, r2_rxd, r1_rxd, r0_rxd};
  assign rx_ctl = {r3_rx_ctl, r2_rx_ctl, r1_rx_ctl, r0_rx_ctl};
  assign los    = {r3_los, r2_los, r1_los, r0_los};

  assign r0_tx_clk = tx_clk_fwd[0];
  assign r1_tx_clk = tx_clk_fwd[1];
  assign r2_tx_clk = tx_clk_fwd[2];
  assign r3_tx_clk = tx_clk_fwd[3];
  assign r0_txd    = txd[0];
  assign r1_txd    = txd[1];
  assign r2_txd    = txd[2];
  assign r3_txd    = txd[3];
  assign r0_tx_ctl = tx_ctl[0];
  assign r1_tx_ctl = tx_ctl[1];
  assign r2_tx_ctl = tx_ctl[2];
  assign r3_tx_ctl = tx_ctl[3];

  // CLOCK AND RESET CONTROL
  mac_clkrst u_clkrst (
    .core_clk       (core_clk),
    .tx_clk         (tx_clk),
    .ring_clk       (ring_clk),
    .por_n          (por_n),
    .test_mode      (test_mode),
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

  // PARTITIONS
  rpr_ringlet u_ringlet0 (
    .rx_clk         (rx_clk[0]),
    .rxd            (rxd[0]),
    .rx_ctl         (rx_ctl[0]),
    .tx_clk_fwd     (tx_clk_fwd[0]),
    .txd            (txd[0]),
    .tx_ctl         (tx_ctl[0]),
    .core_clk       (part_core_clk[0]),
    .tx_clk         (part_tx_clk[0]),
    .ring_clk       (ring_clk),
    .rx_rst_n       (rx_rst_req_n[0]),
    .core_rst_n     (core_rst_req_n[0]),
    .tx_rst_n       (tx_rst_req_n[0]),
    .ring_rst_n     (ring_rst_n),
    .oos_req        (oos_req[0]),
    .tx_idle        (tx_idle[0]),
    .add_valid      (add_valid[0]),
    .add_sof        (add_sof[0]),
    .add_region     (add_region[0]),
    .add_data       (add_data[0]),
    .add_credit     (add_credit[0]),
    .rcv_valid      (rcv_valid[0]),
    .rcv_data       (rcv_data[0]),
    .rcv_last       (rcv_last[0]),
    .rcv_odd        (rcv_odd[0]),
    .rcv_abort      (rcv_abort[0]),
    .fair_adv_valid (fair_adv_valid[0]),
    .fair_adv_rate  (fair_adv_rate[0]),
    .fair_rcv_valid (fair_rcv_valid[0]),
    .fair_rcv_rate  (fair_rcv_rate[0]),
    .peer_adv_valid (peer_adv_valid[0]),
    .peer_adv_rate  (peer_adv_rate[0]),
    .peer_rcv_valid (peer_rcv_valid[0]),
    .peer_rcv_rate  (peer_rcv_rate[0]),
    .rr_in_data     (ring_data[1]),
    .rr_in_valid    (ring_valid[1]),
    .rr_out_data    (ring_data[0]),
    .rr_out_valid   (ring_valid[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (ringlet_scan_out[3:0])
  );

  rpr_ringlet u_ringlet1 (
    .rx_clk         (rx_clk[1]),
    .rxd            (rxd[1]),
    .rx_ctl         (rx_ctl[1]),
    .tx_clk_fwd     (tx_clk_fwd[1]),
    .txd            (txd[1]),
    .tx_ctl         (tx_ctl[1]),
    .core_clk       (part_core_clk[1]),
    .tx_clk         (part_tx_clk[1]),
    .ring_clk       (ring_clk),
    .rx_rst_n       (rx_rst_req_n[1]),
    .core_rst_n     (core_rst_req_n[1]),
    .tx_rst_n       (tx_rst_req_n[1]),
    .ring_rst_n     (ring_rst_n),
    .oos_req        (oos_req[1]),
    .tx_idle        (tx_idle[1]),
    .add_valid      (add_valid[1]),
    .add_sof        (add_sof[1]),
    .add_region     (add_region[1]),
    .add_data       (add_data[1]),
    .add_credit     (add_credit[1]),
    .rcv_valid      (rcv_valid[1]),
    .rcv_data       (rcv_data[1]),
    .rcv_last       (rcv_last[1]),
    .rcv_odd        (rcv_odd[1]),
    .rcv_abort      (rcv_abort[1]),
    .fair_adv_valid (fair_adv_valid[1]),
    .fair_adv_rate  (fair_adv_rate[1]),
    .fair_rcv_valid (fair_rcv_valid[1]),
    .fair_rcv_rate  (fair_rcv_rate[1]),
    .peer_adv_valid (peer_adv_valid[1]),
    .peer_adv_rate  (peer_adv_rate[1]),
    .peer_rcv_valid (peer_rcv_valid[1]),
    .peer_rcv_rate  (peer_rcv_rate[1]),
    .rr_in_data     (ring_data[2]),
    .rr_in_valid    (ring_valid[2]),
    .rr_out_data    (ring_data[1]),
    .rr_out_valid   (ring_valid[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (ringlet_scan_out[7:4])
  );

  rpr_ringlet u_ringlet2 (
    .rx_clk         (rx_clk[2]),
    .rxd            (rxd[2]),
    .rx_ctl         (rx_ctl[2]),
    .tx_clk_fwd     (tx_clk_fwd[2]),
    .txd            (txd[2]),
    .tx_ctl         (tx_ctl[2]),
    .core_clk       (part_core_clk[2]),
    .tx_clk         (part_tx_clk[2]),
    .ring_clk       (ring_clk),
    .rx_rst_n       (rx_rst_req_n[2]),
    .core_rst_n     (core_rst_req_n[2]),
    .tx_rst_n       (tx_rst_req_n[2]),
    .ring_rst_n     (ring_rst_n),
    .oos_req        (oos_req[2]),
    .tx_idle        (tx_idle[2]),
    .add_valid      (add_valid[2]),
    .add_sof        (add_sof[2]),
    .add_region     (add_region[2]),
    .add_data       (add_data[2]),
    .add_credit     (add_credit[2]),
    .rcv_valid      (rcv_valid[2]),
    .rcv_data       (rcv_data[2]),
    .rcv_last       (rcv_last[2]),
    .rcv_odd        (rcv_odd[2]),
    .rcv_abort      (rcv_abort[2]),
    .fair_adv_valid (fair_adv_valid[2]),
    .fair_adv_rate  (fair_adv_rate[2]),
    .fair_rcv_valid (fair_rcv_valid[2]),
    .fair_rcv_rate  (fair_rcv_rate[2]),
    .peer_adv_valid (peer_adv_valid[2]),
    .peer_adv_rate  (peer_adv_rate[2]),
    .peer_rcv_valid (peer_rcv_valid[2]),
    .peer_rcv_rate  (peer_rcv_rate[2]),
    .rr_in_data     (ring_data[3]),
    .rr_in_valid    (ring_valid[3]),
    .rr_out_data    (ring_data[2]),
    .rr_out_valid   (ring_valid[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (ringlet_scan_out[11:8])
  );

  rpr_ringlet u_ringlet3 (
    .rx_clk         (rx_clk[3]),
    .rxd            (rxd[3]),
    .rx_ctl         (rx_ctl[3]),
    .tx_clk_fwd     (tx_clk_fwd[3]),
    .txd            (txd[3]),
    .tx_ctl         (tx_ctl[3]),
    .core_clk       (part_core_clk[3]),
    .tx_clk         (part_tx_clk[3]),
    .ring_clk       (ring_clk),
    .rx_rst_n       (rx_rst_req_n[3]),
    .core_rst_n     (core_rst_req_n[3]),
    .tx_rst_n       (tx_rst_req_n[3]),
    .ring_rst_n     (ring_rst_n),
    .oos_req        (oos_req[3]),
    .tx_idle        (tx_idle[3]),
    .add_valid      (add_valid[3]),
    .add_sof        (add_sof[3]),
    .add_region     (add_region[3]),
    .add_data       (add_data[3]),
    .add_credit     (add_credit[3]),
    .rcv_valid      (rcv_valid[3]),
    .rcv_data       (rcv_data[3]),
    .rcv_last       (rcv_last[3]),
    .rcv_odd        (rcv_odd[3]),
    .rcv_abort      (rcv_abort[3]),
    .fair_adv_valid (fair_adv_valid[3]),
    .fair_adv_rate  (fair_adv_rate[3]),
    .fair_rcv_valid (fair_rcv_valid[3]),
    .fair_rcv_rate  (fair_rcv_rate[3]),
    .peer_adv_valid (peer_adv_valid[3]),
    .peer_adv_rate  (peer_adv_rate[3]),
    .peer_rcv_valid (peer_rcv_valid[3]),
    .peer_rcv_rate  (peer_rcv_rate[3]),
    .rr_in_data     (ring_data[4]),
    .rr_in_valid    (ring_valid[4]),
    .rr_out_data    (ring_data[3]),
    .rr_out_valid   (ring_valid[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (ringlet_scan_out[15:12])
  );

  // REGISTER RING
  mac_ring_master u_ring_master (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .host_in_data   (rr_in_data),
    .host_in_valid  (rr_in_valid),
    .host_out_data  (rr_out_data),
    .host_out_valid (rr_out_valid),
    .ring_out_data  (ring_data[4]),
    .ring_out_valid (ring_valid[4]),
    .ring_in_data   (node_out_data),
    .ring_in_valid  (node_out_valid),
    .scan_en        (scan_en)
  );

  mac_regs u_regs (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rr_in_data     (ring_data[0]),
    .rr_in_valid    (ring_valid[0]),
    .rr_out_data    (node_out_data),
    .rr_out_valid   (node_out_valid),
    .test_mode      (test_mode),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_loaded     (cfg_loaded),
    .oos_request    (oos_request),
    .soft_reset     (soft_reset),
    .region_a0      (region_a0),
    .region_a1      (region_a1),
    .region_b       (region_b),
    .max_len_a0     (max_len_a0),
    .max_len_a1     (max_len_a1),
    .max_len_b      (max_len_b),
    .max_len_c      (max_len_c),
    .oos_status     (oos_status),
    .oos_busy       (oos_busy),
    .add_discards   (add_discards),
    .rcv_drops      (rcv_drops),
    .scan_en        (scan_en)
  );

  // INGRESS
  mac_axis_in u_axis_in (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg_loaded     (cfg_loaded),
    .in_service     (in_service),
    .region_a0      (region_a0),
    .region_a1      (region_a1),
    .region_b       (region_b),
    .max_len_a0     (max_len_a0),
    .max_len_a1     (max_len_a1),
    .max_len_b      (max_len_b),
    .max_len_c      (max_len_c),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_send    (s_axis_send),
    .free_valid     (free_valid),
    .free_region    (free_region),
    .discard        (ingress_discard),
    .head_valid     (head_valid),
    .head_ringlet   (head_ringlet),
    .head_sc        (head_sc),
    .head_first     (head_first),
    .head_last      (head_last),
    .head_abort     (head_abort),
    .head_bytes     (head_bytes),
    .head_data      (head_data),
    .head_pop       (head_pop != 4'd0)
  );

  for (genvar n = 0; n < 4; n++) begin : g_add
    mac_add_buf u_add_buf (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .in_service      (in_service[n]),
      .add_enable      (add_enable[n]),
      .region_a0       (region_a0[n]),
      .region_a1       (region_a1[n]),
      .region_b        (region_b[n]),
      .head_valid      (head_valid && head_ringlet == 2'(n)),
      .head_sc         (head_sc),
      .head_first      (head_first),
      .head_last       (head_last),
      .head_abort      (head_abort),
      .head_bytes      (head_bytes),
      .head_data       (head_data),
      .head_pop        (head_pop[n]),
      .free_valid      (free_valid[n]),
      .free_region     (free_region[n]),
      .ingress_discard (ingress_discard[n]),
      .discards        (add_discards[n]),
      .add_valid       (add_valid[n]),
      .add_sof         (add_sof[n]),
      .add_region      (add_region[n]),
      .add_data        (add_data[n]),
      .add_credit      (add_credit[n])
    );
  end

  // EGRESS
  mac_rcv_buf u_rcv_buf (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .stream_mask    (stream_mask),
    .core_reset     (~core_rst_req_n),
    .rcv_valid      (rcv_valid),
    .rcv_data       (rcv_data),
    .rcv_last       (rcv_last),
    .rcv_odd        (rcv_odd),
    .rcv_abort      (rcv_abort),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_keep      (beat_keep),
    .beat_last      (beat_last),
    .beat_ringlet   (beat_ringlet),
    .beat_pop       (beat_pop),
    .drops          (rcv_drops)
  );

  mac_axis_out u_axis_out (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_keep      (beat_keep),
    .beat_last      (beat_last),
    .beat_ringlet   (beat_ringlet),
    .beat_pop       (beat_pop),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tid     (m_axis_tid)
  );

  // FAIRNESS EXCHANGE
  mac_fair_xchg u_fair_xchg (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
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

  // SCAN
  // The top's own chains (16 to 19) are stitched after placement, which
  // replaces their ties.
  assign scan_out = {4'b0000, ringlet_scan_out};

endmodule
