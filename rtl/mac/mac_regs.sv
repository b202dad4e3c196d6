// Top node of the register ring: out-of-service control, resets, add regions and counters.
module mac_regs
  import rpr_pkg::*;
(
  // REGISTER RING
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic [7:0]       rr_in_data,
  input  logic             rr_in_valid,
  output logic [7:0]       rr_out_data,
  output logic             rr_out_valid,

  input  logic             test_mode,

  // TOP CORE DOMAIN
  input  logic             core_clk,
  input  logic             core_rst_n,
  output logic             cfg_loaded,
  output logic [3:0]       oos_request,
  output logic [11:0]      soft_reset,
  output logic [3:0][8:0]  region_a0,
  output logic [3:0][8:0]  region_a1,
  output logic [3:0][8:0]  region_b,
  output logic [10:0]      max_len_a0,
  output logic [10:0]      max_len_a1,
  output logic [10:0]      max_len_b,
  output logic [10:0]      max_len_c,
  input  logic [3:0]       oos_status,
  input  logic [3:0]       oos_busy,
  input  logic [3:0][15:0] add_discards,
  input  logic [3:0][15:0] rcv_drops,

  input  logic             scan_en
);

  localparam int CFG_WIDTH  = 4 + 12 + 36 + 36 + 36 + 44;
  localparam int STAT_WIDTH = 4 + 4 + 64 + 64;

  localparam logic [31:0] TOP_ID = 32'h5250_1001;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_OOS_REQ    = 8'h01;
  localparam logic [7:0] ADDR_OOS_STATUS = 8'h02;
  localparam logic [7:0] ADDR_SOFT_RESET = 8'h03;
  localparam logic [7:0] ADDR_REGION     = 8'h04;  // 0x04..0x07
  localparam logic [7:0] ADDR_MAX_LEN_AB = 8'h08;
  localparam logic [7:0] ADDR_MAX_LEN_C  = 8'h09;
  localparam logic [7:0] ADDR_MAX_LEN_A1 = 8'h0A;
  localparam logic [7:0] ADDR_DISCARDS   = 8'h10;  // 0x10..0x13
  localparam logic [7:0] ADDR_DROPS      = 8'h14;  // 0x14..0x17

  // RESET VALUES
  localparam logic [8:0]  REGION_A0_RESET = 9'd68;
  localparam logic [8:0]  REGION_A1_RESET = 9'd36;
  localparam logic [8:0]  REGION_B_RESET  = 9'd204;
  localparam logic [10:0] MAX_A0_RESET    = 11'd512;
  localparam logic [10:0] MAX_A1_RESET    = 11'd256;
  localparam logic [10:0] MAX_B_RESET     = 11'd1616;
  localparam logic [10:0] MAX_C_RESET     = 11'd1616;

  // REGISTERS, ring side
  logic [3:0]      oos_q;
  logic [11:0]     soft_q;
  logic [3:0][8:0] region_a0_q;
  logic [3:0][8:0] region_a1_q;
  logic [3:0][8:0] region_b_q;
  logic [10:0]     max_a0_q;
  logic [10:0]     max_a1_q;
  logic [10:0]     max_b_q;
  logic [10:0]     max_c_q;
  logic            load_q;

  // PACKET PIPELINE
  logic [2:0]  count_q;
  logic [2:0]  in_pos;
  logic [7:0]  in_data_q;
  logic        in_valid_q;
  logic [2:0]  in_pos_q;
  logic [7:0]  out_data_q;
  logic        out_valid_q;
  logic        mine_q;
  logic [1:0]  op_q;
  logic [1:0]  status_q;
  logic [7:0]  addr_q;
  logic [23:0] wbytes_q;
  logic [31:0] read_data;
  logic [31:0] read_q;
  logic        head_load;
  logic        bytes_load;
  logic        read_load;
  logic        addr_clk;
  logic [23:0] wbytes_next;
  logic [2:0]  wbytes_clk;
  logic [3:0]  read_clk;
  logic        soft_write;
  logic        max_ab_write;
  logic        max_c_write;
  logic        max_a1_write;

  // DECODE OF THE BYTE IN in_data_q
  logic [1:0]  head_op;
  logic [2:0]  head_hop;
  logic        head_cmd;
  logic        head_mine;
  logic [7:0]  head_addr;
  logic        addr_known;
  logic        addr_ro;
  logic [1:0]  head_status;
  logic        write_commit;
  logic [31:0] write_data;
  logic        loaded_once_q;
  logic        ring_loaded;
  logic        core_ok;
  logic [7:0]  out_next;

  // CROSSINGS
  logic [CFG_WIDTH-1:0]  ring_cfg;
  logic [CFG_WIDTH-1:0]  core_cfg;
  logic [STAT_WIDTH-1:0] core_stat;
  logic [STAT_WIDTH-1:0] ring_stat;
  logic [3:0]            stat_oos;
  logic [3:0]            stat_busy;
  logic [3:0][15:0]      stat_discards;
  logic [3:0][15:0]      stat_drops;

  assign ring_cfg = {oos_q, soft_q, region_a0_q, region_a1_q, region_b_q, max_a0_q, max_a1_q, max_b_q, max_c_q};

  cfg_load #(.WIDTH(CFG_WIDTH)) u_cfg_load (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_cfg    (ring_cfg),
    .ring_load   (load_q),
    .ring_busy   (),
    .ring_loaded (ring_loaded),
    .dom_clk     (core_clk),
    .dom_rst_n   (core_rst_n),
    .dom_cfg     (core_cfg),
    .dom_loaded  (cfg_loaded),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  assign {oos_request, soft_reset, region_a0, region_a1, region_b, max_len_a0, max_len_a1, max_len_b, max_len_c} = core_cfg;

  assign core_stat = {oos_status, oos_busy, add_discards, rcv_drops};

  stat_sync #(.WIDTH(STAT_WIDTH)) u_stat_sync (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_stat  (ring_stat),
    .dom_clk    (core_clk),
    .dom_rst_n  (core_rst_n),
    .dom_stat   (core_stat),
    .scan_en    (scan_en)
  );

  assign {stat_oos, stat_busy, stat_discards, stat_drops} = ring_stat;

  // The top core domain is reset only with the ring, so once loaded it stays
  // loaded; a reload after a write keeps answering OK.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      loaded_once_q <= 1'b0;
    end else if (ring_loaded) begin
      loaded_once_q <= 1'b1;
    end
  end

  assign core_ok = loaded_once_q;

  // INPUT STAGE
  assign in_pos = rr_in_valid ? count_q : 3'd0;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      count_q    <= '0;
      in_valid_q <= 1'b0;
      in_pos_q   <= '0;
      in_data_q  <= '0;
    end else begin
      if (!rr_in_valid || count_q == 3'(RR_BYTES - 1)) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 1'b1;
      end
      in_valid_q <= rr_in_valid;
      in_pos_q   <= in_pos;
      in_data_q  <= rr_in_data;
    end
  end

  // COMMAND DECODE
  // The status goes out in byte 0 but depends on the address in byte 1, so
  // byte 0 is decoded while the address is still on the input pins. This
  // node therefore has two register stages instead of one.
  assign head_op   = in_data_q[7:6];
  assign head_hop  = in_data_q[5:3];
  assign head_cmd  = (head_op == RR_OP_READ) || (head_op == RR_OP_WRITE);
  assign head_mine = in_valid_q && (in_pos_q == 3'd0) && head_cmd && (head_hop == 3'd0);
  assign head_addr = rr_in_data;

  assign addr_known = (head_addr <= ADDR_MAX_LEN_A1) || (head_addr[7:3] == 5'b00010);
  assign addr_ro    = (head_addr == ADDR_ID) || (head_addr == ADDR_OOS_STATUS) || (head_addr[7:3] == 5'b00010);

  always_comb begin
    if (!addr_known || (head_op == RR_OP_WRITE && addr_ro)) begin
      head_status = RR_ST_NOREG;
    end else if (head_addr != ADDR_ID && !core_ok) begin
      head_status = RR_ST_RESET;
    end else begin
      head_status = RR_ST_OK;
    end
  end

  assign head_load   = in_valid_q && (in_pos_q == 3'd0);
  assign bytes_load  = in_valid_q && (in_pos_q >= 3'd2) && (in_pos_q <= 3'd4);
  assign wbytes_next = {wbytes_q[15:0], in_data_q};

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      mine_q   <= 1'b0;
      op_q     <= '0;
      status_q <= '0;
    end else if (head_load) begin
      mine_q   <= head_mine;
      op_q     <= head_op;
      status_q <= head_status;
    end
  end

  clock_gate u_gate_addr (
    .clk         (ring_clk),
    .enable      (head_load),
    .rst_n       (ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      addr_q <= '0;
    end else begin
      addr_q <= head_addr;
    end
  end

  for (genvar slice = 0; slice < 3; slice++) begin : g_wbytes
    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (bytes_load),
      .rst_n       (ring_rst_n),
      .test_enable (scan_en),
      .gated_clk   (wbytes_clk[slice])
    );

    always_ff @(posedge wbytes_clk[slice] or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        wbytes_q[8*slice +: 8] <= '0;
      end else begin
        wbytes_q[8*slice +: 8] <= wbytes_next[8*slice +: 8];
      end
    end
  end

  // READ DATA
  always_comb begin
    read_data = '0;
    case (addr_q)
      ADDR_ID:         read_data = TOP_ID;
      ADDR_OOS_REQ:    read_data = {28'd0, oos_q};
      ADDR_OOS_STATUS: read_data = {24'd0, stat_busy, stat_oos};
      ADDR_SOFT_RESET: read_data = {20'd0, soft_q};
      ADDR_MAX_LEN_AB: read_data = {5'd0, max_b_q, 5'd0, max_a0_q};
      ADDR_MAX_LEN_C:  read_data = {21'd0, max_c_q};
      ADDR_MAX_LEN_A1: read_data = {21'd0, max_a1_q};
      default: begin
        if (addr_q[7:2] == ADDR_REGION[7:2]) begin
          read_data = {3'd0, region_b_q[addr_q[1:0]], 1'b0, region_a1_q[addr_q[1:0]], 1'b0, region_a0_q[addr_q[1:0]]};
        end else if (addr_q[7:2] == ADDR_DISCARDS[7:2]) begin
          read_data = {16'd0, stat_discards[addr_q[1:0]]};
        end else if (addr_q[7:2] == ADDR_DROPS[7:2]) begin
          read_data = {16'd0, stat_drops[addr_q[1:0]]};
        end
      end
    endcase
  end

  // The value is held at the address byte, so that a snapshot taken while the
  // data bytes leave cannot mix two counter values in one response.
  assign read_load = in_valid_q && (in_pos_q == 3'd1);

  for (genvar slice = 0; slice < 4; slice++) begin : g_read
    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (read_load),
      .rst_n       (ring_rst_n),
      .test_enable (scan_en),
      .gated_clk   (read_clk[slice])
    );

    always_ff @(posedge read_clk[slice] or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        read_q[8*slice +: 8] <= '0;
      end else begin
        read_q[8*slice +: 8] <= read_data[8*slice +: 8];
      end
    end
  end

  // OUTPUT STAGE
  always_comb begin
    out_next = in_data_q;
    if (in_pos_q == 3'd0) begin
      if (head_mine) begin
        out_next = {RR_OP_RESPONSE, head_hop, 1'b0, head_status};
      end else if (head_cmd) begin
        out_next = {head_op, head_hop - 3'd1, in_data_q[2:0]};
      end
    end else if (in_pos_q >= 3'd2 && mine_q && op_q == RR_OP_READ && status_q == RR_ST_OK) begin
      case (in_pos_q)
        3'd2:    out_next = read_q[31:24];
        3'd3:    out_next = read_q[23:16];
        3'd4:    out_next = read_q[15:8];
        default: out_next = read_q[7:0];
      endcase
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_data_q  <= '0;
      out_valid_q <= 1'b0;
    end else begin
      out_data_q  <= in_valid_q ? out_next : 8'd0;
      out_valid_q <= in_valid_q;
    end
  end

  assign rr_out_data  = out_data_q;
  assign rr_out_valid = out_valid_q;

  // REGISTER WRITES
  assign write_commit = in_valid_q && in_pos_q == 3'd5 && mine_q && op_q == RR_OP_WRITE && status_q == RR_ST_OK;
  assign write_data   = {wbytes_q, in_data_q};

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      oos_q  <= '0;
      load_q <= 1'b0;
    end else begin
      load_q <= write_commit;
      if (write_commit && addr_q == ADDR_OOS_REQ) begin
        oos_q <= write_data[3:0];
      end
    end
  end

  // Gated registers, each clocked by a write to its own address.
  assign soft_write   = write_commit && (addr_q == ADDR_SOFT_RESET);
  assign max_ab_write = write_commit && (addr_q == ADDR_MAX_LEN_AB);
  assign max_c_write  = write_commit && (addr_q == ADDR_MAX_LEN_C);
  assign max_a1_write = write_commit && (addr_q == ADDR_MAX_LEN_A1);

  for (genvar slice = 0; slice < 2; slice++) begin : g_soft
    localparam int LOW  = slice * 12 / 2;
    localparam int HIGH = (slice + 1) * 12 / 2 - 1;

    logic soft_clk;

    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (soft_write),
      .rst_n       (ring_rst_n),
      .test_enable (scan_en),
      .gated_clk   (soft_clk)
    );

    always_ff @(posedge soft_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        soft_q[HIGH:LOW] <= '0;
      end else begin
        soft_q[HIGH:LOW] <= write_data[HIGH:LOW];
      end
    end
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_max_a0
    localparam int LOW  = slice * 11 / 2;
    localparam int HIGH = (slice + 1) * 11 / 2 - 1;

    logic max_a0_clk;

    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (max_ab_write),
      .rst_n       (ring_rst_n),
      .test_enable (scan_en),
      .gated_clk   (max_a0_clk)
    );

    always_ff @(posedge max_a0_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        max_a0_q[HIGH:LOW] <= MAX_A0_RESET[HIGH:LOW];
      end else begin
        max_a0_q[HIGH:LOW] <= write_data[HIGH:LOW];
      end
    end
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_max_b
    localparam int LOW  = slice * 11 / 2;
    localparam int HIGH = (slice + 1) * 11 / 2 - 1;

    logic max_b_clk;

    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (max_ab_write),
      .rst_n       (ring_rst_n),
      .test_enable (scan_en),
      .gated_clk   (max_b_clk)
    );

    always_ff @(posedge max_b_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        max_b_q[HIGH:LOW] <= MAX_B_RESET[HIGH:LOW];
      end else begin
        max_b_q[HIGH:LOW] <= write_data[16 + HIGH:16 + LOW];
      end
    end
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_max_c
    localparam int LOW  = slice * 11 / 2;
    localparam int HIGH = (slice + 1) * 11 / 2 - 1;

    logic max_c_clk;

    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (max_c_write),
      .rst_n       (ring_rst_n),
      .test_enable (scan_en),
      .gated_clk   (max_c_clk)
    );

    always_ff @(posedge max_c_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        max_c_q[HIGH:LOW] <= MAX_C_RESET[HIGH:LOW];
      end else begin
        max_c_q[HIGH:LOW] <= write_data[HIGH:LOW];
      end
    end
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_max_a1
    localparam int LOW  = slice * 11 / 2;
    localparam int HIGH = (slice + 1) * 11 / 2 - 1;

    logic max_a1_clk;

    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (max_a1_write),
      .rst_n       (ring_rst_n),
      .test_enable (scan_en),
      .gated_clk   (max_a1_clk)
    );

    always_ff @(posedge max_a1_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        max_a1_q[HIGH:LOW] <= MAX_A1_RESET[HIGH:LOW];
      end else begin
        max_a1_q[HIGH:LOW] <= write_data[HIGH:LOW];
      end
    end
  end

  // REGION SHARES
  for (genvar index = 0; index < 4; index++) begin : g_region
    logic write;

    assign write = write_commit && (addr_q == ADDR_REGION + 8'(index));

    for (genvar slice = 0; slice < 2; slice++) begin : g_slice
      localparam int LOW  = slice * 9 / 2;
      localparam int HIGH = (slice + 1) * 9 / 2 - 1;

      logic region_a0_clk;
      logic region_a1_clk;
      logic region_b_clk;

      clock_gate u_gate_region_a0 (
        .clk         (ring_clk),
        .enable      (write),
        .rst_n       (ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (region_a0_clk)
      );

      always_ff @(posedge region_a0_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
          region_a0_q[index][HIGH:LOW] <= REGION_A0_RESET[HIGH:LOW];
        end else begin
          region_a0_q[index][HIGH:LOW] <= write_data[HIGH:LOW];
        end
      end

      clock_gate u_gate_region_a1 (
        .clk         (ring_clk),
        .enable      (write),
        .rst_n       (ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (region_a1_clk)
      );

      always_ff @(posedge region_a1_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
          region_a1_q[index][HIGH:LOW] <= REGION_A1_RESET[HIGH:LOW];
        end else begin
          region_a1_q[index][HIGH:LOW] <= write_data[10 + HIGH:10 + LOW];
        end
      end

      clock_gate u_gate_region_b (
        .clk         (ring_clk),
        .enable      (write),
        .rst_n       (ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (region_b_clk)
      );

      always_ff @(posedge region_b_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
          region_b_q[index][HIGH:LOW] <= REGION_B_RESET[HIGH:LOW];
        end else begin
          region_b_q[index][HIGH:LOW] <= write_data[20 + HIGH:20 + LOW];
        end
      end
    end
  end

endmodule
