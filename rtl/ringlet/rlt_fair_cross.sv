// Crossings of the fair rates between core_clk and tx_clk.
module rlt_fair_cross (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        scan_en,

  // CORE SIDE
  output logic        fair_adv_valid,
  output logic [15:0] fair_adv_rate,
  input  logic        peer_adv_valid,
  input  logic [15:0] peer_adv_rate,
  input  logic        peer_rcv_valid,
  input  logic [15:0] peer_rcv_rate,

  // TRANSMIT SIDE
  input  logic        adv_valid,
  input  logic [15:0] adv_rate,
  output logic        frame_valid,      // a fairness frame is waiting
  output logic [15:0] frame_rate,
  input  logic        frame_pop,
  output logic        rcv_valid,
  output logic [15:0] rcv_rate
);

  logic        adv_out_valid;
  logic [15:0] adv_out_rate;
  logic        fair_adv_valid_q;
  logic [15:0] fair_adv_rate_q;
  logic [2:0]  unused_wr_ready;   // rates are sent without back-pressure
  logic [2:0]  unused_wr_run;
  logic [2:0]  unused_rd_run;
  logic [2:0][2:0] unused_rd_count;

  // LOCAL FAIR RATE, tx to core
  async_fifo #(.WIDTH(16), .DEPTH_LOG2(2)) u_adv (
    .wr_clk   (tx_clk),
    .wr_rst_n (tx_rst_n),
    .wr_valid (adv_valid),
    .wr_ready (unused_wr_ready[0]),
    .wr_data  (adv_rate),
    .wr_run   (unused_wr_run[0]),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_valid (adv_out_valid),
    .rd_pop   (adv_out_valid),
    .rd_data  (adv_out_rate),
    .rd_count (unused_rd_count[0]),
    .rd_run   (unused_rd_run[0]),
    .scan_en  (scan_en)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fair_adv_valid_q <= 1'b0;
    end else begin
      fair_adv_valid_q <= adv_out_valid;
    end
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_fair_adv_rate
    logic fair_adv_rate_clk;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (adv_out_valid),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (fair_adv_rate_clk)
    );

    always_ff @(posedge fair_adv_rate_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        fair_adv_rate_q[8*slice +: 8] <= '0;
      end else begin
        fair_adv_rate_q[8*slice +: 8] <= adv_out_rate[8*slice +: 8];
      end
    end
  end

  assign fair_adv_valid = fair_adv_valid_q;
  assign fair_adv_rate  = fair_adv_rate_q;

  // PARTNER RATE FOR A FAIRNESS FRAME, core to tx
  async_fifo #(.WIDTH(16), .DEPTH_LOG2(2)) u_peer_adv (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_n),
    .wr_valid (peer_adv_valid),
    .wr_ready (unused_wr_ready[1]),
    .wr_data  (peer_adv_rate),
    .wr_run   (unused_wr_run[1]),
    .rd_clk   (tx_clk),
    .rd_rst_n (tx_rst_n),
    .rd_valid (frame_valid),
    .rd_pop   (frame_pop),
    .rd_data  (frame_rate),
    .rd_count (unused_rd_count[1]),
    .rd_run   (unused_rd_run[1]),
    .scan_en  (scan_en)
  );

  // RATE RECEIVED BY THE PARTNER, core to tx
  async_fifo #(.WIDTH(16), .DEPTH_LOG2(2)) u_peer_rcv (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_n),
    .wr_valid (peer_rcv_valid),
    .wr_ready (unused_wr_ready[2]),
    .wr_data  (peer_rcv_rate),
    .wr_run   (unused_wr_run[2]),
    .rd_clk   (tx_clk),
    .rd_rst_n (tx_rst_n),
    .rd_valid (rcv_valid),
    .rd_pop   (rcv_valid),
    .rd_data  (rcv_rate),
    .rd_count (unused_rd_count[2]),
    .rd_run   (unused_rd_run[2]),
    .scan_en  (scan_en)
  );

endmodule
