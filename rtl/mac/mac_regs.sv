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
  input  logic [3:0][15:0] rcv_drops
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
    .test_mode   (test_mode)
  );

  assign {oos_request, soft_reset, region_a0, region_a1, region_b, max_len_a0, max_len_a1, max_len_b, max_len_c} = core_cfg;

  assign core_stat = {oos_status, oos_busy, add_discards, rcv_drops};

  stat_sync #(.WIDTH(STAT_WIDTH)) u_stat_sync (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_stat  (ring_stat),
    .dom_clk    (core_clk),
    .dom_rst_n  (core_rst_n),
    .dom_stat   (core_stat)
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

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      mine_q   <= 1'b0;
      op_q     <= '0;
      status_q <= '0;
      addr_q   <= '0;
      wbytes_q <= '0;
    end else begin
      if (in_valid_q && in_pos_q == 3'd0) begin
        mine_q   <= head_mine;
        op_q     <= head_op;
        status_q <= head_status;
        addr_q   <= head_addr;
      end
      if (in_valid_q && in_pos_q >= 3'd2 && in_pos_q <= 3'd4) begin
        wbytes_q <= {wbytes_q[15:0], in_data_q};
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
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_q <= '0;
    end else if (in_valid_q && in_pos_q == 3'd1) begin
      read_q <= read_data;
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
      oos_q      <= '0;
      soft_q     <= '0;
      region_a0_q <= {4{9'd68}};
      region_a1_q <= {4{9'd36}};
      region_b_q  <= {4{9'd204}};
      max_a0_q    <= 11'd512;
      max_a1_q    <= 11'd256;
      max_b_q     <= 11'd1616;
      max_c_q     <= 11'd1616;
      load_q      <= 1'b0;
    end else begin
      load_q <= write_commit;
      if (write_commit) begin
        case (addr_q)
          ADDR_OOS_REQ:    oos_q  <= write_data[3:0];
          ADDR_SOFT_RESET: soft_q <= write_data[11:0];
          ADDR_MAX_LEN_AB: begin
            max_a0_q <= write_data[10:0];
            max_b_q  <= write_data[26:16];
          end
          ADDR_MAX_LEN_C:  max_c_q  <= write_data[10:0];
          ADDR_MAX_LEN_A1: max_a1_q <= write_data[10:0];
          default: begin
            if (addr_q[7:2] == ADDR_REGION[7:2]) begin
              region_a0_q[addr_q[1:0]] <= write_data[8:0];
              region_a1_q[addr_q[1:0]] <= write_data[18:10];
              region_b_q[addr_q[1:0]]  <= write_data[28:20];
            end
          end
        endcase
      end
    end
  end

endmodule
