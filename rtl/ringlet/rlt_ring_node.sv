// Register ring node and configuration registers of one ringlet.
module rlt_ring_node
  import rpr_pkg::*;
  import rlt_cfg_pkg::*;
(
  // REGISTER RING
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [7:0] rr_in_data,
  input  logic       rr_in_valid,
  output logic [7:0] rr_out_data,
  output logic       rr_out_valid,

  // RECEIVE DOMAIN
  input  logic       rx_clk,
  input  logic       rx_rst_n,
  output rx_cfg_t    rx_cfg,
  output logic       rx_loaded,
  input  rx_stat_t   rx_stat,

  // TRANSMIT DOMAIN
  input  logic       tx_clk,
  input  logic       tx_rst_n,
  output tx_cfg_t    tx_cfg,
  output logic       tx_loaded,
  input  tx_stat_t   tx_stat,

  // CORE DOMAIN
  input  logic       core_clk,
  input  logic       core_rst_n,
  output core_cfg_t  core_cfg,
  output logic       core_loaded,
  input  core_stat_t core_stat,

  input  logic       test_mode,
  input  logic       scan_en
);

  localparam logic [31:0] NODE_ID = 32'h5250_0001;

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_STATUS        = 8'h01;
  localparam logic [7:0] ADDR_STATION_LO    = 8'h02;
  localparam logic [7:0] ADDR_STATION_HI    = 8'h03;
  localparam logic [7:0] ADDR_TX_CTRL       = 8'h04;
  localparam logic [7:0] ADDR_STQ_LOW_MED   = 8'h05;
  localparam logic [7:0] ADDR_STQ_HIGH_FULL = 8'h06;
  localparam logic [7:0] ADDR_RATE_A0       = 8'h07;
  localparam logic [7:0] ADDR_RATE_A1       = 8'h08;
  localparam logic [7:0] ADDR_RATE_B        = 8'h09;
  localparam logic [7:0] ADDR_FAIR_COEF     = 8'h0A;
  localparam logic [7:0] ADDR_INTERVALS     = 8'h0B;
  localparam logic [7:0] ADDR_SHAPER_LIMITS = 8'h0C;
  localparam logic [7:0] ADDR_CORE_CTRL     = 8'h0D;
  localparam logic [7:0] ADDR_RX_FRAMES     = 8'h10;
  localparam logic [7:0] ADDR_RX_HEC_ERRORS = 8'h11;
  localparam logic [7:0] ADDR_RX_TTL        = 8'h12;
  localparam logic [7:0] ADDR_RX_ABORTS     = 8'h13;
  localparam logic [7:0] ADDR_TX_FAIR       = 8'h14;
  localparam logic [7:0] ADDR_TX_STQ_WORDS  = 8'h15;
  localparam logic [7:0] ADDR_TX_FRAMES     = 8'h16;
  localparam logic [7:0] ADDR_CORE_COPIED   = 8'h17;

  // CONFIGURATION REGISTERS
  rx_cfg_t    rx_reg_q;
  tx_cfg_t    tx_reg_q;
  core_cfg_t  core_reg_q;
  rx_cfg_t    rx_write;       // write data placed in every register's field
  tx_cfg_t    tx_write;

  // Reset values of tx_reg_q, field by field from station down
  localparam tx_cfg_t TX_RESET = {48'd0, 1'b0, 1'b1, 9'd64, 9'd96, 9'd128, 9'd384, 32'd0, 32'd0, 32'd0,
                                  4'd2, 4'd6, 4'd6, 4'd6, 16'd1000, 16'd1000, 16'd1616, 16'd3232};

  // Writable registers of each word that have a clock gate: address, lowest bit and width
  localparam int RX_GROUPS = 2;
  localparam logic [RX_GROUPS-1:0][7:0] RX_ADDR  = {ADDR_STATION_HI, ADDR_STATION_LO};
  localparam logic [RX_GROUPS-1:0][8:0] RX_LOW   = {9'd32, 9'd0};
  localparam logic [RX_GROUPS-1:0][5:0] RX_WIDTH = {6'd16, 6'd32};

  localparam int TX_GROUPS = 10;
  localparam logic [TX_GROUPS-1:0][7:0] TX_ADDR  = {ADDR_STATION_HI, ADDR_STATION_LO, ADDR_STQ_LOW_MED, ADDR_STQ_HIGH_FULL,
                                                    ADDR_RATE_A0, ADDR_RATE_A1, ADDR_RATE_B, ADDR_FAIR_COEF,
                                                    ADDR_INTERVALS, ADDR_SHAPER_LIMITS};
  localparam logic [TX_GROUPS-1:0][8:0] TX_LOW   = {9'd246, 9'd214, 9'd194, 9'd176, 9'd144, 9'd112, 9'd80, 9'd64, 9'd32, 9'd0};
  localparam logic [TX_GROUPS-1:0][5:0] TX_WIDTH = {6'd16, 6'd32, 6'd18, 6'd18, 6'd32, 6'd32, 6'd32, 6'd16, 6'd32, 6'd32};

  // PACKET STATE
  logic [2:0]  in_pos_q;       // position of the next input byte
  logic [7:0]  delay_q;        // input one clock late, for responses
  logic        own_q;          // answering a command here
  logic [2:0]  own_pos_q;
  logic        own_write_q;
  logic [1:0]  own_status_q;
  logic [7:0]  address_q;
  logic [31:0] read_data_q;
  logic [23:0] write_high_q;
  logic        rx_load_q;
  logic        tx_load_q;
  logic        core_load_q;
  logic [7:0]  out_data_q;
  logic        out_valid_q;

  logic [1:0]  in_op;
  logic [2:0]  in_hop;
  logic        in_command;
  logic        own_start;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic        write_now;
  logic        address_load;
  logic        address_clk;

  // DOMAIN STATUS IN ring_clk
  rx_stat_t    rx_stat_ring;
  tx_stat_t    tx_stat_ring;
  core_stat_t  core_stat_ring;
  logic        rx_ready;
  logic        tx_ready;
  logic        core_ready;

  // DECODE
  logic        reg_known;
  logic        reg_writable;
  logic        reg_rx;
  logic        reg_tx;
  logic        reg_core;
  logic [31:0] reg_value;
  logic [1:0]  status;

  // DELIVERY TO THE DOMAINS
  // A domain counts as ready only once it has taken the ring's values after
  // its last reset, and while no load to it is under way.
  logic rx_busy;
  logic tx_busy;
  logic core_busy;
  logic unused_busy;

  cfg_load #(
    .WIDTH ($bits(rx_cfg_t))
  ) u_rx_load (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_cfg    (rx_reg_q),
    .ring_load   (rx_load_q),
    .ring_busy   (rx_busy),
    .ring_loaded (rx_ready),
    .dom_clk     (rx_clk),
    .dom_rst_n   (rx_rst_n),
    .dom_cfg     (rx_cfg),
    .dom_loaded  (rx_loaded),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  cfg_load #(
    .WIDTH ($bits(tx_cfg_t))
  ) u_tx_load (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_cfg    (tx_reg_q),
    .ring_load   (tx_load_q),
    .ring_busy   (tx_busy),
    .ring_loaded (tx_ready),
    .dom_clk     (tx_clk),
    .dom_rst_n   (tx_rst_n),
    .dom_cfg     (tx_cfg),
    .dom_loaded  (tx_loaded),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  cfg_load #(
    .WIDTH ($bits(core_cfg_t))
  ) u_core_load (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_cfg    (core_reg_q),
    .ring_load   (core_load_q),
    .ring_busy   (core_busy),
    .ring_loaded (core_ready),
    .dom_clk     (core_clk),
    .dom_rst_n   (core_rst_n),
    .dom_cfg     (core_cfg),
    .dom_loaded  (core_loaded),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  assign unused_busy = rx_busy ^ tx_busy ^ core_busy;

  // STATUS SNAPSHOTS
  stat_sync #(
    .WIDTH ($bits(rx_stat_t))
  ) u_rx_stat (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_stat  (rx_stat_ring),
    .dom_clk    (rx_clk),
    .dom_rst_n  (rx_rst_n),
    .dom_stat   (rx_stat),
    .scan_en    (scan_en)
  );

  stat_sync #(
    .WIDTH ($bits(tx_stat_t))
  ) u_tx_stat (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_stat  (tx_stat_ring),
    .dom_clk    (tx_clk),
    .dom_rst_n  (tx_rst_n),
    .dom_stat   (tx_stat),
    .scan_en    (scan_en)
  );

  stat_sync #(
    .WIDTH ($bits(core_stat_t))
  ) u_core_stat (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_stat  (core_stat_ring),
    .dom_clk    (core_clk),
    .dom_rst_n  (core_rst_n),
    .dom_stat   (core_stat),
    .scan_en    (scan_en)
  );

  // BYTE POSITION
  assign in_op      = rr_in_data[7:6];
  assign in_hop     = rr_in_data[5:3];
  assign in_command = (in_op == RR_OP_READ) || (in_op == RR_OP_WRITE);
  assign own_start  = rr_in_valid && (in_pos_q == '0) && in_command && (in_hop == '0) && !own_q;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_pos_q <= '0;
      delay_q  <= '0;
    end else begin
      delay_q <= rr_in_data;
      if (!rr_in_valid || in_pos_q == 3'(RR_BYTES - 1)) begin
        in_pos_q <= '0;
      end else begin
        in_pos_q <= in_pos_q + 1'b1;
      end
    end
  end

  // ADDRESS DECODE
  // Seen while the address byte is at the input, one clock after the
  // command byte.
  assign address = rr_in_data;

  always_comb begin
    reg_known    = 1'b1;
    reg_writable = 1'b1;
    reg_rx       = 1'b0;
    reg_tx       = 1'b0;
    reg_core     = 1'b0;
    reg_value    = '0;
    case (address)
      ADDR_ID: begin
        reg_writable = 1'b0;
        reg_value    = NODE_ID;
      end
      ADDR_STATUS: begin
        reg_writable = 1'b0;
        reg_value    = {29'd0, tx_ready, core_ready, rx_ready};
      end
      ADDR_STATION_LO: begin
        reg_rx    = 1'b1;
        reg_tx    = 1'b1;
        reg_value = rx_reg_q.station[31:0];
      end
      ADDR_STATION_HI: begin
        reg_rx    = 1'b1;
        reg_tx    = 1'b1;
        reg_value = {16'd0, rx_reg_q.station[47:32]};
      end
      ADDR_TX_CTRL: begin
        reg_tx    = 1'b1;
        reg_value = {30'd0, tx_reg_q.fair_enable, tx_reg_q.ringlet_id};
      end
      ADDR_STQ_LOW_MED: begin
        reg_tx    = 1'b1;
        reg_value = {7'd0, tx_reg_q.stq_med, 7'd0, tx_reg_q.stq_low};
      end
      ADDR_STQ_HIGH_FULL: begin
        reg_tx    = 1'b1;
        reg_value = {7'd0, tx_reg_q.stq_full, 7'd0, tx_reg_q.stq_high};
      end
      ADDR_RATE_A0: begin
        reg_tx    = 1'b1;
        reg_value = tx_reg_q.rate_a0;
      end
      ADDR_RATE_A1: begin
        reg_tx    = 1'b1;
        reg_value = tx_reg_q.rate_a1;
      end
      ADDR_RATE_B: begin
        reg_tx    = 1'b1;
        reg_value = tx_reg_q.rate_b;
      end
      ADDR_FAIR_COEF: begin
        reg_tx    = 1'b1;
        reg_value = {16'd0, tx_reg_q.ramp_down_coef, tx_reg_q.ramp_up_coef, tx_reg_q.lp_coef, tx_reg_q.age_coef};
      end
      ADDR_INTERVALS: begin
        reg_tx    = 1'b1;
        reg_value = {tx_reg_q.age_interval, tx_reg_q.advert_interval};
      end
      ADDR_SHAPER_LIMITS: begin
        reg_tx    = 1'b1;
        reg_value = {tx_reg_q.shaper_high_limit, tx_reg_q.shaper_low_limit};
      end
      ADDR_CORE_CTRL: begin
        reg_core  = 1'b1;
        reg_value = {31'd0, core_reg_q.copy_enable};
      end
      ADDR_RX_FRAMES: begin
        reg_writable = 1'b0;
        reg_rx       = 1'b1;
        reg_value    = {16'd0, rx_stat_ring.frames};
      end
      ADDR_RX_HEC_ERRORS: begin
        reg_writable = 1'b0;
        reg_rx       = 1'b1;
        reg_value    = {16'd0, rx_stat_ring.hec_errors};
      end
      ADDR_RX_TTL: begin
        reg_writable = 1'b0;
        reg_rx       = 1'b1;
        reg_value    = {16'd0, rx_stat_ring.ttl_expired};
      end
      ADDR_RX_ABORTS: begin
        reg_writable = 1'b0;
        reg_rx       = 1'b1;
        reg_value    = {16'd0, rx_stat_ring.aborts};
      end
      ADDR_TX_FAIR: begin
        reg_writable = 1'b0;
        reg_tx       = 1'b1;
        reg_value    = {tx_stat_ring.allowed_rate, tx_stat_ring.local_fair_rate};
      end
      ADDR_TX_STQ_WORDS: begin
        reg_writable = 1'b0;
        reg_tx       = 1'b1;
        reg_value    = {22'd0, tx_stat_ring.stq_words};
      end
      ADDR_TX_FRAMES: begin
        reg_writable = 1'b0;
        reg_tx       = 1'b1;
        reg_value    = {16'd0, tx_stat_ring.frames_sent};
      end
      ADDR_CORE_COPIED: begin
        reg_writable = 1'b0;
        reg_core     = 1'b1;
        reg_value    = {16'd0, core_stat_ring.frames_copied};
      end
      default: begin
        reg_known    = 1'b0;
        reg_writable = 1'b0;
      end
    endcase
  end

  // A write to a read-only register answers as an unknown register.
  always_comb begin
    if (!reg_known || (own_write_q && !reg_writable)) begin
      status = RR_ST_NOREG;
    end else if ((reg_rx && !rx_ready) || (reg_tx && !tx_ready) || (reg_core && !core_ready)) begin
      status = RR_ST_RESET;
    end else begin
      status = RR_ST_OK;
    end
  end

  // COMMAND HERE
  // The response leaves two clocks after each input byte instead of one,
  // because its status byte comes first and depends on the address byte.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      own_q        <= 1'b0;
      own_pos_q    <= '0;
      own_write_q  <= 1'b0;
      own_status_q <= RR_ST_OK;
      read_data_q  <= '0;
      write_high_q <= '0;
    end else if (own_start) begin
      own_q       <= 1'b1;
      own_pos_q   <= 3'd1;
      own_write_q <= (in_op == RR_OP_WRITE);
    end else if (own_q) begin
      own_pos_q <= own_pos_q + 1'b1;
      if (own_pos_q == 3'd6) begin
        own_q <= 1'b0;
      end
      if (own_pos_q == 3'd1) begin
        own_status_q <= status;
        read_data_q  <= (status == RR_ST_OK && !own_write_q) ? reg_value : 32'd0;
      end else if (own_pos_q >= 3'd3) begin
        read_data_q <= {read_data_q[23:0], 8'd0};
      end
      if (own_pos_q >= 3'd2 && own_pos_q <= 3'd4) begin
        write_high_q <= {write_high_q[15:0], rr_in_data};
      end
    end
  end

  assign address_load = own_q && (own_pos_q == 3'd1);

  clock_gate u_gate_address (
    .clk         (ring_clk),
    .enable      (address_load),
    .rst_n       (ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      address_q <= '0;
    end else begin
      address_q <= address;
    end
  end

  assign write_data = {write_high_q, rr_in_data};
  assign write_now  = own_q && own_write_q && (own_pos_q == 3'd5) && (own_status_q == RR_ST_OK) && rr_in_valid;

  // REGISTER WRITES
  // Each writable register has its own gates, opened by a write to its
  // address. The load pulses follow the write by one clock, so each cfg_load
  // takes the new value.
  always_comb begin
    rx_write.station = {write_data[15:0], write_data};

    tx_write.station           = {write_data[15:0], write_data};
    tx_write.ringlet_id        = write_data[0];
    tx_write.fair_enable       = write_data[1];
    tx_write.stq_low           = write_data[8:0];
    tx_write.stq_med           = write_data[24:16];
    tx_write.stq_high          = write_data[8:0];
    tx_write.stq_full          = write_data[24:16];
    tx_write.rate_a0           = write_data;
    tx_write.rate_a1           = write_data;
    tx_write.rate_b            = write_data;
    tx_write.age_coef          = write_data[3:0];
    tx_write.lp_coef           = write_data[7:4];
    tx_write.ramp_up_coef      = write_data[11:8];
    tx_write.ramp_down_coef    = write_data[15:12];
    tx_write.advert_interval   = write_data[15:0];
    tx_write.age_interval      = write_data[31:16];
    tx_write.shaper_low_limit  = write_data[15:0];
    tx_write.shaper_high_limit = write_data[31:16];
  end

  for (genvar group = 0; group < RX_GROUPS; group++) begin : g_rx_reg
    localparam int GROUP_LOW   = int'(RX_LOW[group]);
    localparam int GROUP_WIDTH = int'(RX_WIDTH[group]);
    localparam int SLICES      = (GROUP_WIDTH + 7) / 8;

    logic write;

    assign write = write_now && (address_q == RX_ADDR[group]);

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      localparam int LOW  = GROUP_LOW + slice * GROUP_WIDTH / SLICES;
      localparam int HIGH = GROUP_LOW + (slice + 1) * GROUP_WIDTH / SLICES - 1;

      logic rx_reg_clk;

      clock_gate u_gate (
        .clk         (ring_clk),
        .enable      (write),
        .rst_n       (ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (rx_reg_clk)
      );

      always_ff @(posedge rx_reg_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
          rx_reg_q[HIGH:LOW] <= '0;
        end else begin
          rx_reg_q[HIGH:LOW] <= rx_write[HIGH:LOW];
        end
      end
    end
  end

  for (genvar group = 0; group < TX_GROUPS; group++) begin : g_tx_reg
    localparam int GROUP_LOW   = int'(TX_LOW[group]);
    localparam int GROUP_WIDTH = int'(TX_WIDTH[group]);
    localparam int SLICES      = (GROUP_WIDTH + 7) / 8;

    logic write;

    assign write = write_now && (address_q == TX_ADDR[group]);

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      localparam int LOW  = GROUP_LOW + slice * GROUP_WIDTH / SLICES;
      localparam int HIGH = GROUP_LOW + (slice + 1) * GROUP_WIDTH / SLICES - 1;

      logic tx_reg_clk;

      clock_gate u_gate (
        .clk         (ring_clk),
        .enable      (write),
        .rst_n       (ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (tx_reg_clk)
      );

      always_ff @(posedge tx_reg_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
          tx_reg_q[HIGH:LOW] <= TX_RESET[HIGH:LOW];
        end else begin
          tx_reg_q[HIGH:LOW] <= tx_write[HIGH:LOW];
        end
      end
    end
  end

  // Control bits and load pulses, too few for a gate
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      tx_reg_q.ringlet_id    <= TX_RESET.ringlet_id;
      tx_reg_q.fair_enable   <= TX_RESET.fair_enable;
      core_reg_q             <= '0;
      core_reg_q.copy_enable <= 1'b1;
      rx_load_q              <= 1'b0;
      tx_load_q              <= 1'b0;
      core_load_q            <= 1'b0;
    end else begin
      rx_load_q   <= 1'b0;
      tx_load_q   <= 1'b0;
      core_load_q <= 1'b0;
      if (write_now) begin
        case (address_q)
          ADDR_STATION_LO, ADDR_STATION_HI: begin
            rx_load_q <= 1'b1;
            tx_load_q <= 1'b1;
          end
          ADDR_TX_CTRL: begin
            tx_reg_q.ringlet_id  <= tx_write.ringlet_id;
            tx_reg_q.fair_enable <= tx_write.fair_enable;
            tx_load_q            <= 1'b1;
          end
          ADDR_STQ_LOW_MED, ADDR_STQ_HIGH_FULL, ADDR_RATE_A0, ADDR_RATE_A1, ADDR_RATE_B,
          ADDR_FAIR_COEF, ADDR_INTERVALS, ADDR_SHAPER_LIMITS: begin
            tx_load_q <= 1'b1;
          end
          ADDR_CORE_CTRL: begin
            core_reg_q.copy_enable <= write_data[0];
            core_load_q            <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // OUTPUT STAGE
  // Packets for other nodes and responses pass with hop unchanged except
  // that a command not yet at its node loses one hop.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q  <= '0;
    end else if (own_q) begin
      out_valid_q <= 1'b1;
      if (own_pos_q == 3'd1) begin
        out_data_q <= {RR_OP_RESPONSE, 3'd0, 1'b0, status};
      end else if (own_pos_q == 3'd2 || own_write_q) begin
        out_data_q <= delay_q;
      end else begin
        out_data_q <= read_data_q[31:24];
      end
    end else if (own_start) begin
      out_valid_q <= 1'b0;
      out_data_q  <= '0;
    end else begin
      out_valid_q <= rr_in_valid;
      if (rr_in_valid && in_pos_q == '0 && in_command && in_hop != '0) begin
        out_data_q <= {in_op, in_hop - 1'b1, rr_in_data[2:0]};
      end else begin
        out_data_q <= rr_in_data;
      end
    end
  end

  assign rr_out_data  = out_data_q;
  assign rr_out_valid = out_valid_q;

endmodule
