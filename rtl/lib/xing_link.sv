// One side of the reset handshake that every clock-domain crossing shares.
module xing_link (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] peer_state,     // the other side's state register, asynchronous
  output logic [1:0] state,          // to the other side
  output logic       clear,          // pulse: clear this side's pointers and credits
  output logic       run             // this side may move data
);

  localparam logic [1:0] DOWN  = 2'b00;
  localparam logic [1:0] READY = 2'b01;
  localparam logic [1:0] RUN   = 2'b11;

  logic [1:0] peer_sync;
  logic [1:0] peer_prev_q;
  logic       peer_stable;
  logic [1:0] state_q;

  // The peer is taken as running until seen otherwise, so a side that comes
  // out of reset clears nothing before it has watched the peer leave RUN.
  sync_bit #(.RESET_VALUE(1'b1)) u_sync_peer0 (.clk(clk), .rst_n(rst_n), .async_in(peer_state[0]), .sync_out(peer_sync[0]));
  sync_bit #(.RESET_VALUE(1'b1)) u_sync_peer1 (.clk(clk), .rst_n(rst_n), .async_in(peer_state[1]), .sync_out(peer_sync[1]));

  // Act only on a peer state seen twice, so that the one-cycle mix of bits
  // that an asynchronous reset of the peer can leave is never acted on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peer_prev_q <= RUN;
    end else begin
      peer_prev_q <= peer_sync;
    end
  end

  assign peer_stable = (peer_sync == peer_prev_q);

  // STATE
  // A side leaves DOWN only once the peer has left RUN, so a peer always sees
  // DOWN however short the reset that caused it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= DOWN;
    end else if (peer_stable) begin
      case (state_q)
        DOWN:    if (!peer_sync[1]) state_q <= READY;
        READY:   if (peer_sync[0]) state_q <= RUN;
        RUN:     if (!peer_sync[0]) state_q <= DOWN;
        default: state_q <= DOWN;
      endcase
    end
  end

  assign state = state_q;
  assign run   = (state_q == RUN);
  assign clear = (state_q == DOWN) && peer_stable && !peer_sync[1];

endmodule
