// Clock gates, reset requests and the out-of-service sequence of the four partitions.
module mac_clkrst (
  // CLOCKS AND RESET
  input  logic        core_clk,
  input  logic        tx_clk,
  input  logic        ring_clk,
  input  logic        por_n,
  input  logic        test_mode,

  // TOP DOMAIN RESETS
  output logic        core_rst_n,
  output logic        ring_rst_n,

  // CONTROL, top core domain
  input  logic        cfg_loaded,
  input  logic [3:0]  oos_request,      // OOS_REQ bits
  input  logic [11:0] soft_reset,       // SOFT_RESET bits: rx, core, tx
  input  logic [3:0]  los,              // asynchronous
  input  logic [3:0]  tx_idle,          // partition tx_clk registers

  // PARTITION CLOCKS AND RESET REQUESTS
  output logic [3:0]  part_core_clk,
  output logic [3:0]  part_tx_clk,
  output logic [3:0]  rx_rst_req_n,
  output logic [3:0]  core_rst_req_n,
  output logic [3:0]  tx_rst_req_n,
  output logic [3:0]  oos_req,

  // DATAPATH CONTROL, top core domain
  output logic [3:0]  stream_mask,      // ignore rcv_* and fair_* of the partition
  output logic [3:0]  add_enable,       // add stream may run, credits count from zero
  output logic [3:0]  in_service,       // ringlet takes frames
  output logic [3:0]  oos_status,
  output logic [3:0]  oos_busy
);

  typedef enum logic [3:0] {
    ST_RUN,
    ST_STOP,
    ST_WAIT_IDLE,
    ST_MASK,
    ST_RESET,
    ST_GATE_OFF,
    ST_OUT,
    ST_GATE_ON,
    ST_RELEASE
  } seq_state_t;

  localparam int SETTLE_CYCLES = 64;
  localparam int RESET_HOLD    = 4;
  localparam int GATE_CYCLES   = 16;

  logic tx_rst_n;                       // top tx domain: gate enables

  // TOP DOMAIN RESETS
  reset_sync u_core_rst (.clk(core_clk), .rst_req_n(por_n), .test_mode(test_mode), .por_n(por_n), .rst_n(core_rst_n));
  reset_sync u_tx_rst   (.clk(tx_clk),   .rst_req_n(por_n), .test_mode(test_mode), .por_n(por_n), .rst_n(tx_rst_n));
  reset_sync u_ring_rst (.clk(ring_clk), .rst_req_n(por_n), .test_mode(test_mode), .por_n(por_n), .rst_n(ring_rst_n));

  // PER PARTITION
  for (genvar n = 0; n < 4; n++) begin : g_part
    seq_state_t state_q;
    logic [4:0] timer_q;
    logic       core_gate_q;
    logic       tx_gate_want_q;
    logic       tx_gate_en;
    logic [4:0] tx_count_q;
    logic       tx_ready_q;
    logic       tx_ready_sync;
    logic       tx_idle_sync;
    logic       los_sync;
    logic       oos_req_q;
    logic       rx_req_q;
    logic       core_req_q;
    logic       tx_req_q;
    logic       mask_q;
    logic [6:0] core_settle_q;
    logic       add_enable_q;
    logic       in_service_q;
    logic       core_owed_q;            // core reset not yet given
    logic       tx_owed_q;              // tx reset not yet given
    logic       soft_rx;
    logic       soft_core;
    logic       soft_tx;
    logic       core_down;
    logic       tx_down;
    logic       hold_reset;
    logic       core_settled;

    assign soft_rx   = soft_reset[n];
    assign soft_core = soft_reset[4 + n];
    assign soft_tx   = soft_reset[8 + n];

    sync_bit u_sync_los  (.clk(core_clk), .rst_n(core_rst_n), .async_in(los[n]),     .sync_out(los_sync));
    sync_bit u_sync_idle (.clk(core_clk), .rst_n(core_rst_n), .async_in(tx_idle[n]), .sync_out(tx_idle_sync));

    // SEQUENCE
    // After power-on the sequence starts as a restart: gates on, resets held.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        state_q        <= ST_GATE_ON;
        timer_q        <= '0;
        core_gate_q    <= 1'b1;
        tx_gate_want_q <= 1'b1;
        oos_req_q      <= 1'b0;
      end else begin
        case (state_q)
          ST_RUN: begin
            if (oos_request[n]) begin
              state_q <= ST_STOP;
            end
          end

          ST_STOP: begin
            oos_req_q <= 1'b1;
            state_q   <= ST_WAIT_IDLE;
          end

          // A transmitter held in its own reset sends nothing, so it counts as idle.
          ST_WAIT_IDLE: begin
            if (tx_idle_sync || !tx_req_q) begin
              state_q <= ST_MASK;
            end
          end

          ST_MASK: begin
            timer_q <= '0;
            state_q <= ST_RESET;
          end

          ST_RESET: begin
            timer_q <= timer_q + 1'b1;
            if (timer_q == 5'(RESET_HOLD - 1)) begin
              core_gate_q    <= 1'b0;
              tx_gate_want_q <= 1'b0;
              state_q        <= ST_GATE_OFF;
            end
          end

          ST_GATE_OFF: begin
            if (!tx_ready_sync) begin
              state_q <= ST_OUT;
            end
          end

          ST_OUT: begin
            if (!oos_request[n]) begin
              core_gate_q    <= 1'b1;
              tx_gate_want_q <= 1'b1;
              timer_q        <= '0;
              state_q        <= ST_GATE_ON;
            end
          end

          ST_GATE_ON: begin
            if (timer_q != 5'(GATE_CYCLES)) begin
              timer_q <= timer_q + 1'b1;
            end
            if (timer_q == 5'(GATE_CYCLES) && tx_ready_sync) begin
              state_q <= ST_RELEASE;
            end
          end

          ST_RELEASE: begin
            oos_req_q <= 1'b0;
            state_q   <= ST_RUN;
          end

          default: begin
            state_q <= ST_RUN;
          end
        endcase
      end
    end

    assign hold_reset = (state_q == ST_RESET) || (state_q == ST_GATE_OFF) || (state_q == ST_OUT) || (state_q == ST_GATE_ON);

    // RESET REQUESTS
    // The core request falls only after the mask has been set for a cycle, and
    // the tx request only after the add stream has stopped. A soft bit that
    // stopped the add stream always gives its reset, however short, because
    // the add credits are rebuilt only by the partition after a reset.
    assign core_down = soft_core || core_owed_q;
    assign tx_down   = soft_tx || tx_owed_q;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        rx_req_q    <= 1'b0;
        core_req_q  <= 1'b0;
        tx_req_q    <= 1'b0;
        core_owed_q <= 1'b0;
        tx_owed_q   <= 1'b0;
      end else begin
        rx_req_q    <= !(los_sync || soft_rx || hold_reset);
        core_req_q  <= !((core_down && mask_q) || hold_reset);
        tx_req_q    <= !((tx_down && !add_enable_q) || hold_reset);
        core_owed_q <= soft_core || (core_owed_q && core_req_q);
        tx_owed_q   <= soft_tx || (tx_owed_q && tx_req_q);
      end
    end

    // MASK AND ADD STREAM
    // add_enable rises in the same cycle as the requests, before the partition
    // can grant its first credit, so the add buffer counts every grant.
    assign core_settled = (core_settle_q == 7'(SETTLE_CYCLES));

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        core_settle_q <= '0;
        mask_q        <= 1'b1;
        add_enable_q  <= 1'b0;
        in_service_q  <= 1'b0;
      end else begin
        if (!core_req_q) begin
          core_settle_q <= '0;
        end else if (!core_settled) begin
          core_settle_q <= core_settle_q + 1'b1;
        end

        if (core_down || state_q == ST_MASK || hold_reset) begin
          mask_q <= 1'b1;
        end else if (core_settled) begin
          mask_q <= 1'b0;
        end

        add_enable_q <= (state_q == ST_RUN || state_q == ST_RELEASE) && !oos_request[n] && !core_down && !tx_down;
        in_service_q <= (state_q == ST_RUN) && !oos_request[n] && cfg_loaded;
      end
    end

    // CLOCK GATES
    // Each enable is a register in the gate's own clock. The tx side counts
    // its gated cycles and reports back, so the core side knows the gate state.
    sync_bit #(.RESET_VALUE(1'b1)) u_sync_gate (
      .clk      (tx_clk),
      .rst_n    (tx_rst_n),
      .async_in (tx_gate_want_q),
      .sync_out (tx_gate_en)
    );

    always_ff @(posedge tx_clk or negedge tx_rst_n) begin
      if (!tx_rst_n) begin
        tx_count_q <= '0;
        tx_ready_q <= 1'b0;
      end else begin
        if (!tx_gate_en) begin
          tx_count_q <= '0;
        end else if (tx_count_q != 5'(GATE_CYCLES)) begin
          tx_count_q <= tx_count_q + 1'b1;
        end
        tx_ready_q <= tx_gate_en && (tx_count_q == 5'(GATE_CYCLES));
      end
    end

    sync_bit u_sync_ready (.clk(core_clk), .rst_n(core_rst_n), .async_in(tx_ready_q), .sync_out(tx_ready_sync));

    clock_gate u_core_gate (.clk(core_clk), .enable(core_gate_q), .rst_n(1'b1), .test_enable(test_mode), .gated_clk(part_core_clk[n]));
    clock_gate u_tx_gate   (.clk(tx_clk),   .enable(tx_gate_en),  .rst_n(1'b1), .test_enable(test_mode), .gated_clk(part_tx_clk[n]));

    // OUTPUTS
    // In test mode every request follows por_n, so scan controls the partition resets.
    assign rx_rst_req_n[n]   = test_mode ? por_n : rx_req_q;
    assign core_rst_req_n[n] = test_mode ? por_n : core_req_q;
    assign tx_rst_req_n[n]   = test_mode ? por_n : tx_req_q;
    assign oos_req[n]        = oos_req_q;
    assign stream_mask[n]    = mask_q;
    assign add_enable[n]     = add_enable_q;
    assign in_service[n]     = in_service_q;
    assign oos_status[n]     = (state_q == ST_OUT);
    assign oos_busy[n]       = !((state_q == ST_OUT) || (state_q == ST_RUN && in_service_q));
  end

endmodule
