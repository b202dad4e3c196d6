// Ringlet partition: receive, transit queues, shapers, fairness and transmit of one ringlet.
module rpr_ringlet #(
  parameter int RATE_WIDTH = 24   // rate filters and shaper credits, 24 to 40
) (
  // RECEIVE, west end
  input  logic        rx_clk,
  input  logic [7:0]  rxd,
  input  logic [1:0]  rx_ctl,

  // TRANSMIT, east end
  output logic        tx_clk_fwd,
  output logic [7:0]  txd,
  output logic [1:0]  tx_ctl,

  // CLOCKS AND RESET REQUESTS
  input  logic        core_clk,       // gated in the top
  input  logic        tx_clk,         // gated in the top
  input  logic        ring_clk,
  input  logic        rx_rst_n,       // raw requests, synchronized here
  input  logic        core_rst_n,
  input  logic        tx_rst_n,
  input  logic        ring_rst_n,     // already synchronous to ring_clk

  // OUT OF SERVICE
  input  logic        oos_req,        // asynchronous level
  output logic        tx_idle,        // transmit side quiet, in tx_clk

  // ADD STREAM, core_clk
  input  logic        add_valid,
  input  logic        add_sof,        // descriptor word {sc, 3'b000, length}
  input  logic [1:0]  add_region,     // 0 A0, 1 A1, 2 B, 3 C
  input  logic [15:0] add_data,
  output logic [3:0]  add_credit,     // one staging word freed, per region

  // COPIED FRAMES, core_clk
  output logic        rcv_valid,
  output logic [15:0] rcv_data,
  output logic        rcv_last,
  output logic        rcv_odd,        // last word holds one byte, in [7:0]
  output logic        rcv_abort,      // with rcv_last: drop the frame

  // FAIRNESS EXCHANGE, core_clk
  output logic        fair_adv_valid,
  output logic [15:0] fair_adv_rate,  // local fair rate, advertised on the partner ringlet
  output logic        fair_rcv_valid,
  output logic [15:0] fair_rcv_rate,  // rate received here, for the partner's add limiting
  input  logic        peer_adv_valid,
  input  logic [15:0] peer_adv_rate,
  input  logic        peer_rcv_valid,
  input  logic [15:0] peer_rcv_rate,

  // REGISTER RING, ring_clk
  input  logic [7:0]  rr_in_data,
  input  logic        rr_in_valid,
  output logic [7:0]  rr_out_data,
  output logic        rr_out_valid,

  // SCAN
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,        // rx, core, tx, ring
  output logic [3:0]  scan_out
);

  import rlt_cfg_pkg::*;

  // DOMAIN RESETS
  // Each request also feeds the synchronizer's por_n input, because the top
  // drives every request from por_n in test mode.
  logic rx_reset_n;
  logic core_reset_n;
  logic tx_reset_n;

  reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_req_n (rx_rst_n),
    .test_mode (test_mode),
    .por_n     (rx_rst_n),
    .rst_n     (rx_reset_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_req_n (core_rst_n),
    .test_mode (test_mode),
    .por_n     (core_rst_n),
    .rst_n     (core_reset_n)
  );

  reset_sync u_tx_reset (
    .clk       (tx_clk),
    .rst_req_n (tx_rst_n),
    .test_mode (test_mode),
    .por_n     (tx_rst_n),
    .rst_n     (tx_reset_n)
  );

  // REGISTER NODE
  rx_cfg_t    rx_cfg;
  tx_cfg_t    tx_cfg;
  core_cfg_t  core_cfg;
  rx_stat_t   rx_stat;
  tx_stat_t   tx_stat;
  core_stat_t core_stat;
  logic       rx_loaded;
  logic       tx_loaded;
  logic       core_loaded;

  rlt_ring_node u_ring_node (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .rr_in_data   (rr_in_data),
    .rr_in_valid  (rr_in_valid),
    .rr_out_data  (rr_out_data),
    .rr_out_valid (rr_out_valid),
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_reset_n),
    .rx_cfg       (rx_cfg),
    .rx_loaded    (rx_loaded),
    .rx_stat      (rx_stat),
    .tx_clk       (tx_clk),
    .tx_rst_n     (tx_reset_n),
    .tx_cfg       (tx_cfg),
    .tx_loaded    (tx_loaded),
    .tx_stat      (tx_stat),
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .core_cfg     (core_cfg),
    .core_loaded  (core_loaded),
    .core_stat    (core_stat),
    .test_mode    (test_mode),
    .scan_en      (scan_en)
  );

  // RECEIVE
  logic [7:0]  rx_data;
  logic [1:0]  rx_code;
  logic        entry_valid;
  logic [15:0] entry_transit_data;
  logic        entry_first;
  logic        entry_last;
  logic        entry_odd;
  logic        entry_abort;
  logic        entry_dec;
  logic        entry_transit;
  logic        copy_entry_valid;
  logic [15:0] copy_entry_data;
  logic        copy_entry_first;
  logic        copy_entry_last;
  logic        copy_entry_odd;
  logic        copy_entry_abort;
  logic        copy_entry_dec;
  logic        copy_entry_copy;
  logic        fair_valid;
  logic [15:0] fair_rate;

  rlt_rx_if u_rx_if (
    .rx_clk   (rx_clk),
    .rx_rst_n (rx_reset_n),
    .rxd      (rxd),
    .rx_ctl   (rx_ctl),
    .rx_data  (rx_data),
    .rx_code  (rx_code)
  );

  rlt_rx_parse u_rx_parse (
    .rx_clk             (rx_clk),
    .rx_rst_n           (rx_reset_n),
    .scan_en            (scan_en),
    .rx_data            (rx_data),
    .rx_code            (rx_code),
    .rx_cfg             (rx_cfg),
    .rx_loaded          (rx_loaded),
    .entry_valid        (entry_valid),
    .entry_transit_data (entry_transit_data),
    .entry_first        (entry_first),
    .entry_last         (entry_last),
    .entry_odd          (entry_odd),
    .entry_abort        (entry_abort),
    .entry_dec          (entry_dec),
    .entry_transit      (entry_transit),
    .copy_entry_valid   (copy_entry_valid),
    .copy_entry_data    (copy_entry_data),
    .copy_entry_first   (copy_entry_first),
    .copy_entry_last    (copy_entry_last),
    .copy_entry_odd     (copy_entry_odd),
    .copy_entry_abort   (copy_entry_abort),
    .copy_entry_dec     (copy_entry_dec),
    .copy_entry_copy    (copy_entry_copy),
    .fair_valid         (fair_valid),
    .fair_rate          (fair_rate),
    .rx_stat            (rx_stat)
  );

  // CROSSINGS OUT OF RECEIVE
  logic        xt_valid;
  logic        xt_pop;
  logic [15:0] xt_data;
  logic        xt_first;
  logic        xt_last;
  logic        xt_odd;
  logic        xt_abort;
  logic        xt_dec;
  logic        xt_transit;
  logic        xt_run;
  logic        cp_valid;
  logic        cp_pop;
  logic [15:0] cp_data;
  logic        cp_first;
  logic        cp_last;
  logic        cp_odd;
  logic        cp_abort;
  logic        cp_dec;
  logic        cp_copy;
  logic        cp_run;

  rlt_rx_cross u_rx_cross (
    .rx_clk             (rx_clk),
    .rx_rst_n           (rx_reset_n),
    .entry_valid        (entry_valid),
    .entry_transit_data (entry_transit_data),
    .entry_first        (entry_first),
    .entry_last         (entry_last),
    .entry_odd          (entry_odd),
    .entry_abort        (entry_abort),
    .entry_dec          (entry_dec),
    .entry_transit      (entry_transit),
    .copy_entry_valid   (copy_entry_valid),
    .copy_entry_data    (copy_entry_data),
    .copy_entry_first   (copy_entry_first),
    .copy_entry_last    (copy_entry_last),
    .copy_entry_odd     (copy_entry_odd),
    .copy_entry_abort   (copy_entry_abort),
    .copy_entry_dec     (copy_entry_dec),
    .copy_entry_copy    (copy_entry_copy),
    .fair_valid         (fair_valid),
    .fair_rate          (fair_rate),
    .tx_clk             (tx_clk),
    .tx_rst_n           (tx_reset_n),
    .xt_valid           (xt_valid),
    .xt_pop             (xt_pop),
    .xt_data            (xt_data),
    .xt_first           (xt_first),
    .xt_last            (xt_last),
    .xt_odd             (xt_odd),
    .xt_abort           (xt_abort),
    .xt_dec             (xt_dec),
    .xt_transit         (xt_transit),
    .xt_run             (xt_run),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .core_loaded        (core_loaded),
    .cp_valid           (cp_valid),
    .cp_pop             (cp_pop),
    .cp_data            (cp_data),
    .cp_first           (cp_first),
    .cp_last            (cp_last),
    .cp_odd             (cp_odd),
    .cp_abort           (cp_abort),
    .cp_dec             (cp_dec),
    .cp_copy            (cp_copy),
    .cp_run             (cp_run),
    .fair_rcv_valid     (fair_rcv_valid),
    .fair_rcv_rate      (fair_rcv_rate),
    .scan_en            (scan_en)
  );

  // COPY TO THE TOP
  rlt_copy u_copy (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .scan_en     (scan_en),
    .core_cfg    (core_cfg),
    .core_loaded (core_loaded),
    .core_stat   (core_stat),
    .cp_valid    (cp_valid),
    .cp_pop      (cp_pop),
    .cp_data     (cp_data),
    .cp_first    (cp_first),
    .cp_last     (cp_last),
    .cp_odd      (cp_odd),
    .cp_abort    (cp_abort),
    .cp_dec      (cp_dec),
    .cp_copy     (cp_copy),
    .cp_run      (cp_run),
    .rcv_valid   (rcv_valid),
    .rcv_data    (rcv_data),
    .rcv_last    (rcv_last),
    .rcv_odd     (rcv_odd),
    .rcv_abort   (rcv_abort)
  );

  // TRANSMIT
  rlt_tx #(
    .RATE_WIDTH (RATE_WIDTH)
  ) u_tx (
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_reset_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .tx_cfg         (tx_cfg),
    .tx_loaded      (tx_loaded),
    .tx_stat        (tx_stat),
    .oos_req        (oos_req),
    .tx_idle        (tx_idle),
    .xt_valid       (xt_valid),
    .xt_pop         (xt_pop),
    .xt_data        (xt_data),
    .xt_first       (xt_first),
    .xt_last        (xt_last),
    .xt_odd         (xt_odd),
    .xt_abort       (xt_abort),
    .xt_dec         (xt_dec),
    .xt_transit     (xt_transit),
    .xt_run         (xt_run),
    .add_valid      (add_valid),
    .add_sof        (add_sof),
    .add_region     (add_region),
    .add_data       (add_data),
    .add_credit     (add_credit),
    .fair_adv_valid (fair_adv_valid),
    .fair_adv_rate  (fair_adv_rate),
    .peer_adv_valid (peer_adv_valid),
    .peer_adv_rate  (peer_adv_rate),
    .peer_rcv_valid (peer_rcv_valid),
    .peer_rcv_rate  (peer_rcv_rate),
    .tx_clk_fwd     (tx_clk_fwd),
    .txd            (txd),
    .tx_ctl         (tx_ctl)
  );

  // SCAN
  // The chains are stitched after placement.
  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out    = 4'b0000;

endmodule
