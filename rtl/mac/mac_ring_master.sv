// Register ring master: runs host commands round the ring one at a time.
module mac_ring_master
  import rpr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // HOST PORT
  input  logic [7:0] host_in_data,
  input  logic       host_in_valid,
  output logic [7:0] host_out_data,
  output logic       host_out_valid,

  // RING
  output logic [7:0] ring_out_data,
  output logic       ring_out_valid,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,

  input  logic       scan_en
);

  localparam int TIMEOUT_CLOCKS = 256;
  localparam int RESP_DEPTH     = 4;

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_SEND,
    ST_WAIT
  } send_state_t;

  // HOST INPUT
  logic [7:0]  host_data_q;
  logic        host_valid_q;
  logic [2:0]  host_count_q;
  logic [39:0] host_bytes_q;
  logic        host_done;
  logic [47:0] host_packet;
  logic        host_cmd;
  logic [39:0] host_bytes_next;

  // COMMAND QUEUE
  logic [1:0]  cmd_count_q;
  logic [47:0] cmd_q [2];
  logic        cmd_push;
  logic        cmd_pop;
  logic        cmd_slot;        // entry a pushed command goes to
  logic [1:0]  cmd_load;
  logic [47:0] cmd_next [2];

  // SENDER
  send_state_t state_q;
  logic [2:0]  send_index_q;
  logic [8:0]  timer_q;
  logic [7:0]  ring_data_q;
  logic        ring_valid_q;
  logic        timeout;

  // RING INPUT
  logic [7:0]  back_data_q;
  logic        back_valid_q;
  logic [2:0]  back_count_q;
  logic [39:0] back_bytes_q;
  logic        back_done;
  logic [47:0] back_packet;

  // RESPONSES
  logic        reject_push;
  logic [47:0] reject_packet;
  logic        reject_wait_q;
  logic [47:0] reject_hold_q;
  logic        done_push;
  logic [47:0] done_packet;
  logic        resp_push;
  logic [47:0] resp_data;
  logic [47:0] resp_fifo_q [RESP_DEPTH];
  logic [1:0]  resp_wr_q;
  logic [1:0]  resp_rd_q;
  logic [2:0]  resp_count_q;
  logic        resp_pop;
  logic        out_load;
  logic [47:0] out_packet_next;
  logic [47:0] out_packet_q;
  logic [2:0]  out_left_q;
  logic [7:0]  out_data_q;
  logic        out_valid_q;

  // HOST INPUT
  // A packet is six bytes with valid high throughout; a shorter run is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_data_q  <= '0;
      host_valid_q <= 1'b0;
      host_count_q <= '0;
    end else begin
      host_data_q  <= host_in_data;
      host_valid_q <= host_in_valid;
      if (!host_valid_q || host_count_q == 3'(RR_BYTES - 1)) begin
        host_count_q <= '0;
      end else begin
        host_count_q <= host_count_q + 1'b1;
      end
    end
  end

  assign host_bytes_next = {host_bytes_q[31:0], host_data_q};

  for (genvar slice = 0; slice < 5; slice++) begin : g_host_bytes
    logic host_bytes_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (host_valid_q),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (host_bytes_clk)
    );

    always_ff @(posedge host_bytes_clk or negedge rst_n) begin
      if (!rst_n) begin
        host_bytes_q[8*slice +: 8] <= '0;
      end else begin
        host_bytes_q[8*slice +: 8] <= host_bytes_next[8*slice +: 8];
      end
    end
  end

  assign host_done   = host_valid_q && host_count_q == 3'(RR_BYTES - 1);
  assign host_packet = {host_bytes_q, host_data_q};
  assign host_cmd    = (host_packet[47:46] == RR_OP_READ) || (host_packet[47:46] == RR_OP_WRITE);

  // COMMAND QUEUE
  // One command on the ring and one waiting. A command that finds both taken
  // is answered at once with status timeout, and anything that is not a read
  // or a write with status no-such-register; neither goes round the ring.
  assign cmd_push      = host_done && host_cmd && (cmd_count_q != 2'd2 || cmd_pop);
  assign reject_push   = host_done && !cmd_push;
  assign reject_packet = {RR_OP_RESPONSE, host_packet[45:43], 1'b0, host_cmd ? RR_ST_TIMEOUT : RR_ST_NOREG, host_packet[39:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_count_q <= '0;
    end else begin
      cmd_count_q <= cmd_count_q + 2'(cmd_push) - 2'(cmd_pop);
    end
  end

  // Entry 0 moves up on every pop unless the push lands there.
  assign cmd_slot    = cmd_pop ? cmd_count_q[1] : cmd_count_q[0];
  assign cmd_load[0] = cmd_pop || (cmd_push && !cmd_slot);
  assign cmd_load[1] = cmd_push && cmd_slot;
  assign cmd_next[0] = (cmd_push && !cmd_slot) ? host_packet : cmd_q[1];
  assign cmd_next[1] = host_packet;

  for (genvar entry = 0; entry < 2; entry++) begin : g_cmd
    for (genvar slice = 0; slice < 6; slice++) begin : g_slice
      logic cmd_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (cmd_load[entry]),
        .rst_n       (1'b1),
        .test_enable (scan_en),
        .gated_clk   (cmd_clk)
      );

      logic [7:0] part_q;

      always_ff @(posedge cmd_clk) begin
        part_q <= cmd_next[entry][8*slice +: 8];
      end

      assign cmd_q[entry][8*slice +: 8] = part_q;
    end
  end

  // SENDER
  // The timer starts one clock before the first byte leaves the master and
  // the answer is queued a clock after the compare, so the count runs to 257
  // for an answer exactly 256 ring clocks after that byte.
  assign timeout = (state_q != ST_IDLE) && (timer_q == 9'(TIMEOUT_CLOCKS + 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= ST_IDLE;
      send_index_q <= '0;
      timer_q      <= '0;
      ring_data_q  <= '0;
      ring_valid_q <= 1'b0;
    end else begin
      ring_valid_q <= 1'b0;
      ring_data_q  <= '0;
      timer_q      <= timer_q + 1'b1;
      case (state_q)
        ST_IDLE: begin
          timer_q <= '0;
          if (cmd_count_q != 2'd0) begin
            send_index_q <= '0;
            state_q      <= ST_SEND;
          end
        end

        ST_SEND: begin
          ring_valid_q <= 1'b1;
          ring_data_q  <= cmd_q[0][8 * (5 - send_index_q) +: 8];
          send_index_q <= send_index_q + 1'b1;
          if (send_index_q == 3'(RR_BYTES - 1)) begin
            state_q <= ST_WAIT;
          end
          if (back_done || timeout) begin
            state_q <= ST_IDLE;
          end
        end

        ST_WAIT: begin
          if (back_done || timeout) begin
            state_q <= ST_IDLE;
          end
        end

        default: begin
          state_q <= ST_IDLE;
        end
      endcase
    end
  end

  assign ring_out_data  = ring_data_q;
  assign ring_out_valid = ring_valid_q;

  // RING INPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_data_q  <= '0;
      back_valid_q <= 1'b0;
      back_count_q <= '0;
      back_bytes_q <= '0;
    end else begin
      back_data_q  <= ring_in_data;
      back_valid_q <= ring_in_valid;
      if (!back_valid_q || back_count_q == 3'(RR_BYTES - 1)) begin
        back_count_q <= '0;
      end else begin
        back_count_q <= back_count_q + 1'b1;
      end
      if (back_valid_q) begin
        back_bytes_q <= {back_bytes_q[31:0], back_data_q};
      end
    end
  end

  // A packet that returns while nothing is outstanding is dropped; so is a
  // late answer after a timeout.
  assign back_done   = back_valid_q && back_count_q == 3'(RR_BYTES - 1) && (state_q != ST_IDLE);
  assign back_packet = {back_bytes_q, back_data_q};

  always_comb begin
    done_push   = back_done || timeout;
    done_packet = back_packet;
    cmd_pop     = done_push;
    if (back_done) begin
      if (back_packet[47:46] != RR_OP_RESPONSE) begin
        done_packet[47:46] = RR_OP_RESPONSE;
        done_packet[41:40] = RR_ST_NOREG;
      end
    end else begin
      done_packet = {RR_OP_RESPONSE, cmd_q[0][45:43], 1'b0, RR_ST_TIMEOUT, cmd_q[0][39:0]};
    end
  end

  // RESPONSE QUEUE
  // A completion and a rejected command can finish in the same clock; the
  // rejected one then waits a clock, and packets are six clocks apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reject_wait_q <= 1'b0;
      reject_hold_q <= '0;
    end else begin
      reject_wait_q <= reject_push && done_push;
      reject_hold_q <= reject_packet;
    end
  end

  always_comb begin
    resp_push = 1'b1;
    if (done_push) begin
      resp_data = done_packet;
    end else if (reject_wait_q) begin
      resp_data = reject_hold_q;
    end else begin
      resp_data = reject_packet;
      resp_push = reject_push;
    end
  end

  assign resp_pop = (out_left_q == 3'd0) && (resp_count_q != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_wr_q    <= '0;
      resp_rd_q    <= '0;
      resp_count_q <= '0;
    end else begin
      if (resp_push) begin
        resp_wr_q <= resp_wr_q + 1'b1;
      end
      if (resp_pop) begin
        resp_rd_q <= resp_rd_q + 1'b1;
      end
      resp_count_q <= resp_count_q + 3'(resp_push) - 3'(resp_pop);
    end
  end

  for (genvar entry = 0; entry < RESP_DEPTH; entry++) begin : g_resp
    logic write;

    assign write = resp_push && (resp_wr_q == 2'(entry));

    for (genvar slice = 0; slice < 6; slice++) begin : g_slice
      logic resp_fifo_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .rst_n       (1'b1),
        .test_enable (scan_en),
        .gated_clk   (resp_fifo_clk)
      );

      logic [7:0] part_q;

      always_ff @(posedge resp_fifo_clk) begin
        part_q <= resp_data[8*slice +: 8];
      end

      assign resp_fifo_q[entry][8*slice +: 8] = part_q;
    end
  end

  // HOST OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_left_q  <= '0;
      out_data_q  <= '0;
      out_valid_q <= 1'b0;
    end else begin
      if (resp_pop) begin
        out_left_q  <= 3'(RR_BYTES - 1);
        out_data_q  <= resp_fifo_q[resp_rd_q][47:40];
        out_valid_q <= 1'b1;
      end else if (out_left_q != 3'd0) begin
        out_left_q  <= out_left_q - 1'b1;
        out_data_q  <= out_packet_q[47:40];
        out_valid_q <= 1'b1;
      end else begin
        out_data_q  <= '0;
        out_valid_q <= 1'b0;
      end
    end
  end

  assign out_load        = resp_pop || (out_left_q != 3'd0);
  assign out_packet_next = resp_pop ? {resp_fifo_q[resp_rd_q][39:0], 8'd0} : {out_packet_q[39:0], 8'd0};

  for (genvar slice = 0; slice < 6; slice++) begin : g_out_packet
    logic out_packet_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (out_load),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (out_packet_clk)
    );

    always_ff @(posedge out_packet_clk or negedge rst_n) begin
      if (!rst_n) begin
        out_packet_q[8*slice +: 8] <= '0;
      end else begin
        out_packet_q[8*slice +: 8] <= out_packet_next[8*slice +: 8];
      end
    end
  end

  assign host_out_data  = out_data_q;
  assign host_out_valid = out_valid_q;

endmodule
