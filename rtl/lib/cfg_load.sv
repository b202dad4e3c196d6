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
  output logic             dom_loaded       // low from reset until the first load ends
);

  logic [WIDTH-1:0] hold_q;
  logic             request_q;
  logic             pending_q;
  logic             ack_at_ring;
  logic             loaded_at_ring;
  logic             loaded_seen_q;
  logic             request_at_dom;
  logic             ack_q;
  logic             loaded_q;
  logic [WIDTH-1:0] cfg_q;
  logic             start;

  // RING SIDE
  // hold_q stays still from the request toggle until the domain has answered,
  // so the domain samples a settled word.
  assign ring_busy = (request_q != ack_at_ring);
  assign start     = !ring_busy && (pending_q || ring_load || (loaded_seen_q && !loaded_at_ring));

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_q     <= 1'b0;
      pending_q     <= 1'b0;
      loaded_seen_q <= 1'b1;
      hold_q        <= '0;
    end else begin
      loaded_seen_q <= loaded_at_ring;
      if (start) begin
        hold_q    <= ring_cfg;
        request_q <= ~request_q;
        pending_q <= 1'b0;
      end else if (ring_load || (loaded_seen_q && !loaded_at_ring)) begin
        pending_q <= 1'b1;
      end
    end
  end

  sync_bit u_sync_ack    (.clk(ring_clk), .rst_n(ring_rst_n), .async_in(ack_q),    .sync_out(ack_at_ring));
  sync_bit u_sync_loaded (.clk(ring_clk), .rst_n(ring_rst_n), .async_in(loaded_q), .sync_out(loaded_at_ring));

  assign ring_loaded = loaded_at_ring && !ring_busy;

  // DOMAIN SIDE
  // A domain reset clears loaded_q, and the request toggle left unanswered or
  // the fall of loaded seen in ring_clk starts a reload.
  sync_bit u_sync_request (.clk(dom_clk), .rst_n(dom_rst_n), .async_in(request_q), .sync_out(request_at_dom));

  always_ff @(posedge dom_clk or negedge dom_rst_n) begin
    if (!dom_rst_n) begin
      ack_q    <= 1'b0;
      loaded_q <= 1'b0;
    end else if (request_at_dom != ack_q) begin
      ack_q    <= request_at_dom;
      loaded_q <= 1'b1;
    end
  end

  always_ff @(posedge dom_clk or negedge dom_rst_n) begin
    if (!dom_rst_n) begin
      cfg_q <= '0;
    end else if (request_at_dom != ack_q) begin
      cfg_q <= hold_q;
    end
  end

  assign dom_cfg    = cfg_q;
  assign dom_loaded = loaded_q;

endmodule
