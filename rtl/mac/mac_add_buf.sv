// Add buffer of one ringlet: three class regions in a 512x64 and the 16-bit add stream.
module mac_add_buf
  import rpr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_service,     // low: flush, take new regions
  input  logic        add_enable,     // low: add stream stopped, no credits
  input  logic [8:0]  region_a,
  input  logic [8:0]  region_b,

  // INGRESS FIFO HEAD
  input  logic        head_valid,     // head entry is for this ringlet
  input  logic [1:0]  head_sc,
  input  logic        head_first,
  input  logic        head_last,
  input  logic        head_abort,
  input  logic [2:0]  head_bytes,
  input  logic [63:0] head_data,
  output logic        head_pop,

  // ACCOUNTING
  output logic        free_valid,     // one word of free_region read out
  output logic [1:0]  free_region,
  input  logic        ingress_discard,
  output logic [15:0] discards,

  // ADD STREAM
  output logic        add_valid,
  output logic        add_sof,
  output logic [1:0]  add_region,
  output logic [15:0] add_data,
  input  logic [2:0]  add_credit
);

  localparam int STARVE_LIMIT = 7;

  typedef enum logic [1:0] {
    CTX_IDLE,
    CTX_LENGTH,
    CTX_ACTIVE
  } ctx_state_t;

  function automatic logic [1:0] class_region(input logic [1:0] sc);
    if (sc == SC_A0 || sc == SC_A1) begin
      return REGION_A;
    end else if (sc == SC_B) begin
      return REGION_B;
    end
    return REGION_C;
  endfunction

  // REGIONS
  logic [2:1][8:0] start_q;          // first word of regions B and C
  logic [2:0][8:0] region_base;
  logic [2:0][8:0] region_last;

  // WRITE SIDE
  logic [2:0][8:0] wr_ptr_q;
  logic [8:0]      frame_head_q;
  logic [1:0]      frame_region_q;
  logic [11:0]     frame_bytes_q;
  logic            length_pending_q;
  logic [8:0]      length_addr_q;
  logic [15:0]     length_word_q;
  logic [1:0]      length_region_q;
  logic [2:0][7:0] queued_q;

  // READ CONTEXTS, one per region
  ctx_state_t [2:0]       ctx_state_q;
  logic [2:0][8:0]        rd_ptr_q;
  logic [2:0][12:0]       desc_q;           // sc and length of the descriptor
  logic [2:0]             desc_pending_q;
  logic [2:0][8:0]        read_left_q;
  logic [2:0][10:0]       emit_left_q;
  logic [2:0][2:0]        last_lanes_q;
  logic [2:0][63:0]       hold0_q;
  logic [2:0][2:0]        hold0_lanes_q;
  logic [2:0][63:0]       hold1_q;
  logic [2:0][2:0]        hold1_lanes_q;
  logic [2:0]             hold1_valid_q;
  logic [2:0]             inflight_q;
  logic [2:0]             drop_q;
  logic [2:0][4:0]        credit_q;
  logic [2:0]             credit_in_q;

  // SRAM PORT
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;
  logic [63:0] rdata_q;
  logic [2:0]  read_request;
  logic        read_wanted;
  logic [1:0]  read_ctx;
  logic [2:0]  starve_q;
  logic        grant_read;
  logic        grant_length;
  logic        grant_data;
  logic        write_data_wanted;
  logic [1:0]  head_region;
  logic [8:0]  head_ptr;
  logic [8:0]  head_ptr_next;
  logic [8:0]  head_ptr_after;
  logic [3:0]  head_byte_count;

  // READ PIPELINE
  logic        fetch_valid_q;
  logic [1:0]  fetch_ctx_q;
  logic        fetch_length_q;
  logic [2:0]  fetch_lanes_q;
  logic        cap_valid_q;
  logic [1:0]  cap_ctx_q;
  logic        cap_length_q;
  logic [2:0]  cap_lanes_q;
  logic [2:0]  fetch_lanes;

  // EMISSION
  logic [2:0]  emit_ready;
  logic        emit;
  logic [1:0]  emit_ctx;
  logic        emit_desc;
  logic [15:0] emit_word;
  logic        add_valid_q;
  logic        add_sof_q;
  logic [1:0]  add_region_q;
  logic [15:0] add_data_q;

  // DISCARDS
  logic        in_service_q;
  logic [15:0] discards_q;
  logic [9:0]  flush_frames;
  logic [1:0]  drop_starts;
  logic        fifo_drop_frame;

  function automatic logic [8:0] next_addr(input logic [8:0] address, input logic [8:0] last, input logic [8:0] base);
    return (address == last) ? base : address + 1'b1;
  endfunction

  // REGION BOUNDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= '0;
    end else if (!in_service) begin
      start_q[REGION_B] <= region_a;
      start_q[REGION_C] <= region_a + region_b;
    end
  end

  assign region_base[REGION_A] = 9'd0;
  assign region_base[REGION_B] = start_q[REGION_B];
  assign region_base[REGION_C] = start_q[REGION_C];
  assign region_last[REGION_A] = start_q[REGION_B] - 9'd1;
  assign region_last[REGION_B] = start_q[REGION_C] - 9'd1;
  assign region_last[REGION_C] = 9'd511;

  // SRAM ARBITRATION
  // Ingress writes come first, but a waiting read is forced through after
  // seven cycles, so each context gets a slot at least every eight cycles.
  assign head_region       = class_region(head_sc);
  assign write_data_wanted = head_valid && !head_abort && in_service;

  always_comb begin
    read_request = '0;
    for (int r = 0; r < 3; r++) begin
      if (!inflight_q[r]) begin
        if (ctx_state_q[r] == CTX_IDLE) begin
          read_request[r] = (queued_q[r] != 8'd0);
        end else if (ctx_state_q[r] == CTX_ACTIVE) begin
          read_request[r] = (read_left_q[r] != 9'd0) && !hold1_valid_q[r];
        end
      end
    end
  end

  assign read_wanted = in_service && (read_request != 3'd0);
  assign read_ctx    = read_request[0] ? 2'd0 : (read_request[1] ? 2'd1 : 2'd2);

  assign grant_read   = read_wanted && (starve_q == 3'(STARVE_LIMIT) || (!length_pending_q && !write_data_wanted));
  assign grant_length = !grant_read && length_pending_q && in_service;
  assign grant_data   = !grant_read && !grant_length && write_data_wanted;

  assign head_pop = head_valid && (!in_service || head_abort || grant_data);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      starve_q <= '0;
    end else if (!read_wanted || grant_read) begin
      starve_q <= '0;
    end else begin
      starve_q <= starve_q + 1'b1;
    end
  end

  // WRITE ADDRESS
  // A first beat leaves one word free ahead of it for the length word.
  assign head_ptr       = wr_ptr_q[head_region];
  assign head_ptr_next  = next_addr(head_ptr, region_last[head_region], region_base[head_region]);
  assign head_ptr_after = next_addr(head_ptr_next, region_last[head_region], region_base[head_region]);
  assign head_byte_count = (head_last && head_bytes != 3'd0) ? {1'b0, head_bytes} : 4'd8;

  always_comb begin
    sram_enable     = grant_read || grant_length || grant_data;
    sram_write      = grant_length || grant_data;
    sram_address    = rd_ptr_q[read_ctx];
    sram_write_data = head_data;
    if (grant_length) begin
      sram_address    = length_addr_q;
      sram_write_data = {48'd0, length_word_q};
    end else if (grant_data) begin
      sram_address = head_first ? head_ptr_next : head_ptr;
    end
  end

  sram_512x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (sram_read_data)
  );

  // WRITE SIDE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr_q         <= '0;
      frame_head_q     <= '0;
      frame_region_q   <= '0;
      frame_bytes_q    <= '0;
      length_pending_q <= 1'b0;
      length_addr_q    <= '0;
      length_word_q    <= '0;
      length_region_q  <= '0;
    end else if (!in_service) begin
      wr_ptr_q[REGION_A] <= 9'd0;
      wr_ptr_q[REGION_B] <= region_a;
      wr_ptr_q[REGION_C] <= region_a + region_b;
      length_pending_q   <= 1'b0;
    end else begin
      if (grant_length) begin
        length_pending_q <= 1'b0;
      end

      if (head_valid && head_abort) begin
        wr_ptr_q[frame_region_q] <= frame_head_q;
      end else if (grant_data) begin
        if (head_first) begin
          frame_head_q             <= head_ptr;
          frame_region_q           <= head_region;
          frame_bytes_q            <= 12'd8;
          wr_ptr_q[head_region]    <= head_ptr_after;
        end else begin
          frame_bytes_q            <= frame_bytes_q + 12'(head_byte_count);
          wr_ptr_q[head_region]    <= head_ptr_next;
        end
        if (head_last) begin
          length_pending_q <= 1'b1;
          length_addr_q    <= frame_head_q;
          length_word_q    <= {head_sc, 3'b000, 11'(frame_bytes_q + 12'(head_byte_count))};
          length_region_q  <= frame_region_q;
        end
      end
    end
  end

  // QUEUED FRAMES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_q <= '0;
    end else if (!in_service) begin
      queued_q <= '0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        queued_q[r] <= queued_q[r] + 8'(grant_length && length_region_q == 2'(r))
                                   - 8'(grant_read && read_ctx == 2'(r) && ctx_state_q[r] == CTX_IDLE);
      end
    end
  end

  // READ PIPELINE
  // Read data is captured at the SRAM pins with no logic in front.
  assign fetch_lanes = (read_left_q[read_ctx] == 9'd1) ? last_lanes_q[read_ctx] : 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid_q  <= 1'b0;
      fetch_ctx_q    <= '0;
      fetch_length_q <= 1'b0;
      fetch_lanes_q  <= '0;
      cap_valid_q    <= 1'b0;
      cap_ctx_q      <= '0;
      cap_length_q   <= 1'b0;
      cap_lanes_q    <= '0;
    end else begin
      fetch_valid_q  <= grant_read;
      fetch_ctx_q    <= read_ctx;
      fetch_length_q <= (ctx_state_q[read_ctx] == CTX_IDLE);
      fetch_lanes_q  <= fetch_lanes;
      cap_valid_q    <= fetch_valid_q && in_service;
      cap_ctx_q      <= fetch_ctx_q;
      cap_length_q   <= fetch_length_q;
      cap_lanes_q    <= fetch_lanes_q;
    end
  end

  always_ff @(posedge clk) begin
    rdata_q <= sram_read_data;
  end

  assign free_valid  = grant_read;
  assign free_region = read_ctx;

  // EMISSION
  // Classes are served A, then B, then C, each only while its staging has a
  // credit. A dropped frame is read out at the same pace but not sent.
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      if (ctx_state_q[r] != CTX_ACTIVE) begin
        emit_ready[r] = 1'b0;
      end else if (desc_pending_q[r]) begin
        emit_ready[r] = add_enable && credit_q[r] != 5'd0;
      end else begin
        emit_ready[r] = (hold0_lanes_q[r] != 3'd0) && (drop_q[r] || (add_enable && credit_q[r] != 5'd0));
      end
    end
  end

  assign emit      = in_service && (emit_ready != 3'd0);
  assign emit_ctx  = emit_ready[0] ? 2'd0 : (emit_ready[1] ? 2'd1 : 2'd2);
  assign emit_desc = desc_pending_q[emit_ctx];
  assign emit_word = emit_desc ? {desc_q[emit_ctx][12:11], 3'b000, desc_q[emit_ctx][10:0]} : hold0_q[emit_ctx][15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid_q  <= 1'b0;
      add_sof_q    <= 1'b0;
      add_region_q <= '0;
      add_data_q   <= '0;
      credit_in_q  <= '0;
    end else begin
      add_valid_q  <= emit && !drop_q[emit_ctx];
      add_sof_q    <= emit && emit_desc;
      add_region_q <= emit_ctx;
      add_data_q   <= emit_word;
      credit_in_q  <= add_credit;
    end
  end

  assign add_valid  = add_valid_q;
  assign add_sof    = add_sof_q;
  assign add_region = add_region_q;
  assign add_data   = add_data_q;

  // CONTEXTS
  for (genvar r = 0; r < 3; r++) begin : g_ctx
    logic        fetched;
    logic        arrived;
    logic        emitted;
    logic        hold0_empty_next;
    logic [10:0] length;
    logic [10:0] words;

    assign fetched  = grant_read && read_ctx == 2'(r);
    assign arrived = cap_valid_q && cap_ctx_q == 2'(r);
    assign emitted = emit && emit_ctx == 2'(r);
    assign length  = rdata_q[10:0];
    assign words   = (length + 11'd1) >> 1;

    assign hold0_empty_next = (hold0_lanes_q[r] == 3'd0) || (hold0_lanes_q[r] == 3'd1 && emitted && !desc_pending_q[r]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ctx_state_q[r]    <= CTX_IDLE;
        rd_ptr_q[r]       <= '0;
        desc_pending_q[r] <= 1'b0;
        read_left_q[r]    <= '0;
        emit_left_q[r]    <= '0;
        last_lanes_q[r]   <= '0;
        hold0_lanes_q[r]  <= '0;
        hold1_lanes_q[r]  <= '0;
        hold1_valid_q[r]  <= 1'b0;
        inflight_q[r]     <= 1'b0;
        drop_q[r]         <= 1'b0;
        credit_q[r]       <= '0;
      end else if (!in_service) begin
        ctx_state_q[r]    <= CTX_IDLE;
        rd_ptr_q[r]       <= (r == 0) ? 9'd0 : ((r == 1) ? region_a : region_a + region_b);
        desc_pending_q[r] <= 1'b0;
        read_left_q[r]    <= '0;
        emit_left_q[r]    <= '0;
        hold0_lanes_q[r]  <= '0;
        hold1_valid_q[r]  <= 1'b0;
        inflight_q[r]     <= 1'b0;
        drop_q[r]         <= 1'b0;
        credit_q[r]       <= '0;
      end else begin
        // Credits start from zero after a partition reset and are all granted
        // by the partition once its staging link runs.
        if (!add_enable) begin
          credit_q[r] <= '0;
        end else begin
          credit_q[r] <= credit_q[r] + 5'(credit_in_q[r]) - 5'(emitted && !drop_q[r]);
        end

        // read fetch
        if (fetched) begin
          rd_ptr_q[r]   <= next_addr(rd_ptr_q[r], region_last[r], region_base[r]);
          inflight_q[r] <= 1'b1;
          if (ctx_state_q[r] == CTX_IDLE) begin
            ctx_state_q[r] <= CTX_LENGTH;
          end else begin
            read_left_q[r] <= read_left_q[r] - 1'b1;
          end
        end

        // read data placement
        if (arrived) begin
          inflight_q[r] <= 1'b0;
          if (cap_length_q) begin
            ctx_state_q[r]    <= CTX_ACTIVE;
            desc_q[r]         <= {rdata_q[15:14], rdata_q[10:0]};
            desc_pending_q[r] <= 1'b1;
            read_left_q[r]    <= 9'((length + 11'd7) >> 3);
            emit_left_q[r]    <= words;
            last_lanes_q[r]   <= {1'b0, 2'(words - 11'd1)} + 3'd1;
          end else if (hold0_empty_next) begin
            hold0_q[r]       <= rdata_q;
            hold0_lanes_q[r] <= cap_lanes_q;
          end else begin
            hold1_q[r]       <= rdata_q;
            hold1_lanes_q[r] <= cap_lanes_q;
            hold1_valid_q[r] <= 1'b1;
          end
        end

        // emission
        if (emitted) begin
          if (desc_pending_q[r]) begin
            desc_pending_q[r] <= 1'b0;
          end else begin
            emit_left_q[r] <= emit_left_q[r] - 1'b1;
            if (emit_left_q[r] == 11'd1) begin
              ctx_state_q[r] <= CTX_IDLE;
              drop_q[r]      <= 1'b0;
            end
            if (hold0_lanes_q[r] == 3'd1 && hold1_valid_q[r]) begin
              hold0_q[r]       <= hold1_q[r];
              hold0_lanes_q[r] <= hold1_lanes_q[r];
              hold1_valid_q[r] <= 1'b0;
            end else if (!(arrived && hold0_empty_next)) begin
              hold0_q[r]       <= {16'd0, hold0_q[r][63:16]};
              hold0_lanes_q[r] <= hold0_lanes_q[r] - 1'b1;
            end
          end
        end else if (hold0_lanes_q[r] == 3'd0 && hold1_valid_q[r]) begin
          hold0_q[r]       <= hold1_q[r];
          hold0_lanes_q[r] <= hold1_lanes_q[r];
          hold1_valid_q[r] <= 1'b0;
        end

        // The add stream stopped inside a frame: the rest of it is dropped.
        if (!add_enable && ctx_state_q[r] == CTX_ACTIVE && !desc_pending_q[r] && !drop_q[r]) begin
          drop_q[r] <= 1'b1;
        end
      end
    end
  end

  // DISCARD COUNT
  always_comb begin
    flush_frames = 10'(queued_q[0]) + 10'(queued_q[1]) + 10'(queued_q[2]) + 10'(length_pending_q);
    drop_starts  = '0;
    for (int r = 0; r < 3; r++) begin
      if (ctx_state_q[r] != CTX_IDLE && !drop_q[r]) begin
        flush_frames = flush_frames + 10'd1;
      end
      if (in_service && !add_enable && ctx_state_q[r] == CTX_ACTIVE && !desc_pending_q[r] && !drop_q[r]) begin
        drop_starts = drop_starts + 2'd1;
      end
    end
  end

  assign fifo_drop_frame = head_valid && !in_service && head_last && !head_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_service_q <= 1'b0;
      discards_q   <= '0;
    end else begin
      in_service_q <= in_service;
      discards_q   <= discards_q + 16'(ingress_discard) + 16'(fifo_drop_frame) + 16'(drop_starts)
                    + ((in_service_q && !in_service) ? 16'(flush_frames) : 16'd0);
    end
  end

  assign discards = discards_q;

endmodule
