// Copied frames from the receive crossing to the top's receive buffer.
module rlt_copy
  import rlt_cfg_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  core_cfg_t   core_cfg,
  input  logic        core_loaded,
  output core_stat_t  core_stat,

  // COPY FIFO, read side
  input  logic        cp_valid,
  output logic        cp_pop,
  input  logic [15:0] cp_data,
  input  logic        cp_first,
  input  logic        cp_last,
  input  logic        cp_odd,
  input  logic        cp_abort,
  input  logic        cp_dec,
  input  logic        cp_copy,
  input  logic        cp_run,

  // COPIED FRAMES
  output logic        rcv_valid,
  output logic [15:0] rcv_data,
  output logic        rcv_last,
  output logic        rcv_odd,
  output logic        rcv_abort
);

  localparam int HEAD_ENTRIES = 10;  // bytes 0 to 19, the last one carries the decision

  typedef enum logic [1:0] {
    HEAD,      // collecting entries up to the decision
    REPLAY,    // sending the held entries
    STREAM,    // passing entries as they arrive
    DISCARD    // dropping the rest of a frame
  } state_t;

  state_t      state_q;
  logic [15:0] head_q [HEAD_ENTRIES];
  logic [3:0]  head_count_q;     // entries held
  logic [3:0]  replay_index_q;
  logic        dec_last_q;       // decision entry also ends the frame
  logic        dec_odd_q;

  logic        rcv_valid_q;
  logic [15:0] rcv_data_q;
  logic        rcv_last_q;
  logic        rcv_odd_q;
  logic        rcv_abort_q;
  core_stat_t  stat_q;

  logic        take;
  logic        take_copy;
  logic        replay_end;
  logic        copy_end;
  logic        replay;
  logic        store;
  logic [3:0]  store_index;
  logic        rcv_data_enable;
  logic [15:0] rcv_data_next;
  logic [1:0]  rcv_data_clk;
  logic [1:0]  stat_clk;
  logic [15:0] frames_next;

  // The entries are never held back except while the header is replayed,
  // which the 16-entry FIFO absorbs because this side reads faster than
  // the receive side writes.
  assign cp_pop     = cp_valid && (state_q != REPLAY);
  assign take       = cp_pop;
  assign take_copy  = cp_dec && cp_copy && !cp_abort && core_cfg.copy_enable;
  assign replay_end = (replay_index_q == head_count_q - 1'b1);

  // HEADER STORE
  // The replay shifts the held entries down and sends entry 0. The last
  // entry has nothing to shift in, so it holds during the replay.
  assign replay      = (state_q == REPLAY);
  assign store       = take && (state_q == HEAD || cp_first) && head_count_q < 4'(HEAD_ENTRIES);
  assign store_index = cp_first ? 4'd0 : head_count_q;

  for (genvar entry = 0; entry < HEAD_ENTRIES; entry++) begin : g_head
    logic        head_enable;
    logic [15:0] head_next;

    if (entry < HEAD_ENTRIES - 1) begin : g_shift
      assign head_enable = replay || (store && store_index == 4'(entry));
      assign head_next   = replay ? head_q[entry + 1] : cp_data;
    end else begin : g_last
      assign head_enable = store && store_index == 4'(entry);
      assign head_next   = cp_data;
    end

    for (genvar slice = 0; slice < 2; slice++) begin : g_slice
      logic head_clk;

      clock_gate u_gate (
        .clk         (core_clk),
        .enable      (head_enable),
        .rst_n       (1'b1),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
      );

      logic [7:0] part_q;

      always_ff @(posedge head_clk) begin
        part_q <= head_next[8*slice +: 8];
      end

      assign head_q[entry][8*slice +: 8] = part_q;
    end
  end

  // FRAME STATE
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state_q        <= HEAD;
      head_count_q   <= '0;
      replay_index_q <= '0;
      dec_last_q     <= 1'b0;
      dec_odd_q      <= 1'b0;
    end else begin
      case (state_q)
        HEAD, STREAM, DISCARD: begin
          if (!cp_run) begin
            state_q      <= HEAD;
            head_count_q <= '0;
          end else if (take && cp_first && !core_loaded) begin
            state_q      <= cp_last ? HEAD : DISCARD;
            head_count_q <= '0;
          end else if (take && (state_q == HEAD || cp_first)) begin
            head_count_q <= (cp_first ? 4'd0 : head_count_q) + 1'b1;
            if (cp_last && !take_copy) begin
              state_q      <= HEAD;
              head_count_q <= '0;
            end else if (cp_dec && take_copy) begin
              state_q        <= REPLAY;
              replay_index_q <= '0;
              dec_last_q     <= cp_last;
              dec_odd_q      <= cp_odd;
            end else if (cp_dec && !cp_copy) begin
              state_q      <= HEAD;
              head_count_q <= '0;
            end else if (cp_dec || (!cp_first && head_count_q == '0)) begin
              state_q      <= DISCARD;
              head_count_q <= '0;
            end else begin
              state_q <= HEAD;
            end
          end else if (take && cp_last) begin
            state_q      <= HEAD;
            head_count_q <= '0;
          end
        end
        REPLAY: begin
          replay_index_q <= replay_index_q + 1'b1;
          if (replay_end) begin
            state_q      <= dec_last_q ? HEAD : STREAM;
            head_count_q <= '0;
          end
        end
        default: begin
          state_q      <= HEAD;
          head_count_q <= '0;
        end
      endcase
    end
  end

  // OUTPUT WORDS
  // A link drop or a new first entry while a copied frame is being passed
  // ends that frame with an empty aborted word.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rcv_valid_q <= 1'b0;
      rcv_last_q  <= 1'b0;
      rcv_odd_q   <= 1'b0;
      rcv_abort_q <= 1'b0;
    end else begin
      rcv_valid_q <= 1'b0;
      rcv_last_q  <= 1'b0;
      rcv_odd_q   <= 1'b0;
      rcv_abort_q <= 1'b0;
      if (state_q == REPLAY) begin
        rcv_valid_q <= 1'b1;
        rcv_last_q  <= replay_end && dec_last_q;
        rcv_odd_q   <= replay_end && dec_last_q && dec_odd_q;
      end else if (state_q == STREAM && (!cp_run || (take && cp_first))) begin
        rcv_valid_q <= 1'b1;
        rcv_last_q  <= 1'b1;
        rcv_abort_q <= 1'b1;
      end else if (state_q == STREAM && take) begin
        rcv_valid_q <= 1'b1;
        rcv_last_q  <= cp_last;
        rcv_odd_q   <= cp_odd;
        rcv_abort_q <= cp_abort;
      end
    end
  end

  // The data word loads with every valid word and holds in between.
  assign rcv_data_enable = replay || (state_q == STREAM && (!cp_run || take));

  always_comb begin
    if (replay) begin
      rcv_data_next = head_q[0];
    end else if (!cp_run || cp_first) begin
      rcv_data_next = '0;
    end else begin
      rcv_data_next = cp_data;
    end
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_rcv_data
    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (rcv_data_enable),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (rcv_data_clk[slice])
    );

    always_ff @(posedge rcv_data_clk[slice] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        rcv_data_q[8*slice +: 8] <= '0;
      end else begin
        rcv_data_q[8*slice +: 8] <= rcv_data_next[8*slice +: 8];
      end
    end
  end

  assign rcv_valid = rcv_valid_q;
  assign rcv_data  = rcv_data_q;
  assign rcv_last  = rcv_last_q;
  assign rcv_odd   = rcv_odd_q;
  assign rcv_abort = rcv_abort_q;

  // COUNTER
  assign copy_end = (state_q == STREAM && take && !cp_first && cp_last && !cp_abort)
                 || (state_q == REPLAY && replay_end && dec_last_q);
  assign frames_next = stat_q.frames_copied + 1'b1;

  for (genvar slice = 0; slice < 2; slice++) begin : g_stat
    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (copy_end),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (stat_clk[slice])
    );

    always_ff @(posedge stat_clk[slice] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        stat_q.frames_copied[8*slice +: 8] <= '0;
      end else begin
        stat_q.frames_copied[8*slice +: 8] <= frames_next[8*slice +: 8];
      end
    end
  end

  assign core_stat = stat_q;

endmodule
