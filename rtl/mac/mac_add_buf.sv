// Add buffer of one ringlet: four class regions in a 512x64 and the 16-bit add stream.
module mac_add_buf
  import rpr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_service,     // low: flush, take new regions
  input  logic        add_enable,     // low: add stream stopped, no credits
  input  logic [8:0]  region_a0,
  input  logic [8:0]  region_a1,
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
  input  logic [3:0]  add_credit
);

  localparam int STARVE_LIMIT = 7;
  localparam int HOLDS        = 4;
  localparam int OTHER_HOLDS  = 3;    // holds open to regions off the line

  typedef enum logic [1:0] {
    CTX_IDLE,
    CTX_LENGTH,
    CTX_ACTIVE
  } ctx_state_t;

  // REGIONS
  logic [3:0][8:0] cfg_start;
  logic [3:1][8:0] start_q;           // first word of regions A1, B and C
  logic [3:0][8:0] region_base;
  logic [3:0][8:0] region_end;        // first word after the region, 0 for C

  // WRITE SIDE
  logic [3:0][8:0] wr_ptr_q;
  logic [8:0]      frame_head_q;
  logic [1:0]      frame_region_q;
  logic [11:0]     frame_bytes_q;
  logic            length_pending_q;
  logic [8:0]      length_addr_q;
  logic [1:0]      length_sc_q;
  logic [10:0]     length_bytes_q;
  logic [1:0]      length_region_q;
  logic            length_done_q;     // length word written last cycle

  // READ CONTEXTS, one per region
  ctx_state_t [3:0] ctx_state_q;
  logic [3:0][8:0]  rd_ptr_q;
  logic [3:0][8:0]  read_left_q;      // data words still to fetch
  logic [3:0][1:0]  last_lane_q;      // lanes in the last data word, less one
  logic [3:0][4:0]  credit_q;         // staging entries free in the partition
  logic [3:0][6:0]  queued_q;         // frames stored whole, length word not fetched
  logic [8:0]       stored_q;         // the same over all regions
  logic [3:0]       drop_q;
  logic [3:0][10:0] desc_len_q;
  logic [3:0]       desc_pending_q;   // descriptor not yet sent
  logic [3:0]       credit_in_q;
  logic [1:0]       line_q;           // region on the line

  // HOLDS, shared by the regions
  logic [HOLDS-1:0]       hold_valid_q;     // taken at the fetch
  logic [HOLDS-1:0]       hold_full_q;      // read data arrived
  logic [HOLDS-1:0][1:0]  hold_region_q;
  logic [HOLDS-1:0]       hold_last_q;      // last data word of its frame
  logic [HOLDS-1:0][1:0]  hold_lane_q;
  logic [HOLDS-1:0][1:0]  hold_end_q;
  logic [HOLDS-1:0][63:0] hold_data_q;
  logic [HOLDS-1:0][HOLDS-1:0] older;       // [i][j]: i taken before j

  // SRAM PORT
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;
  logic [63:0] rdata_q;
  logic [3:0]  last_fetch;
  logic [3:0][2:0] fetch_words;
  logic [3:0]  room;
  logic [3:0]  read_request;
  logic        read_wanted;
  logic [1:0]  read_ctx;
  logic        read_length;
  logic        hold_free;
  logic [1:0]  hold_pick;
  logic [2:0]  other_holds;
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
  logic        write_slot;        // a data write would win the SRAM
  logic        head_write;
  logic        abort_taken;
  logic        data_taken;

  // READ PIPELINE
  logic        hold_take;         // a hold may be taken
  logic        lane_load;
  logic        ctx_state_load;
  logic        ctx_state_clk;
  logic        count_load;
  logic        discards_load;

  logic        fetch_valid_q;
  logic        fetch_length_q;
  logic [1:0]  fetch_hold_q;
  logic [1:0]  fetch_region_q;
  logic        cap_valid_q;
  logic        cap_length_q;
  logic [1:0]  cap_hold_q;
  logic [1:0]  cap_region_q;

  // EMISSION
  logic [HOLDS-1:0] hold_head;
  logic [3:0]  hold_ready;
  logic [3:0]  region_ready;
  logic        emit;
  logic [1:0]  pick_region;
  logic [1:0]  emit_region;
  logic        open_q;            // a hold is part sent
  logic [1:0]  open_hold_q;
  logic [1:0]  emit_hold;
  logic        emit_desc;
  logic        emit_end;
  logic        send;
  logic [15:0] emit_word;
  logic        add_valid_q;
  logic        add_sof_q;
  logic [1:0]  add_region_q;
  logic [15:0] add_data_q;

  // DISCARDS
  logic        in_service_q;
  logic [15:0] discards_q;
  logic [9:0]  flush_frames;
  logic [2:0]  drop_starts;
  logic        fifo_drop_frame;

  function automatic logic [1:0] class_region(input logic [1:0] sc);
    case (sc)
      SC_A0:   return REGION_A0;
      SC_A1:   return REGION_A1;
      SC_B:    return REGION_B;
      default: return REGION_C;
    endcase
  endfunction

  function automatic logic [1:0] region_class(input logic [1:0] region);
    case (region)
      REGION_A0: return SC_A0;
      REGION_A1: return SC_A1;
      REGION_B:  return SC_B;
      default:   return SC_C;
    endcase
  endfunction

  function automatic logic [8:0] next_addr(input logic [8:0] address, input logic [8:0] region_stop, input logic [8:0] base);
    logic [8:0] next;
    next = address + 1'b1;
    return (next == region_stop) ? base : next;
  endfunction

  // Lowest of regions 0 to 2 that is set, else region 3.
  function automatic logic [1:0] lowest(input logic [2:0] bits);
    if (bits[0]) begin
      return 2'd0;
    end else if (bits[1]) begin
      return 2'd1;
    end else if (bits[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // REGION BOUNDS
  assign cfg_start[REGION_A0] = 9'd0;
  assign cfg_start[REGION_A1] = region_a0;
  assign cfg_start[REGION_B]  = region_a0 + region_a1;
  assign cfg_start[REGION_C]  = region_a0 + region_a1 + region_b;

  for (genvar e = 1; e < 4; e++) begin : g_start
    for (genvar s = 0; s < 2; s++) begin : g_slice
      localparam int LOW  = 5 * s;
      localparam int HIGH = (s == 0) ? 4 : 8;

      logic start_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (!in_service),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
      );

      always_ff @(posedge start_clk or negedge rst_n) begin
        if (!rst_n) begin
          start_q[e][HIGH:LOW] <= '0;
        end else begin
          start_q[e][HIGH:LOW] <= cfg_start[e][HIGH:LOW];
        end
      end
    end
  end

  assign region_base[REGION_A0] = 9'd0;
  assign region_base[REGION_A1] = start_q[REGION_A1];
  assign region_base[REGION_B]  = start_q[REGION_B];
  assign region_base[REGION_C]  = start_q[REGION_C];
  assign region_end[REGION_A0]  = start_q[REGION_A1];
  assign region_end[REGION_A1]  = start_q[REGION_B];
  assign region_end[REGION_B]   = start_q[REGION_C];
  assign region_end[REGION_C]   = 9'd0;

  // LINE REGION
  // The region whose staging frees entries steadily is the one on the line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in_q <= '0;
      line_q      <= REGION_A0;
    end else begin
      credit_in_q <= add_credit;
      if (!add_enable) begin
        line_q <= REGION_A0;
      end else if (credit_in_q != 4'd0) begin
        line_q <= lowest(credit_in_q[2:0]);
      end
    end
  end

  // HOLD ORDER
  // One register per pair of holds tells which was taken first.
  for (genvar i = 0; i < HOLDS; i++) begin : g_order
    for (genvar j = 0; j < HOLDS; j++) begin : g_pair
      if (i < j) begin : g_first
        logic first_q;

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            first_q <= 1'b0;
          end else if (grant_read && !read_length) begin
            if (hold_pick == 2'(i)) begin
              first_q <= 1'b0;
            end else if (hold_pick == 2'(j)) begin
              first_q <= 1'b1;
            end
          end
        end

        assign older[i][j] = first_q;
        assign older[j][i] = !first_q;
      end else if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  // FETCH CONDITIONS
  // A word is fetched only with a staging credit for each 16-bit word it
  // gives, so that no fetched word ever waits for the partition. The length
  // word goes into its context and takes no hold.
  always_comb begin
    hold_free   = 1'b0;
    hold_pick   = 2'd0;
    other_holds = 3'd0;
    for (int h = HOLDS - 1; h >= 0; h--) begin
      if (!hold_valid_q[h]) begin
        hold_free = 1'b1;
        hold_pick = 2'(h);
      end
      if (hold_valid_q[h] && hold_region_q[h] != line_q) begin
        other_holds = other_holds + 3'd1;
      end
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_request
    logic credit_ok;

    assign last_fetch[r]  = (read_left_q[r] == 9'd1);
    assign fetch_words[r] = (ctx_state_q[r] == CTX_IDLE) ? 3'd1 : (last_fetch[r] ? {1'b0, last_lane_q[r]} + 3'd1 : 3'd4);
    assign credit_ok      = (credit_q[r] >= 5'(fetch_words[r]));
    assign room[r]        = hold_free && (line_q == 2'(r) || other_holds < 3'(OTHER_HOLDS));

    always_comb begin
      read_request[r] = 1'b0;
      if (ctx_state_q[r] == CTX_IDLE) begin
        read_request[r] = (queued_q[r] != 7'd0) && credit_ok;
      end else if (ctx_state_q[r] == CTX_ACTIVE) begin
        read_request[r] = (read_left_q[r] != 9'd0) && (drop_q[r] || credit_ok) && room[r];
      end
    end
  end

  // SRAM ARBITRATION
  // Ingress writes come first, but a waiting read is forced through after
  // seven cycles. The read goes to the line's region first.
  assign head_region       = class_region(head_sc);
  assign write_data_wanted = head_valid && !head_abort && in_service;

  assign read_wanted = in_service && (read_request != 4'd0);
  assign read_ctx    = read_request[line_q] ? line_q : lowest(read_request[2:0]);
  assign read_length = (ctx_state_q[read_ctx] == CTX_IDLE);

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
  assign head_ptr        = wr_ptr_q[head_region];
  assign head_ptr_next   = next_addr(head_ptr, region_end[head_region], region_base[head_region]);
  assign head_ptr_after  = next_addr(head_ptr_next, region_end[head_region], region_base[head_region]);
  assign head_byte_count = (head_last && head_bytes != 3'd0) ? {1'b0, head_bytes} : 4'd8;

  always_comb begin
    sram_enable     = grant_read || grant_length || grant_data;
    sram_write      = grant_length || grant_data;
    sram_address    = rd_ptr_q[read_ctx];
    sram_write_data = head_data;
    if (grant_length) begin
      sram_address    = length_addr_q;
      sram_write_data = {48'd0, length_sc_q, 3'b000, length_bytes_q};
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
  // The gate loads here and in the contexts are built from registers and
  // the head bits alone, not from the grants, to keep the ingress FIFO's read
  // path short. data_taken equals grant_data.
  assign write_slot  = in_service && !length_pending_q && !(read_wanted && starve_q == 3'(STARVE_LIMIT));
  assign head_write  = head_valid && !head_abort;
  assign abort_taken = head_valid && head_abort;
  assign data_taken  = head_write && write_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_pending_q <= 1'b0;
      length_done_q    <= 1'b0;
    end else if (!in_service) begin
      length_pending_q <= 1'b0;
      length_done_q    <= 1'b0;
    end else begin
      length_done_q <= grant_length;
      if (grant_length) begin
        length_pending_q <= 1'b0;
      end
      if (grant_data && head_last) begin
        length_pending_q <= 1'b1;
      end
    end
  end

  // Write pointers
  for (genvar r = 0; r < 4; r++) begin : g_wr_ptr
    logic       wr_ptr_load;
    logic [8:0] wr_ptr_next;

    assign wr_ptr_load = !in_service
                      || (abort_taken && frame_region_q == 2'(r))
                      || (data_taken && head_region == 2'(r));

    always_comb begin
      if (!in_service) begin
        wr_ptr_next = cfg_start[r];
      end else if (abort_taken) begin
        wr_ptr_next = frame_head_q;
      end else if (head_first) begin
        wr_ptr_next = head_ptr_after;
      end else begin
        wr_ptr_next = head_ptr_next;
      end
    end

    for (genvar s = 0; s < 2; s++) begin : g_slice
      localparam int LOW  = 5 * s;
      localparam int HIGH = (s == 0) ? 4 : 8;

      logic wr_ptr_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (wr_ptr_load),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .gated_clk   (wr_ptr_clk)
      );

      always_ff @(posedge wr_ptr_clk or negedge rst_n) begin
        if (!rst_n) begin
          wr_ptr_q[r][HIGH:LOW] <= '0;
        end else begin
          wr_ptr_q[r][HIGH:LOW] <= wr_ptr_next[HIGH:LOW];
        end
      end
    end
  end

  // Frame start
  logic [1:0] frame_head_clk;

  for (genvar s = 0; s < 2; s++) begin : g_frame_head
    clock_gate u_gate (
      .clk         (clk),
      .enable      (data_taken && head_first),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (frame_head_clk[s])
    );
  end

  always_ff @(posedge frame_head_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      frame_head_q[7:0] <= '0;
    end else begin
      frame_head_q[7:0] <= head_ptr[7:0];
    end
  end

  always_ff @(posedge frame_head_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      frame_head_q[8] <= 1'b0;
      frame_region_q  <= '0;
    end else begin
      frame_head_q[8] <= head_ptr[8];
      frame_region_q  <= head_region;
    end
  end

  // Frame byte count
  for (genvar s = 0; s < 2; s++) begin : g_frame_bytes
    localparam int LOW  = 6 * s;
    localparam int HIGH = LOW + 5;

    logic        frame_bytes_clk;
    logic [11:0] frame_bytes_next;

    assign frame_bytes_next = head_first ? 12'd8 : frame_bytes_q + 12'(head_byte_count);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (data_taken),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (frame_bytes_clk)
    );

    always_ff @(posedge frame_bytes_clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_bytes_q[HIGH:LOW] <= '0;
      end else begin
        frame_bytes_q[HIGH:LOW] <= frame_bytes_next[HIGH:LOW];
      end
    end
  end

  // Length word
  logic [2:0]  length_clk;
  logic [10:0] length_total;

  assign length_total = 11'(frame_bytes_q + 12'(head_byte_count));

  for (genvar s = 0; s < 3; s++) begin : g_length
    clock_gate u_gate (
      .clk         (clk),
      .enable      (data_taken && head_last),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (length_clk[s])
    );
  end

  always_ff @(posedge length_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      length_addr_q[7:0] <= '0;
    end else begin
      length_addr_q[7:0] <= frame_head_q[7:0];
    end
  end

  always_ff @(posedge length_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      length_bytes_q[7:0] <= '0;
    end else begin
      length_bytes_q[7:0] <= length_total[7:0];
    end
  end

  always_ff @(posedge length_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      length_addr_q[8]     <= 1'b0;
      length_bytes_q[10:8] <= '0;
      length_sc_q          <= '0;
      length_region_q      <= '0;
    end else begin
      length_addr_q[8]     <= frame_head_q[8];
      length_bytes_q[10:8] <= length_total[10:8];
      length_sc_q          <= head_sc;
      length_region_q      <= frame_region_q;
    end
  end

  // READ PIPELINE
  // Read data is captured at the SRAM pins with no logic in front.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid_q  <= 1'b0;
      fetch_length_q <= 1'b0;
      fetch_hold_q   <= '0;
      fetch_region_q <= '0;
      cap_valid_q    <= 1'b0;
      cap_length_q   <= 1'b0;
      cap_hold_q     <= '0;
      cap_region_q   <= '0;
    end else begin
      fetch_valid_q  <= grant_read;
      fetch_length_q <= read_length;
      fetch_hold_q   <= hold_pick;
      fetch_region_q <= read_ctx;
      cap_valid_q    <= fetch_valid_q && in_service;
      cap_length_q   <= fetch_length_q;
      cap_hold_q     <= fetch_hold_q;
      cap_region_q   <= fetch_region_q;
    end
  end

  always_ff @(posedge clk) begin
    rdata_q <= sram_read_data;
  end

  assign free_valid  = fetch_valid_q;
  assign free_region = fetch_region_q;

  // EMISSION
  // Each region sends its descriptor and then its oldest hold, the line's
  // region first and then A0, A1, B, C. The partition starts a frame only
  // with twelve words staged, which covers the clocks that the line's region
  // lags the line at a frame start. Holds of a dropped frame are emptied at
  // the same pace but not sent.
  always_comb begin
    hold_ready = '0;
    for (int h = 0; h < HOLDS; h++) begin
      hold_head[h] = hold_valid_q[h] && hold_full_q[h];
      for (int other = 0; other < HOLDS; other++) begin
        if (hold_valid_q[other] && hold_region_q[other] == hold_region_q[h] && older[other][h]) begin
          hold_head[h] = 1'b0;
        end
      end
      if (hold_head[h]) begin
        hold_ready[hold_region_q[h]] = 1'b1;
      end
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_ready
    assign region_ready[r] = desc_pending_q[r] || hold_ready[r];
  end

  assign emit        = in_service && (open_q || region_ready != 4'd0);
  assign pick_region = region_ready[line_q] ? line_q : lowest(region_ready[2:0]);
  assign emit_region = open_q ? hold_region_q[open_hold_q] : pick_region;
  assign emit_desc   = !open_q && desc_pending_q[pick_region];

  always_comb begin
    emit_hold = open_hold_q;
    if (!open_q) begin
      for (int h = HOLDS - 1; h >= 0; h--) begin
        if (hold_head[h] && hold_region_q[h] == pick_region) begin
          emit_hold = 2'(h);
        end
      end
    end
  end

  // A hold once begun is sent to its end, so that the line's region, which
  // can lag the line by a few clocks, never splits a word that a frame just
  // started on the line is waiting for.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q      <= 1'b0;
      open_hold_q <= '0;
    end else if (!in_service) begin
      open_q      <= 1'b0;
    end else if (emit) begin
      open_q      <= !emit_end;
      open_hold_q <= emit_hold;
    end
  end

  assign emit_end  = emit_desc || (hold_lane_q[emit_hold] == hold_end_q[emit_hold]);
  assign send      = emit && add_enable && !drop_q[emit_region];
  assign emit_word = emit_desc ? {region_class(emit_region), 3'b000, desc_len_q[emit_region]}
                               : hold_data_q[emit_hold][16 * hold_lane_q[emit_hold] +: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid_q  <= 1'b0;
      add_sof_q    <= 1'b0;
      add_region_q <= '0;
      add_data_q   <= '0;
    end else begin
      add_valid_q  <= send;
      add_sof_q    <= send && emit_desc;
      add_region_q <= emit_region;
      add_data_q   <= emit_word;
    end
  end

  assign add_valid  = add_valid_q;
  assign add_sof    = add_sof_q;
  assign add_region = add_region_q;
  assign add_data   = add_data_q;

  // HOLDS
  // A hold is only taken by a read request for data, and its lane only moves
  // while a hold is full. Both loads are kept off the emission logic, which
  // is deep, so they are wider than the changes.
  assign hold_take = read_wanted && !read_length;
  assign lane_load = hold_take || (hold_full_q != '0);

  logic hold_region_clk;
  logic hold_end_clk;
  logic hold_lane_clk;

  clock_gate u_gate_hold_region (
    .clk         (clk),
    .enable      (hold_take),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_region_clk)
  );

  clock_gate u_gate_hold_end (
    .clk         (clk),
    .enable      (hold_take),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_end_clk)
  );

  clock_gate u_gate_hold_lane (
    .clk         (clk),
    .enable      (lane_load),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_lane_clk)
  );

  for (genvar h = 0; h < HOLDS; h++) begin : g_hold
    logic taken;
    logic arrived;
    logic emitted;

    assign taken   = grant_read && !read_length && hold_pick == 2'(h);
    assign arrived = cap_valid_q && !cap_length_q && cap_hold_q == 2'(h);
    assign emitted = emit && !emit_desc && emit_hold == 2'(h);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_valid_q[h] <= 1'b0;
        hold_full_q[h]  <= 1'b0;
        hold_last_q[h]  <= 1'b0;
      end else if (!in_service) begin
        hold_valid_q[h] <= 1'b0;
        hold_full_q[h]  <= 1'b0;
      end else begin
        if (taken) begin
          hold_valid_q[h] <= 1'b1;
          hold_full_q[h]  <= 1'b0;
          hold_last_q[h]  <= last_fetch[read_ctx];
        end
        if (arrived) begin
          hold_full_q[h] <= 1'b1;
        end
        if (emitted && emit_end) begin
          hold_valid_q[h] <= 1'b0;
          hold_full_q[h]  <= 1'b0;
        end
      end
    end

    always_ff @(posedge hold_region_clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_region_q[h] <= '0;
      end else if (taken) begin
        hold_region_q[h] <= read_ctx;
      end
    end

    always_ff @(posedge hold_end_clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_end_q[h] <= '0;
      end else if (taken) begin
        hold_end_q[h] <= 2'(fetch_words[read_ctx] - 3'd1);
      end
    end

    always_ff @(posedge hold_lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_lane_q[h] <= '0;
      end else begin
        if (taken) begin
          hold_lane_q[h] <= 2'd0;
        end
        if (emitted && !emit_end) begin
          hold_lane_q[h] <= hold_lane_q[h] + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (arrived) begin
        hold_data_q[h] <= rdata_q;
      end
    end
  end

  // CONTEXTS
  // The context states share one gate. Its load covers every fetch that can
  // be granted to an idle context and every full last hold, so the states
  // keep their hold terms.
  assign ctx_state_load = !in_service
                       || (read_wanted && read_length)
                       || (cap_valid_q && cap_length_q)
                       || ((hold_full_q & hold_last_q) != '0);
  assign count_load     = !in_service || length_done_q || (fetch_valid_q && fetch_length_q);

  clock_gate u_gate_ctx_state (
    .clk         (clk),
    .enable      (ctx_state_load),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (ctx_state_clk)
  );

  for (genvar r = 0; r < 4; r++) begin : g_ctx
    logic        fetched;
    logic        read_force;
    logic        read_yield;
    logic        fetch_load;
    logic        length_fetched;
    logic        described;
    logic        finished;
    logic [10:0] length;
    ctx_state_t  ctx_state_next;
    logic        rd_ptr_load;
    logic [8:0]  rd_ptr_next;
    logic        read_left_load;
    logic [8:0]  read_left_next;
    logic        desc_load;
    logic [1:0]  desc_clk;
    logic        queued_clk;

    assign fetched        = grant_read && read_ctx == 2'(r);
    assign read_force     = read_wanted && read_ctx == 2'(r) && starve_q == 3'(STARVE_LIMIT);
    assign read_yield     = read_wanted && read_ctx == 2'(r) && !length_pending_q;
    assign fetch_load     = read_force || (read_yield && !head_write);
    assign length_fetched = fetch_valid_q && fetch_length_q && fetch_region_q == 2'(r);
    assign described = cap_valid_q && cap_length_q && cap_region_q == 2'(r);
    assign finished  = emit && !emit_desc && emit_region == 2'(r) && hold_last_q[emit_hold] && emit_end;
    assign length    = rdata_q[10:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_q[r]       <= '0;
        drop_q[r]         <= 1'b0;
        desc_pending_q[r] <= 1'b0;
      end else if (!in_service) begin
        credit_q[r]       <= '0;
        drop_q[r]         <= 1'b0;
        desc_pending_q[r] <= 1'b0;
      end else begin
        // Credits start from zero after a partition reset and are all granted
        // by the partition once its staging link runs.
        if (!add_enable) begin
          credit_q[r] <= '0;
        end else begin
          credit_q[r] <= credit_q[r] + 5'(credit_in_q[r]) - ((fetched && !drop_q[r]) ? 5'(fetch_words[r]) : 5'd0);
        end

        if (described) begin
          desc_pending_q[r] <= !drop_q[r];
        end

        if (emit && emit_desc && emit_region == 2'(r)) begin
          desc_pending_q[r] <= 1'b0;
        end

        // The add stream stopped inside a frame: the rest of it is dropped.
        if (!add_enable && ctx_state_q[r] != CTX_IDLE) begin
          drop_q[r]         <= 1'b1;
          desc_pending_q[r] <= 1'b0;
        end

        if (finished) begin
          drop_q[r] <= 1'b0;
        end
      end
    end

    // State
    always_comb begin
      ctx_state_next = ctx_state_q[r];
      if (!in_service) begin
        ctx_state_next = CTX_IDLE;
      end else begin
        if (fetched && ctx_state_q[r] == CTX_IDLE) begin
          ctx_state_next = CTX_LENGTH;
        end
        if (described) begin
          ctx_state_next = CTX_ACTIVE;
        end
        if (finished) begin
          ctx_state_next = CTX_IDLE;
        end
      end
    end

    always_ff @(posedge ctx_state_clk or negedge rst_n) begin
      if (!rst_n) begin
        ctx_state_q[r] <= CTX_IDLE;
      end else begin
        ctx_state_q[r] <= ctx_state_next;
      end
    end

    // Read pointer and words left
    assign rd_ptr_load    = !in_service || fetch_load;
    assign rd_ptr_next    = !in_service ? cfg_start[r] : next_addr(rd_ptr_q[r], region_end[r], region_base[r]);
    assign read_left_load = !in_service || described || (fetch_load && ctx_state_q[r] != CTX_IDLE);

    always_comb begin
      if (!in_service) begin
        read_left_next = '0;
      end else if (described) begin
        read_left_next = 9'((12'(length) + 12'd7) >> 3);
      end else begin
        read_left_next = read_left_q[r] - 9'd1;
      end
    end

    for (genvar s = 0; s < 2; s++) begin : g_slice
      localparam int LOW  = 5 * s;
      localparam int HIGH = (s == 0) ? 4 : 8;

      logic rd_ptr_clk;
      logic read_left_clk;

      clock_gate u_gate_rd_ptr (
        .clk         (clk),
        .enable      (rd_ptr_load),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .gated_clk   (rd_ptr_clk)
      );

      clock_gate u_gate_read_left (
        .clk         (clk),
        .enable      (read_left_load),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_left_clk)
      );

      always_ff @(posedge rd_ptr_clk or negedge rst_n) begin
        if (!rst_n) begin
          rd_ptr_q[r][HIGH:LOW] <= '0;
        end else begin
          rd_ptr_q[r][HIGH:LOW] <= rd_ptr_next[HIGH:LOW];
        end
      end

      always_ff @(posedge read_left_clk or negedge rst_n) begin
        if (!rst_n) begin
          read_left_q[r][HIGH:LOW] <= '0;
        end else begin
          read_left_q[r][HIGH:LOW] <= read_left_next[HIGH:LOW];
        end
      end
    end

    // Descriptor
    assign desc_load = in_service && described;

    for (genvar s = 0; s < 2; s++) begin : g_desc
      clock_gate u_gate (
        .clk         (clk),
        .enable      (desc_load),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .gated_clk   (desc_clk[s])
      );
    end

    always_ff @(posedge desc_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        desc_len_q[r][7:0] <= '0;
      end else begin
        desc_len_q[r][7:0] <= length[7:0];
      end
    end

    always_ff @(posedge desc_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        desc_len_q[r][10:8] <= '0;
        last_lane_q[r]      <= '0;
      end else begin
        desc_len_q[r][10:8] <= length[10:8];
        last_lane_q[r]      <= 2'((length - 11'd1) >> 1);
      end
    end

    // Queued frames
    // Counted a cycle late, from registers, to keep the read grant off the
    // adder.
    clock_gate u_gate_queued (
      .clk         (clk),
      .enable      (count_load),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (queued_clk)
    );

    always_ff @(posedge queued_clk or negedge rst_n) begin
      if (!rst_n) begin
        queued_q[r] <= '0;
      end else if (!in_service) begin
        queued_q[r] <= '0;
      end else begin
        queued_q[r] <= queued_q[r] + 7'(length_done_q && length_region_q == 2'(r))
                                   - 7'(length_fetched);
      end
    end
  end

  // DISCARD COUNT
  always_comb begin
    flush_frames = 10'(stored_q) + 10'(length_pending_q) + 10'(length_done_q);
    drop_starts  = '0;
    for (int r = 0; r < 4; r++) begin
      if (ctx_state_q[r] != CTX_IDLE && !drop_q[r]) begin
        if (!(fetch_valid_q && fetch_length_q && fetch_region_q == 2'(r))) begin
          flush_frames = flush_frames + 10'd1;
        end
        if (in_service && !add_enable) begin
          drop_starts = drop_starts + 3'd1;
        end
      end
    end
  end

  assign fifo_drop_frame = head_valid && !in_service && head_last && !head_abort;

  logic [1:0] stored_clk;
  logic [1:0] discards_clk;

  // Every change of the count needs a discard, a flush or a stopped add stream.
  assign discards_load = ingress_discard || !in_service || !add_enable;

  for (genvar s = 0; s < 2; s++) begin : g_count_gate
    clock_gate u_gate_stored (
      .clk         (clk),
      .enable      (count_load),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (stored_clk[s])
    );

    clock_gate u_gate_discards (
      .clk         (clk),
      .enable      (discards_load),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (discards_clk[s])
    );
  end

  for (genvar s = 0; s < 2; s++) begin : g_stored
    localparam int LOW  = 5 * s;
    localparam int HIGH = (s == 0) ? 4 : 8;

    logic [8:0] stored_next;

    assign stored_next = !in_service ? 9'd0 : stored_q + 9'(length_done_q) - 9'(fetch_valid_q && fetch_length_q);

    always_ff @(posedge stored_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        stored_q[HIGH:LOW] <= '0;
      end else begin
        stored_q[HIGH:LOW] <= stored_next[HIGH:LOW];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_service_q <= 1'b0;
    end else begin
      in_service_q <= in_service;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_discards
    logic [15:0] discards_next;

    assign discards_next = discards_q + 16'(ingress_discard) + 16'(fifo_drop_frame) + 16'(drop_starts)
                         + ((in_service_q && !in_service) ? 16'(flush_frames) : 16'd0);

    always_ff @(posedge discards_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        discards_q[8 * s +: 8] <= '0;
      end else begin
        discards_q[8 * s +: 8] <= discards_next[8 * s +: 8];
      end
    end
  end

  assign discards = discards_q;

endmodule
