// Status snapshot from one clock domain into ring_clk, renewed continuously.
module stat_sync #(
  parameter int WIDTH = 32
) (
  // RING SIDE
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  output logic [WIDTH-1:0] ring_stat,    // last word taken from the domain

  // DOMAIN SIDE
  input  logic             dom_clk,
  input  logic             dom_rst_n,
  input  logic [WIDTH-1:0] dom_stat,

  input  logic             scan_en
);

  localparam int SLICES = (WIDTH + 7) / 8;

  logic             request_q;
  logic             started_q;
  logic             ack_at_ring;
  logic [WIDTH-1:0] kept_q;
  logic             request_at_dom;
  logic             ack_q;
  logic [WIDTH-1:0] held_q;
  logic             keep;
  logic             hold;

  // RING SIDE
  // The word is taken only when the answer has come back, while held_q is
  // still. The first round after a ring reset only starts the exchange,
  // because held_q may not have been loaded yet.
  assign keep = started_q && (ack_at_ring == request_q);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_q <= 1'b0;
      started_q <= 1'b0;
    end else if (ack_at_ring == request_q) begin
      request_q <= ~request_q;
      started_q <= 1'b1;
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_kept
    localparam int LOW  = slice * WIDTH / SLICES;
    localparam int HIGH = (slice + 1) * WIDTH / SLICES - 1;

    logic kept_clk;

    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (keep),
      .rst_n       (ring_rst_n),
      .test_enable (scan_en),
      .gated_clk   (kept_clk)
    );

    always_ff @(posedge kept_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        kept_q[HIGH:LOW] <= '0;
      end else begin
        kept_q[HIGH:LOW] <= held_q[HIGH:LOW];
      end
    end
  end

  sync_bit u_sync_ack (.clk(ring_clk), .rst_n(ring_rst_n), .async_in(ack_q), .sync_out(ack_at_ring));

  assign ring_stat = kept_q;

  // DOMAIN SIDE
  // held_q has no reset: the ring side may sample it while this domain is
  // in reset, so a reset must not change it.
  sync_bit u_sync_request (.clk(dom_clk), .rst_n(dom_rst_n), .async_in(request_q), .sync_out(request_at_dom));

  always_ff @(posedge dom_clk or negedge dom_rst_n) begin
    if (!dom_rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= request_at_dom;
    end
  end

  assign hold = (request_at_dom != ack_q);

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_held
    localparam int LOW  = slice * WIDTH / SLICES;
    localparam int HIGH = (slice + 1) * WIDTH / SLICES - 1;

    logic held_clk;

    clock_gate u_gate (
      .clk         (dom_clk),
      .enable      (hold),
      .rst_n       (1'b1),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_q[HIGH:LOW] <= dom_stat[HIGH:LOW];
    end
  end

endmodule
