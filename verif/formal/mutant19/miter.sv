// Partner-rate crossing beside the same crossing with survivor 19 in its write link.
module mutant19_miter #(
  // Edges of one clock in k periods of the other (nibble k-1), from the
  // specified periods of 8.695 ns (core) and 12.86 ns (transmit): at most
  // floor(k * ratio) + 1 with the ends included, at least floor(k * ratio)
  // with the ends left out.
  parameter logic [15:0] CORE_IN_TX_MOST  = 16'h6532,
  parameter logic [15:0] CORE_IN_TX_LEAST = 16'h5421,
  parameter logic [15:0] TX_IN_CORE_MOST  = 16'h3321,
  parameter logic [15:0] TX_IN_CORE_LEAST = 16'h2210,
  parameter int MASK_EDGES        = 64,  // core edges without a write after the write side's release
  parameter int WIDTH             = 16
) (
  input  logic        core_clk,
  input  logic        tx_clk,
  input  logic        core_rst_req_n,
  input  logic        tx_rst_req_n,
  input  logic        peer_adv_valid,
  input  logic [WIDTH-1:0] peer_adv_rate,
  input  logic        frame_pop
);

  logic        core_rst_n;
  logic        tx_rst_n;
  logic        frame_valid_ref;
  logic [WIDTH-1:0] frame_rate_ref;
  logic        frame_valid_mut;
  logic [WIDTH-1:0] frame_rate_mut;
  logic [1:0]  unused_ref;
  logic [1:0]  unused_mut;

  // PARTITION RESETS
  reset_sync u_core_reset (.clk(core_clk), .rst_req_n(core_rst_req_n), .test_mode(1'b0), .por_n(core_rst_req_n), .rst_n(core_rst_n));
  reset_sync u_tx_reset   (.clk(tx_clk),   .rst_req_n(tx_rst_req_n),   .test_mode(1'b0), .por_n(tx_rst_req_n),   .rst_n(tx_rst_n));

  // CROSSINGS
  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(2)) u_ref (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_n),
    .wr_valid (peer_adv_valid),
    .wr_ready (unused_ref[0]),
    .wr_data  (peer_adv_rate),
    .wr_run   (unused_ref[1]),
    .rd_clk   (tx_clk),
    .rd_rst_n (tx_rst_n),
    .rd_valid (frame_valid_ref),
    .rd_pop   (frame_pop),
    .rd_data  (frame_rate_ref),
    .rd_run   ()
  );

  async_fifo_mutant19 #(.WIDTH(WIDTH), .DEPTH_LOG2(2)) u_mut (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_n),
    .wr_valid (peer_adv_valid),
    .wr_ready (unused_mut[0]),
    .wr_data  (peer_adv_rate),
    .wr_run   (unused_mut[1]),
    .rd_clk   (tx_clk),
    .rd_rst_n (tx_rst_n),
    .rd_valid (frame_valid_mut),
    .rd_pop   (frame_pop),
    .rd_data  (frame_rate_mut),
    .rd_run   ()
  );

  // CLOCK EDGES
  logic core_clk_q = 1'b0;
  logic tx_clk_q   = 1'b0;
  logic first_q    = 1'b1;
  logic core_edge;
  logic tx_edge;

  always @($global_clock) begin
    core_clk_q <= core_clk;
    tx_clk_q   <= tx_clk;
    first_q    <= 1'b0;
  end

  assign core_edge = core_clk && !core_clk_q;
  assign tx_edge   = tx_clk && !tx_clk_q;

  // Power-on: both requests low and both clocks low, so no flop takes an edge
  // before the model has seen the clock low.
  always @* begin
    if (first_q) begin
      assume (!core_rst_req_n && !tx_rst_req_n);
      assume (!core_clk && !tx_clk);
    end
  end

  // CLOCK RATIO
  // An edge on the same step as an edge of the other clock counts as lying
  // on the boundary: inside a closed interval, outside an open one.
  edge_bounds #(.MOST(CORE_IN_TX_MOST), .LEAST(CORE_IN_TX_LEAST)) u_core_in_tx (
    .period_edge  (tx_edge),
    .counted_edge (core_edge)
  );

  edge_bounds #(.MOST(TX_IN_CORE_MOST), .LEAST(TX_IN_CORE_LEAST)) u_tx_in_core (
    .period_edge  (core_edge),
    .counted_edge (tx_edge)
  );

  // WRITE MASK
  // The top holds peer_adv_valid low while the partition core domain is in
  // reset and for MASK_EDGES core edges after it leaves reset.
  logic [6:0] since_release_q = '0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      since_release_q <= '0;
    end else if (since_release_q != 7'(MASK_EDGES)) begin
      since_release_q <= since_release_q + 1'b1;
    end
  end

  always @* begin
    if (!core_rst_n || since_release_q != 7'(MASK_EDGES)) begin
      assume (!peer_adv_valid);
    end
  end

  // OUTPUTS
  // The transmit selector reads frame_rate only with frame_pop, which needs frame_valid.
  // One assertion, so that the solver works on a single output.
  always @* begin
    assert (frame_valid_ref == frame_valid_mut && (!frame_valid_ref || frame_rate_ref == frame_rate_mut));
  end

endmodule
