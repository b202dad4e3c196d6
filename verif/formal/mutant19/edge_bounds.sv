// Bounds on the edges of one clock within the last periods of another, as fixed periods allow.
module edge_bounds #(
  parameter int PERIODS = 4,
  parameter logic [4*4-1:0] MOST  = '0,   // closed interval of k periods, nibble k-1
  parameter logic [4*4-1:0] LEAST = '0    // open interval of k periods, nibble k-1
) (
  input logic period_edge,                // edge of the clock that sets the periods
  input logic counted_edge                // edge of the clock that is counted
);

  logic [3:0] inside_q = '0;              // counted edges inside the open period
  logic [3:0] inside_h [1:PERIODS-1];     // earlier periods, newest first
  logic       same_h   [0:PERIODS-1];     // counted edge on the same step as period edge k
  logic [3:0] seen_q = '0;                // period edges seen, saturating

  initial begin
    for (int k = 1; k < PERIODS; k++) inside_h[k] = '0;
    for (int k = 0; k < PERIODS; k++) same_h[k] = 1'b0;
  end

  always @($global_clock) begin
    if (period_edge) begin
      inside_q <= '0;
      inside_h[1] <= inside_q;
      for (int k = 2; k < PERIODS; k++) inside_h[k] <= inside_h[k-1];
      same_h[0] <= counted_edge;
      for (int k = 1; k < PERIODS; k++) same_h[k] <= same_h[k-1];
      if (seen_q != 4'(PERIODS)) seen_q <= seen_q + 1'b1;
    end else begin
      inside_q <= inside_q + 4'(counted_edge);
    end
  end

  // Upper bounds hold on every step, since the period in progress only grows.
  // Lower bounds are checked when a period closes.
  always @* begin
    for (int k = 1; k <= PERIODS; k++) begin
      logic [4:0] inner;
      logic [4:0] ends;
      logic [4:0] between;
      inner   = 5'(inside_q) + (period_edge ? 5'd0 : 5'(counted_edge));
      ends    = period_edge ? 5'(counted_edge) : 5'd0;
      between = '0;
      for (int m = 1; m < k; m++) inner = inner + 5'(inside_h[m]);
      for (int m = 0; m < k - 1; m++) between = between + 5'(same_h[m]);
      if (seen_q >= 4'(k)) ends = ends + 5'(same_h[k-1]);
      if (seen_q >= 4'(k - 1)) begin
        assume (inner + between + ends <= 5'(MOST[4*(k-1) +: 4]));
      end
      if (period_edge && seen_q >= 4'(k)) begin
        assume (inner + between >= 5'(LEAST[4*(k-1) +: 4]));
      end
    end
  end

endmodule
