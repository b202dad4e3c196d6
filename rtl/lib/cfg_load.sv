// Configuration delivery from the register ring into one clock domain.
module cfg_load #(
  parameter int WIDTH = 32
) (
  // RING SIDE
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic [WIDTH-1:0] ring_cfg,        // register values in ring_clk
  input  logic             ring_load,       // pulse: a register of the domain was written
  output logic             ring_busy,       // a load is under way
  output logic             ring_loaded,     // domain out of reset and holding the ring's values

  // DOMAIN SIDE
  input  logic             dom_clk,
  input  logic             dom_rst_n,
  output logic [WIDTH-1:0] dom_cfg,
  output logic             dom_loaded,      // low from reset until the first load ends

  input  logic             test_mode,
  input  logic             scan_en
);

  localparam int SLICES = (WIDTH + 7) / 8;

  logic [WIDTH-1:0] hold_q;
  logic             request_q;
  logic             pending_q;
  logic             ack_at_ring;
  logic             loaded_at_ring;
  logic             answer_rst_n;
  logic             request_at_dom;
  logic [1:0]       settle_q;
  logic             armed;
  logic             request_seen_q;
  logic             loaded_q;
  logic [WIDTH-1:0] cfg_q;
  logic             start;
  logic             take;

  // RING SIDE
  // hold_q changes only with a request toggle, and only once the domain has
  // answered the last one, so the domain always samples a settled word. A
  // domain that is not loaded is loaded again, however short its reset was,
  // because its loaded flag stays low until a load ends.
  assign ring_busy = (request_q != ack_at_ring);
  assign start     = !ring_busy && (pending_q || ring_load || !loaded_at_ring);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_q <= 1'b0;
      pending_q <= 1'b0;
    end else if (start) begin
      request_q <= ~request_q;
      pending_q <= 1'b0;
    end else if (ring_load) begin
      pending_q <= 1'b1;
    end
  end

  // HOLD WORD
  // A word narrower than a slice keeps its hold multiplexer.
  if (WIDTH >= 8) begin : g_hold
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      localparam int LOW  = slice * WIDTH / SLICES;
      localparam int HIGH = (slice + 1) * WIDTH / SLICES - 1;

      logic hold_clk;

      clock_gate u_gate (
        .clk         (ring_clk),
        .enable      (start),
        .rst_n       (ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
      );

      always_ff @(posedge hold_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
          hold_q[HIGH:LOW] <= '0;
        end else begin
          hold_q[HIGH:LOW] <= ring_cfg[HIGH:LOW];
        end
      end
    end
  end else begin : g_hold_narrow
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        hold_q <= '0;
      end else if (start) begin
        hold_q <= ring_cfg;
      end
    end
  end

  sync_bit u_sync_ack    (.clk(ring_clk), .rst_n(ring_rst_n), .async_in(request_seen_q), .sync_out(ack_at_ring));
  sync_bit u_sync_loaded (.clk(ring_clk), .rst_n(ring_rst_n), .async_in(loaded_q),       .sync_out(loaded_at_ring));

  assign ring_loaded = loaded_at_ring && !ring_busy;

  // DOMAIN SIDE
  // The answer to the ring (request_seen_q and its synchronizer) keeps its
  // value through a domain reset and is cleared only at power-on, from the
  // ring reset brought into dom_clk. A reset value read as an answer would let
  // the ring rewrite hold_q before the domain had taken it. After its own
  // reset the domain lets the request settle, takes the level it then shows
  // as answered, and loads only on a later toggle.
  reset_sync u_answer_rst (
    .clk       (dom_clk),
    .rst_req_n (ring_rst_n),
    .test_mode (test_mode),
    .por_n     (ring_rst_n),
    .rst_n     (answer_rst_n)
  );

  sync_bit u_sync_request (.clk(dom_clk), .rst_n(answer_rst_n), .async_in(request_q), .sync_out(request_at_dom));

  assign armed = (settle_q == 2'd3);
  assign take  = armed && (request_at_dom != request_seen_q);

  always_ff @(posedge dom_clk or negedge dom_rst_n) begin
    if (!dom_rst_n) begin
      settle_q <= 2'd0;
      loaded_q <= 1'b0;
    end else if (!armed) begin
      settle_q <= settle_q + 2'd1;
    end else if (take) begin
      loaded_q <= 1'b1;
    end
  end

  always_ff @(posedge dom_clk or negedge answer_rst_n) begin
    if (!answer_rst_n) begin
      request_seen_q <= 1'b0;
    end else if (!armed || take) begin
      request_seen_q <= request_at_dom;
    end
  end

  // DOMAIN WORD
  if (WIDTH >= 8) begin : g_cfg
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      localparam int LOW  = slice * WIDTH / SLICES;
      localparam int HIGH = (slice + 1) * WIDTH / SLICES - 1;

      logic cfg_clk;

      clock_gate u_gate (
        .clk         (dom_clk),
        .enable      (take),
        .rst_n       (dom_rst_n),
        .test_enable (scan_en),
        .gated_clk   (cfg_clk)
      );

      always_ff @(posedge cfg_clk or negedge dom_rst_n) begin
        if (!dom_rst_n) begin
          cfg_q[HIGH:LOW] <= '0;
        end else begin
          cfg_q[HIGH:LOW] <= hold_q[HIGH:LOW];
        end
      end
    end
  end else begin : g_cfg_narrow
    always_ff @(posedge dom_clk or negedge dom_rst_n) begin
      if (!dom_rst_n) begin
        cfg_q <= '0;
      end else if (take) begin
        cfg_q <= hold_q;
      end
    end
  end

  assign dom_cfg    = cfg_q;
  assign dom_loaded = loaded_q;

endmodule
