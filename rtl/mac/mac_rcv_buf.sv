// Receive buffer: four ringlet regions, store and forward, in two 512x64 banks.
module mac_rcv_buf (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       stream_mask,     // partition core domain in reset or settling
  input  logic [3:0]       core_reset,      // partition core reset requested

  // COPIED FRAMES FROM THE PARTITIONS
  input  logic [3:0]       rcv_valid,
  input  logic [3:0][15:0] rcv_data,
  input  logic [3:0]       rcv_last,
  input  logic [3:0]       rcv_odd,
  input  logic [3:0]       rcv_abort,

  // BEATS TO THE EGRESS
  output logic             beat_valid,
  output logic [63:0]      beat_data,
  output logic [7:0]       beat_keep,
  output logic             beat_last,
  output logic [1:0]       beat_ringlet,
  input  logic             beat_pop,         // the egress FIFO freed an entry

  output logic [3:0][15:0] drops
);

  localparam int OUT_CREDITS = 8;

  // PORT REGISTERS
  logic [3:0]       in_valid_q;
  logic [3:0]       in_seen_q;           // rcv_valid before the mask
  logic [3:0]       raw_active_q;        // partition is inside a frame
  logic [3:0][15:0] in_data_q;
  logic [3:0]       in_last_q;
  logic [3:0]       in_odd_q;
  logic [3:0]       in_abort_q;

  // WRITE SIDE, per ringlet; pointers carry a wrap bit above the 8-bit offset
  logic [3:0][8:0]  wr_q;
  logic [3:0][8:0]  head_q;
  logic [3:0][8:0]  commit_q;
  logic [3:0][8:0]  rd_q;
  logic [3:0]       active_q;
  logic [3:0]       head_done_q;
  logic [3:0]       dropping_q;
  logic [3:0][63:0] asm_q;
  logic [3:0][1:0]  lane_q;
  logic [3:0][11:0] bytes_q;
  logic [3:0]       dp_valid_q;        // two pending data words, dp first
  logic [3:0][63:0] dp_data_q;
  logic [3:0][7:0]  dp_addr_q;
  logic [3:0]       dp_next_valid_q;
  logic [3:0][63:0] dp_next_data_q;
  logic [3:0][7:0]  dp_next_addr_q;
  logic [3:0]       lp_valid_q;
  logic [3:0][1:0]  lp_wait_q;         // data words still to be written ahead of it
  logic [3:0][7:0]  lp_addr_q;
  logic [3:0][10:0] lp_length_q;
  logic [3:0][8:0]  lp_end_q;
  logic [3:0][15:0] drops_q;

  // BANKS
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][8:0]  bank_address;
  logic [1:0][8:0]  write_address;
  logic [1:0][63:0] bank_write_data;
  logic [1:0][63:0] bank_read_data;
  logic [1:0][63:0] rdata_q;
  logic [1:0]       bank_written;
  logic [3:0]       dp_grant;
  logic [3:0]       lp_grant;

  // READ SIDE
  logic [3:0]       read_ready;
  logic             read_grant;
  logic [1:0]       read_ring;
  logic [1:0]       rr_last_q;
  logic [3:0]       out_credit_q;
  logic             fetch_valid_q;
  logic [1:0]       fetch_ring_q;
  logic             fetch_bank_q;
  logic             cap_valid_q;
  logic [1:0]       cap_ring_q;
  logic             cap_bank_q;
  logic [63:0]      cap_word;
  logic [3:0]       expect_length_q;
  logic [3:0][10:0] left_q;
  logic [10:0]      cap_left;            // bytes left of the captured word's frame
  logic             length_parsed;
  logic             beat_load;
  logic             beat_short;          // fewer than eight bytes left
  logic             beat_keep_enable;
  logic [7:0]       beat_keep_next;
  logic             beat_keep_clk;
  logic             beat_valid_q;
  logic [63:0]      beat_data_q;
  logic [7:0]       beat_keep_q;
  logic             beat_last_q;
  logic [1:0]       beat_ringlet_q;

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= '0;
      in_seen_q  <= '0;
      in_last_q  <= '0;
      in_odd_q   <= '0;
      in_abort_q <= '0;
    end else begin
      in_valid_q <= rcv_valid & ~stream_mask;
      in_seen_q  <= rcv_valid;
      in_last_q  <= rcv_last;
      in_odd_q   <= rcv_odd;
      in_abort_q <= rcv_abort;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= rcv_data;
  end

  // BANK WRITE ARBITRATION
  // Writes go first: ringlets holding two data words, then the other data
  // words, then length words, ringlet 0 first within each. A length word
  // waits until the data words of its frame are written, and its write
  // commits the frame to the reader.
  always_comb begin
    bank_written    = '0;
    write_address   = '0;
    bank_write_data = '0;
    dp_grant        = '0;
    lp_grant        = '0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int n = 0; n < 4; n++) begin
        if (dp_valid_q[n] && (dp_next_valid_q[n] || pass == 1) && !dp_grant[n] && !bank_written[dp_addr_q[n][0]]) begin
          dp_grant[n]                        = 1'b1;
          bank_written[dp_addr_q[n][0]]      = 1'b1;
          write_address[dp_addr_q[n][0]]     = {2'(n), dp_addr_q[n][7:1]};
          bank_write_data[dp_addr_q[n][0]]   = dp_data_q[n];
        end
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (lp_valid_q[n] && lp_wait_q[n] == 2'd0 && !bank_written[lp_addr_q[n][0]]) begin
        lp_grant[n]                        = 1'b1;
        bank_written[lp_addr_q[n][0]]      = 1'b1;
        write_address[lp_addr_q[n][0]]     = {2'(n), lp_addr_q[n][7:1]};
        bank_write_data[lp_addr_q[n][0]]   = {53'd0, lp_length_q[n]};
      end
    end
  end

  // READ ARBITRATION
  // One read a clock, round robin over the ringlets with committed words, so
  // the four regions drain together.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      read_ready[n] = (commit_q[n] != rd_q[n]) && !bank_written[rd_q[n][0]];
    end
    read_grant = 1'b0;
    read_ring  = '0;
    for (int step = 4; step >= 1; step--) begin
      if (read_ready[2'(rr_last_q + 2'(step))]) begin
        read_grant = out_credit_q != 4'd0;
        read_ring  = 2'(rr_last_q + 2'(step));
      end
    end
  end

  always_comb begin
    bank_enable  = bank_written;
    bank_write   = bank_written;
    bank_address = write_address;
    if (read_grant) begin
      bank_enable[rd_q[read_ring][0]]  = 1'b1;
      bank_address[rd_q[read_ring][0]] = {read_ring, rd_q[read_ring][7:1]};
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_512x64 u_sram (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data[b]),
      .write_mask ({64{1'b1}}),
      .read_data  (bank_read_data[b])
    );
  end

  // WRITE SIDE
  for (genvar n = 0; n < 4; n++) begin : g_write
    logic        word_in;
    logic        complete;
    logic [63:0] asm_next;
    logic [11:0] bytes_next;
    logic [8:0]  used;
    logic        room;
    logic [8:0]  wr_after;
    logic [7:0]  data_addr;
    logic [1:0]  dp_count;
    logic        dp_free;
    logic        fail;
    logic        drop_now;
    logic        cut;
    logic        take;
    logic        store;
    logic        store_first;
    logic        store_next;
    logic        frame_drop;
    logic        frame_end;
    logic        wr_enable;
    logic [8:0]  wr_next;
    logic        head_enable;
    logic        dp_addr_enable;
    logic [7:0]  dp_addr_next;
    logic        dp_addr_clk;
    logic        dp_next_addr_clk;
    logic        lp_addr_clk;
    logic        drops_enable;
    logic [15:0] drops_next;

    // A frame that the partition began while the mask was set is still
    // running when the mask clears; its tail is dropped here without a count.
    assign word_in    = in_valid_q[n] && (active_q[n] || !raw_active_q[n]);
    assign complete   = word_in && (in_last_q[n] || lane_q[n] == 2'd3);
    assign bytes_next = (active_q[n] ? bytes_q[n] : 12'd0) + ((in_last_q[n] && in_odd_q[n]) ? 12'd1 : 12'd2);
    assign used       = wr_q[n] - rd_q[n];
    assign room       = head_done_q[n] ? (used != 9'd256) : (used < 9'd255);
    assign wr_after   = wr_q[n] + (head_done_q[n] ? 9'd1 : 9'd2);
    assign data_addr  = head_done_q[n] ? wr_q[n][7:0] : wr_q[n][7:0] + 8'd1;
    assign dp_count   = 2'(dp_valid_q[n]) + 2'(dp_next_valid_q[n]) - 2'(dp_grant[n]);
    assign dp_free    = (dp_count != 2'd2);
    assign fail       = complete && !dropping_q[n] && (!room || !dp_free || (in_last_q[n] && lp_valid_q[n] && !lp_grant[n]));
    assign drop_now   = word_in && in_last_q[n] && (dropping_q[n] || fail || in_abort_q[n]);
    assign cut        = active_q[n] && stream_mask[n];

    always_comb begin
      asm_next = active_q[n] ? asm_q[n] : 64'd0;
      for (int lane = 0; lane < 4; lane++) begin
        if (2'(lane) == lane_q[n]) begin
          asm_next[16*lane +: 16] = in_data_q[n];
        end
      end
    end

    // LOAD CONDITIONS
    assign take        = word_in && !cut;
    assign store       = take && complete && !dropping_q[n] && !fail && !drop_now;
    assign store_first = store && (dp_count == 2'd0);
    assign store_next  = store && (dp_count != 2'd0);
    assign frame_drop  = take && in_last_q[n] && drop_now;
    assign frame_end   = take && in_last_q[n] && !drop_now;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active_q[n]    <= 1'b0;
        head_done_q[n] <= 1'b0;
        dropping_q[n]  <= 1'b0;
        lane_q[n]      <= '0;
        dp_valid_q[n]  <= 1'b0;
        dp_next_valid_q[n] <= 1'b0;
        lp_valid_q[n]  <= 1'b0;
        lp_wait_q[n]   <= '0;
        raw_active_q[n] <= 1'b0;
      end else begin
        if (core_reset[n]) begin
          raw_active_q[n] <= 1'b0;
        end else if (in_seen_q[n]) begin
          raw_active_q[n] <= !in_last_q[n];
        end

        if (dp_grant[n]) begin
          dp_valid_q[n]      <= dp_next_valid_q[n];
          dp_next_valid_q[n] <= 1'b0;
          if (lp_wait_q[n] != 2'd0) begin
            lp_wait_q[n] <= lp_wait_q[n] - 1'b1;
          end
        end
        if (lp_grant[n]) begin
          lp_valid_q[n] <= 1'b0;
        end

        // A frame cut by a partition reset is rolled back and counted.
        if (cut) begin
          active_q[n]    <= 1'b0;
          dropping_q[n]  <= 1'b0;
          head_done_q[n] <= 1'b0;
          lane_q[n]      <= '0;
        end else if (word_in) begin
          lane_q[n]   <= in_last_q[n] ? 2'd0 : lane_q[n] + 1'b1;
          active_q[n] <= !in_last_q[n];

          if (fail && !in_last_q[n]) begin
            dropping_q[n] <= 1'b1;
          end

          if (store_first) begin
            dp_valid_q[n] <= 1'b1;
          end
          if (store_next) begin
            dp_next_valid_q[n] <= 1'b1;
          end
          if (store && !head_done_q[n]) begin
            head_done_q[n] <= 1'b1;
          end

          if (in_last_q[n]) begin
            dropping_q[n]  <= 1'b0;
            head_done_q[n] <= 1'b0;
            if (!drop_now) begin
              lp_valid_q[n] <= 1'b1;
              lp_wait_q[n]  <= dp_count + 2'd1;
            end
          end
        end
      end
    end

    // ASSEMBLY AND FIRST DATA WORD
    always_ff @(posedge clk) begin
      if (take) begin
        asm_q[n] <= asm_next;
      end
      if (store_first) begin
        dp_data_q[n] <= asm_next;
      end else if (dp_grant[n]) begin
        dp_data_q[n] <= dp_next_data_q[n];
      end
    end

    // WRITE POINTER
    // A store moves it on, a drop or cut rolls it back to the frame's head.
    assign wr_enable = store || ((cut || frame_drop) && head_done_q[n]);
    assign wr_next   = store ? wr_after : head_q[n];

    for (genvar slice = 0; slice < 2; slice++) begin : g_wr
      localparam int LOW  = slice * 9 / 2;
      localparam int HIGH = (slice + 1) * 9 / 2 - 1;

      logic wr_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (wr_enable),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .gated_clk   (wr_clk)
      );

      always_ff @(posedge wr_clk or negedge rst_n) begin
        if (!rst_n) begin
          wr_q[n][HIGH:LOW] <= '0;
        end else begin
          wr_q[n][HIGH:LOW] <= wr_next[HIGH:LOW];
        end
      end
    end

    // FRAME HEAD
    assign head_enable = store && !head_done_q[n];

    for (genvar slice = 0; slice < 2; slice++) begin : g_head
      localparam int LOW  = slice * 9 / 2;
      localparam int HIGH = (slice + 1) * 9 / 2 - 1;

      logic head_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (head_enable),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
      );

      always_ff @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
          head_q[n][HIGH:LOW] <= '0;
        end else begin
          head_q[n][HIGH:LOW] <= wr_q[n][HIGH:LOW];
        end
      end
    end

    // COMMIT POINTER
    for (genvar slice = 0; slice < 2; slice++) begin : g_commit
      localparam int LOW  = slice * 9 / 2;
      localparam int HIGH = (slice + 1) * 9 / 2 - 1;

      logic commit_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (lp_grant[n]),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .gated_clk   (commit_clk)
      );

      always_ff @(posedge commit_clk or negedge rst_n) begin
        if (!rst_n) begin
          commit_q[n][HIGH:LOW] <= '0;
        end else begin
          commit_q[n][HIGH:LOW] <= lp_end_q[n][HIGH:LOW];
        end
      end
    end

    // BYTE COUNT
    for (genvar slice = 0; slice < 2; slice++) begin : g_bytes
      localparam int LOW  = slice * 6;
      localparam int HIGH = slice * 6 + 5;

      logic bytes_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (take),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .gated_clk   (bytes_clk)
      );

      always_ff @(posedge bytes_clk or negedge rst_n) begin
        if (!rst_n) begin
          bytes_q[n][HIGH:LOW] <= '0;
        end else begin
          bytes_q[n][HIGH:LOW] <= bytes_next[HIGH:LOW];
        end
      end
    end

    // PENDING DATA WORDS
    // The first word's address comes from the second on a grant, unless a
    // word stored in the same cycle takes its place.
    assign dp_addr_enable = store_first || dp_grant[n];
    assign dp_addr_next   = store_first ? data_addr : dp_next_addr_q[n];

    clock_gate u_gate_dp_addr (
      .clk         (clk),
      .enable      (dp_addr_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (dp_addr_clk)
    );

    always_ff @(posedge dp_addr_clk or negedge rst_n) begin
      if (!rst_n) begin
        dp_addr_q[n] <= '0;
      end else begin
        dp_addr_q[n] <= dp_addr_next;
      end
    end

    clock_gate u_gate_dp_next_addr (
      .clk         (clk),
      .enable      (store_next),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (dp_next_addr_clk)
    );

    always_ff @(posedge dp_next_addr_clk or negedge rst_n) begin
      if (!rst_n) begin
        dp_next_addr_q[n] <= '0;
      end else begin
        dp_next_addr_q[n] <= data_addr;
      end
    end

    for (genvar slice = 0; slice < 8; slice++) begin : g_dp_next_data
      logic dp_next_data_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (store_next),
        .rst_n       (1'b1),
        .test_enable (scan_en),
        .gated_clk   (dp_next_data_clk)
      );

      always_ff @(posedge dp_next_data_clk) begin
        dp_next_data_q[n][8*slice +: 8] <= asm_next[8*slice +: 8];
      end
    end

    // PENDING LENGTH WORD
    clock_gate u_gate_lp_addr (
      .clk         (clk),
      .enable      (frame_end),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (lp_addr_clk)
    );

    always_ff @(posedge lp_addr_clk or negedge rst_n) begin
      if (!rst_n) begin
        lp_addr_q[n] <= '0;
      end else begin
        lp_addr_q[n] <= head_done_q[n] ? head_q[n][7:0] : wr_q[n][7:0];
      end
    end

    for (genvar slice = 0; slice < 2; slice++) begin : g_lp_length
      localparam int LOW  = slice * 11 / 2;
      localparam int HIGH = (slice + 1) * 11 / 2 - 1;

      logic lp_length_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (frame_end),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .gated_clk   (lp_length_clk)
      );

      always_ff @(posedge lp_length_clk or negedge rst_n) begin
        if (!rst_n) begin
          lp_length_q[n][HIGH:LOW] <= '0;
        end else begin
          lp_length_q[n][HIGH:LOW] <= bytes_next[HIGH:LOW];
        end
      end
    end

    for (genvar slice = 0; slice < 2; slice++) begin : g_lp_end
      localparam int LOW  = slice * 9 / 2;
      localparam int HIGH = (slice + 1) * 9 / 2 - 1;

      logic lp_end_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (frame_end),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .gated_clk   (lp_end_clk)
      );

      always_ff @(posedge lp_end_clk or negedge rst_n) begin
        if (!rst_n) begin
          lp_end_q[n][HIGH:LOW] <= '0;
        end else begin
          lp_end_q[n][HIGH:LOW] <= wr_after[HIGH:LOW];
        end
      end
    end

    // DROP COUNT
    assign drops_enable = cut || frame_drop;
    assign drops_next   = drops_q[n] + 1'b1;

    for (genvar slice = 0; slice < 2; slice++) begin : g_drops
      logic drops_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (drops_enable),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .gated_clk   (drops_clk)
      );

      always_ff @(posedge drops_clk or negedge rst_n) begin
        if (!rst_n) begin
          drops_q[n][8*slice +: 8] <= '0;
        end else begin
          drops_q[n][8*slice +: 8] <= drops_next[8*slice +: 8];
        end
      end
    end
  end

  // READ PIPELINE
  // Read data is captured at the bank pins with no logic in front.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_last_q     <= '0;
      fetch_valid_q <= 1'b0;
      fetch_ring_q  <= '0;
      fetch_bank_q  <= 1'b0;
      cap_valid_q   <= 1'b0;
      cap_ring_q    <= '0;
      cap_bank_q    <= 1'b0;
      out_credit_q  <= 4'(OUT_CREDITS);
    end else begin
      if (read_grant) begin
        rr_last_q <= read_ring;
      end
      fetch_valid_q <= read_grant;
      fetch_ring_q  <= read_ring;
      fetch_bank_q  <= rd_q[read_ring][0];
      cap_valid_q   <= fetch_valid_q;
      cap_ring_q    <= fetch_ring_q;
      cap_bank_q    <= fetch_bank_q;
      out_credit_q  <= out_credit_q - 4'(read_grant) + 4'(beat_pop) + 4'(length_parsed);
    end
  end

  // READ POINTERS
  for (genvar n = 0; n < 4; n++) begin : g_read
    logic       rd_enable;
    logic [8:0] rd_next;

    assign rd_enable = read_grant && (read_ring == 2'(n));
    assign rd_next   = rd_q[n] + 1'b1;

    for (genvar slice = 0; slice < 2; slice++) begin : g_rd
      localparam int LOW  = slice * 9 / 2;
      localparam int HIGH = (slice + 1) * 9 / 2 - 1;

      logic rd_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (rd_enable),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .gated_clk   (rd_clk)
      );

      always_ff @(posedge rd_clk or negedge rst_n) begin
        if (!rst_n) begin
          rd_q[n][HIGH:LOW] <= '0;
        end else begin
          rd_q[n][HIGH:LOW] <= rd_next[HIGH:LOW];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    rdata_q <= bank_read_data;
  end

  // PARSE
  // The first word of each frame is its length; the rest become beats, the
  // last one with its byte enables cut to the length.
  assign cap_word      = rdata_q[cap_bank_q];
  assign length_parsed = cap_valid_q && expect_length_q[cap_ring_q];

  assign cap_left    = left_q[cap_ring_q];
  assign beat_load   = cap_valid_q && !expect_length_q[cap_ring_q];
  assign beat_short  = (cap_left < 11'd8);
  assign beat_keep_enable = beat_load && (beat_short || beat_keep_q != 8'hFF);
  assign beat_keep_next   = beat_short ? 8'((9'd1 << cap_left[2:0]) - 9'd1) : 8'hFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_length_q <= '1;
      beat_valid_q    <= 1'b0;
      beat_last_q     <= 1'b0;
      beat_ringlet_q  <= '0;
    end else begin
      beat_valid_q <= beat_load;
      if (cap_valid_q) begin
        if (expect_length_q[cap_ring_q]) begin
          expect_length_q[cap_ring_q] <= 1'b0;
        end else begin
          beat_ringlet_q <= cap_ring_q;
          beat_last_q    <= (cap_left <= 11'd8);
          if (cap_left <= 11'd8) begin
            expect_length_q[cap_ring_q] <= 1'b1;
          end
        end
      end
    end
  end

  // BYTES LEFT
  // A ringlet's count loads from its length word and then counts down a
  // beat at a time.
  for (genvar n = 0; n < 4; n++) begin : g_left
    logic        left_enable;
    logic [10:0] left_next;

    assign left_enable = cap_valid_q && (cap_ring_q == 2'(n));
    assign left_next   = expect_length_q[n] ? cap_word[10:0] : left_q[n] - 11'd8;

    for (genvar slice = 0; slice < 2; slice++) begin : g_slice
      localparam int LOW  = slice * 11 / 2;
      localparam int HIGH = (slice + 1) * 11 / 2 - 1;

      logic left_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (left_enable),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .gated_clk   (left_clk)
      );

      always_ff @(posedge left_clk or negedge rst_n) begin
        if (!rst_n) begin
          left_q[n][HIGH:LOW] <= '0;
        end else begin
          left_q[n][HIGH:LOW] <= left_next[HIGH:LOW];
        end
      end
    end
  end

  // BYTE ENABLES
  // Almost every beat is full, so the register is clocked only for a short
  // beat or for the first full beat after one.
  clock_gate u_gate_beat_keep (
    .clk         (clk),
    .enable      (beat_keep_enable),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_keep_clk)
  );

  always_ff @(posedge beat_keep_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_keep_q <= '0;
    end else begin
      beat_keep_q <= beat_keep_next;
    end
  end

  always_ff @(posedge clk) begin
    beat_data_q <= cap_word;
  end

  assign beat_valid   = beat_valid_q;
  assign beat_data    = beat_data_q;
  assign beat_keep    = beat_keep_q;
  assign beat_last    = beat_last_q;
  assign beat_ringlet = beat_ringlet_q;
  assign drops        = drops_q;

endmodule
