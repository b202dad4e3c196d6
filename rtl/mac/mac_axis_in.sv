// Client ingress: port registers, region accounting, discards and the ingress FIFO.
module mac_axis_in
  import rpr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cfg_loaded,
  input  logic [3:0]       in_service,

  // CONFIGURATION, applied to a ringlet while it is out of service
  input  logic [3:0][8:0]  region_a0,
  input  logic [3:0][8:0]  region_a1,
  input  logic [3:0][8:0]  region_b,
  input  logic [10:0]      max_len_a0,
  input  logic [10:0]      max_len_a1,
  input  logic [10:0]      max_len_b,
  input  logic [10:0]      max_len_c,

  // CLIENT STREAM
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic [63:0]      s_axis_tdata,
  input  logic [7:0]       s_axis_tkeep,
  input  logic             s_axis_tlast,
  input  logic [1:0]       s_axis_tdest,
  input  logic [1:0]       s_axis_tuser,
  output logic [15:0]      s_axis_send,

  // WORDS FREED BY THE ADD BUFFERS
  input  logic [3:0]       free_valid,
  input  logic [3:0][1:0]  free_region,

  // DISCARDED FRAMES
  output logic [3:0]       discard,

  // FIFO HEAD, to the add buffers
  output logic             head_valid,
  output logic [1:0]       head_ringlet,
  output logic [1:0]       head_sc,
  output logic             head_first,
  output logic             head_last,
  output logic             head_abort,     // roll back the frame being written
  output logic [2:0]       head_bytes,     // bytes in a last beat, 0 for eight
  output logic [63:0]      head_data,
  input  logic             head_pop
);

  // INGRESS FIFO DEPTH
  // A frame of 1616 bytes is 202 beats at one a cycle. Its add buffer gives
  // the SRAM to a waiting read at most one cycle in eight, which is 26 read
  // slots during the burst, so 26 beats back up. Two more beats are already
  // past the registered tready when it falls.
  localparam int FIFO_DEPTH   = 28;
  localparam int FIFO_LOG2    = 5;
  localparam int ENTRY_WIDTH  = 2 + 2 + 1 + 1 + 1 + 3 + 64;
  localparam int READY_LIMIT  = FIFO_DEPTH - 2;

  function automatic logic [1:0] class_region(input logic [1:0] sc);
    case (sc)
      SC_A0:   return REGION_A0;
      SC_A1:   return REGION_A1;
      SC_B:    return REGION_B;
      default: return REGION_C;
    endcase
  endfunction

  function automatic logic [FIFO_LOG2-1:0] next_slot(input logic [FIFO_LOG2-1:0] slot);
    return (slot == FIFO_LOG2'(FIFO_DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  // PORT REGISTERS
  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic [7:0]  in_keep_q;
  logic        in_last_q;
  logic [1:0]  in_dest_q;
  logic [1:0]  in_user_q;
  logic        tready_q;
  logic [15:0] send_q;

  // PER-RINGLET LIMITS AND ACCOUNTING
  logic [3:0][3:0][10:0] max_bytes_q;
  logic [3:0][3:0][10:0] headroom_q;      // free words less the largest frame, signed
  logic [3:0][3:0][10:0] headroom_next;

  // FRAME STATE
  logic        active_q;
  logic        dropping_q;
  logic [1:0]  ring_q;
  logic [1:0]  sc_q;
  logic [11:0] bytes_q;
  logic [8:0]  reserved_q;
  logic [8:0]  unused_q;                  // words returned if the next beat is the last

  // DECISION
  logic        first;
  logic [1:0]  ring;
  logic [1:0]  sc;
  logic [1:0]  region;
  logic [3:0]  keep_count;
  logic [3:0]  beat_bytes;
  logic [11:0] total;
  logic [10:0] limit_bytes;
  logic [8:0]  limit_words;
  logic        fits;
  logic        bad_length;
  logic        push;
  logic        push_abort;
  logic        ev_valid;
  logic [10:0] ev_amount;
  logic        drop_frame;

  // FIFO
  logic [FIFO_DEPTH-1:0][ENTRY_WIDTH-1:0] fifo_q;
  logic [FIFO_LOG2-1:0]   wr_ptr_q;
  logic [FIFO_LOG2-1:0]   rd_ptr_q;
  logic [FIFO_LOG2:0]     count_q;
  logic [FIFO_LOG2:0]     count_next;
  logic [ENTRY_WIDTH-1:0] push_entry;
  logic [ENTRY_WIDTH-1:0] head_entry;

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_last_q  <= 1'b0;
      in_dest_q  <= '0;
      in_user_q  <= '0;
    end else begin
      in_valid_q <= s_axis_tvalid && tready_q;
      in_last_q  <= s_axis_tlast;
      in_dest_q  <= s_axis_tdest;
      in_user_q  <= s_axis_tuser;
    end
  end

  // The keep register follows the port, so it is clocked only when the port
  // differs from it.
  logic in_keep_clk;

  clock_gate u_gate_in_keep (
    .clk         (clk),
    .enable      (s_axis_tkeep != in_keep_q),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (in_keep_clk)
  );

  always_ff @(posedge in_keep_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_keep_q <= '0;
    end else begin
      in_keep_q <= s_axis_tkeep;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= s_axis_tdata;
  end

  // BEAT DECODE
  always_comb begin
    keep_count = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      if (in_keep_q[lane]) begin
        keep_count = 4'(lane + 1);
      end
    end
  end

  assign first       = !active_q;
  assign ring        = first ? in_dest_q : ring_q;
  assign sc          = first ? in_user_q : sc_q;
  assign region      = class_region(sc);
  assign beat_bytes  = in_last_q ? keep_count : 4'd8;
  assign total       = (first ? 12'd0 : bytes_q) + 12'(beat_bytes);
  assign limit_bytes = max_bytes_q[ring][region];
  assign limit_words = 9'((12'(limit_bytes) + 12'd7) >> 3) + 9'd1;
  assign fits        = send_q[{ring, region}] && in_service[ring];
  assign bad_length  = (total > 12'(limit_bytes)) || (in_last_q && total < 12'(FRAME_MIN));

  // FRAME DECISION
  // A frame is checked at its first beat against s_axis_send and service, and
  // at every beat against its class limit. Beats already in the FIFO are taken
  // back by an abort entry; the rest of the frame is dropped here.
  always_comb begin
    push       = 1'b0;
    push_abort = 1'b0;
    ev_valid   = 1'b0;
    ev_amount  = '0;
    drop_frame = 1'b0;
    if (in_valid_q) begin
      if (first) begin
        if (!fits || bad_length) begin
          drop_frame = 1'b1;
        end else begin
          push      = 1'b1;
          ev_valid  = 1'b1;
          ev_amount = -11'(limit_words);
        end
      end else if (!dropping_q) begin
        if (!in_service[ring]) begin
          drop_frame = 1'b1;
        end else if (bad_length) begin
          drop_frame = 1'b1;
          push       = 1'b1;
          push_abort = 1'b1;
          ev_valid   = 1'b1;
          ev_amount  = 11'(reserved_q);
        end else begin
          push = 1'b1;
          if (in_last_q) begin
            ev_valid  = 1'b1;
            ev_amount = 11'(unused_q);
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q   <= 1'b0;
      dropping_q <= 1'b0;
      discard    <= '0;
    end else begin
      discard <= '0;
      if (in_valid_q) begin
        if (drop_frame) begin
          discard[ring] <= 1'b1;
        end

        if (in_last_q) begin
          active_q   <= 1'b0;
          dropping_q <= 1'b0;
        end else begin
          active_q <= 1'b1;
          if (drop_frame) begin
            dropping_q <= 1'b1;
          end
        end
      end
    end
  end

  // Frame start
  logic [1:0] reserved_clk;

  for (genvar s = 0; s < 2; s++) begin : g_reserved
    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid_q && first),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (reserved_clk[s])
    );
  end

  always_ff @(posedge reserved_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      reserved_q[7:0] <= '0;
    end else begin
      reserved_q[7:0] <= limit_words[7:0];
    end
  end

  always_ff @(posedge reserved_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      reserved_q[8] <= 1'b0;
      ring_q        <= '0;
      sc_q          <= '0;
    end else begin
      reserved_q[8] <= limit_words[8];
      ring_q        <= in_dest_q;
      sc_q          <= in_user_q;
    end
  end

  // Byte count and words left
  logic [8:0] unused_next;

  assign unused_next = first ? limit_words - 9'd3 : unused_q - 1'b1;

  for (genvar s = 0; s < 2; s++) begin : g_beat
    localparam int BYTES_LOW   = 6 * s;
    localparam int BYTES_HIGH  = BYTES_LOW + 5;
    localparam int UNUSED_LOW  = 5 * s;
    localparam int UNUSED_HIGH = (s == 0) ? 4 : 8;

    logic bytes_clk;
    logic unused_clk;

    clock_gate u_gate_bytes (
      .clk         (clk),
      .enable      (in_valid_q),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (bytes_clk)
    );

    clock_gate u_gate_unused (
      .clk         (clk),
      .enable      (in_valid_q),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (unused_clk)
    );

    always_ff @(posedge bytes_clk or negedge rst_n) begin
      if (!rst_n) begin
        bytes_q[BYTES_HIGH:BYTES_LOW] <= '0;
      end else begin
        bytes_q[BYTES_HIGH:BYTES_LOW] <= total[BYTES_HIGH:BYTES_LOW];
      end
    end

    always_ff @(posedge unused_clk or negedge rst_n) begin
      if (!rst_n) begin
        unused_q[UNUSED_HIGH:UNUSED_LOW] <= '0;
      end else begin
        unused_q[UNUSED_HIGH:UNUSED_LOW] <= unused_next[UNUSED_HIGH:UNUSED_LOW];
      end
    end
  end

  // ACCOUNTING
  // s_axis_send is a register made from the headroom after this cycle's
  // reservation, so a frame started while it is 1 always fits.
  for (genvar n = 0; n < 4; n++) begin : g_ring
    logic [3:0][9:0]  size;
    logic [3:0][10:0] limit_bytes_cfg;
    logic [3:0][8:0]  limit_words_cfg;

    assign size[REGION_A0] = 10'(region_a0[n]);
    assign size[REGION_A1] = 10'(region_a1[n]);
    assign size[REGION_B]  = 10'(region_b[n]);
    assign size[REGION_C]  = 10'd512 - 10'(region_a0[n]) - 10'(region_a1[n]) - 10'(region_b[n]);

    assign limit_bytes_cfg[REGION_A0] = max_len_a0;
    assign limit_bytes_cfg[REGION_A1] = max_len_a1;
    assign limit_bytes_cfg[REGION_B]  = max_len_b;
    assign limit_bytes_cfg[REGION_C]  = max_len_c;

    for (genvar r = 0; r < REGIONS; r++) begin : g_region
      logic ev_hit;
      logic free_hit;

      assign limit_words_cfg[r] = 9'((12'(limit_bytes_cfg[r]) + 12'd7) >> 3) + 9'd1;
      assign ev_hit   = ev_valid && ring == 2'(n) && region == 2'(r);
      assign free_hit = free_valid[n] && free_region[n] == 2'(r);
      assign headroom_next[n][r] = headroom_q[n][r] + (ev_hit ? ev_amount : 11'd0) + 11'(free_hit);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          headroom_q[n][r]  <= '0;
          send_q[4 * n + r] <= 1'b0;
        end else if (!in_service[n]) begin
          headroom_q[n][r]  <= 11'(size[r]) - 11'(limit_words_cfg[r]);
          send_q[4 * n + r] <= 1'b0;
        end else begin
          headroom_q[n][r]  <= headroom_next[n][r];
          send_q[4 * n + r] <= !headroom_next[n][r][10];
        end
      end

      // Class limits, taken only while the ringlet is out of service
      for (genvar s = 0; s < 2; s++) begin : g_slice
        localparam int LOW  = 6 * s;
        localparam int HIGH = (s == 0) ? 5 : 10;

        logic max_bytes_clk;

        clock_gate u_gate (
          .clk         (clk),
          .enable      (!in_service[n]),
          .rst_n       (rst_n),
          .test_enable (scan_en),
          .gated_clk   (max_bytes_clk)
        );

        always_ff @(posedge max_bytes_clk or negedge rst_n) begin
          if (!rst_n) begin
            max_bytes_q[n][r][HIGH:LOW] <= '0;
          end else begin
            max_bytes_q[n][r][HIGH:LOW] <= limit_bytes_cfg[r][HIGH:LOW];
          end
        end
      end
    end
  end

  assign s_axis_send = send_q;

  // INGRESS FIFO
  assign count_next = count_q + (FIFO_LOG2 + 1)'(push) - (FIFO_LOG2 + 1)'(head_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
      count_q  <= '0;
      tready_q <= 1'b0;
    end else begin
      if (push) begin
        wr_ptr_q <= next_slot(wr_ptr_q);
      end
      if (head_pop) begin
        rd_ptr_q <= next_slot(rd_ptr_q);
      end
      count_q  <= count_next;
      tready_q <= cfg_loaded && (count_next <= (FIFO_LOG2 + 1)'(READY_LIMIT));
    end
  end

  // FIFO ENTRIES
  // Each entry has its own clock gate, which takes the place of a hold
  // multiplexer in front of every one of its flops.
  assign push_entry = {ring, sc, first, in_last_q, push_abort, beat_bytes[2:0], in_data_q};

  for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : g_entry
    logic                   write;
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry_q;

    assign write = push && (wr_ptr_q == FIFO_LOG2'(slot));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .rst_n       (1'b1),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_entry;
    end

    assign fifo_q[slot] = entry_q;
  end

  assign s_axis_tready = tready_q;

  assign head_entry = fifo_q[rd_ptr_q];
  assign head_valid = (count_q != '0);
  assign {head_ringlet, head_sc, head_first, head_last, head_abort, head_bytes, head_data} = head_entry;

endmodule
