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
  output logic [11:0] s_axis_send,    // per ringlet and region: a largest frame fits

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

endmodule
