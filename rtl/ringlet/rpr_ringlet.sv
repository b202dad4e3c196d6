// Ringlet partition: receive, transit queues, shapers, fairness and transmit of one ringlet.
module rpr_ringlet #(
  parameter int RATE_WIDTH = 32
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
  input  logic [1:0]  add_region,
  input  logic [15:0] add_data,
  output logic [2:0]  add_credit,     // one staging word freed, per region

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

endmodule
