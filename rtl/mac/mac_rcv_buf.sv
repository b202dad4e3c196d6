// Receive buffer: four ringlet regions, store and forward, in two 512x64 banks.
module mac_rcv_buf (
  input  logic             clk,
  input  logic             rst_n,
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
  logic             length_parsed;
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

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wr_q[n]        <= '0;
        head_q[n]      <= '0;
        commit_q[n]    <= '0;
        active_q[n]    <= 1'b0;
        head_done_q[n] <= 1'b0;
        dropping_q[n]  <= 1'b0;
        lane_q[n]      <= '0;
        bytes_q[n]     <= '0;
        dp_valid_q[n]  <= 1'b0;
        dp_addr_q[n]   <= '0;
        dp_next_valid_q[n] <= 1'b0;
        dp_next_addr_q[n]  <= '0;
        lp_valid_q[n]  <= 1'b0;
        lp_wait_q[n]   <= '0;
        lp_addr_q[n]   <= '0;
        lp_length_q[n] <= '0;
        lp_end_q[n]    <= '0;
        drops_q[n]     <= '0;
        raw_active_q[n] <= 1'b0;
      end else begin
        if (core_reset[n]) begin
          raw_active_q[n] <= 1'b0;
        end else if (in_seen_q[n]) begin
          raw_active_q[n] <= !in_last_q[n];
        end

        if (dp_grant[n]) begin
          dp_valid_q[n]      <= dp_next_valid_q[n];
          dp_data_q[n]       <= dp_next_data_q[n];
          dp_addr_q[n]       <= dp_next_addr_q[n];
          dp_next_valid_q[n] <= 1'b0;
          if (lp_wait_q[n] != 2'd0) begin
            lp_wait_q[n] <= lp_wait_q[n] - 1'b1;
          end
        end
        if (lp_grant[n]) begin
          lp_valid_q[n] <= 1'b0;
          commit_q[n]   <= lp_end_q[n];
        end

        // A frame cut by a partition reset is rolled back and counted.
        if (cut) begin
          active_q[n]    <= 1'b0;
          dropping_q[n]  <= 1'b0;
          head_done_q[n] <= 1'b0;
          lane_q[n]      <= '0;
          if (head_done_q[n]) begin
            wr_q[n] <= head_q[n];
          end
          drops_q[n] <= drops_q[n] + 1'b1;
        end else if (word_in) begin
          asm_q[n]    <= asm_next;
          lane_q[n]   <= in_last_q[n] ? 2'd0 : lane_q[n] + 1'b1;
          bytes_q[n]  <= bytes_next;
          active_q[n] <= !in_last_q[n];

          if (fail && !in_last_q[n]) begin
            dropping_q[n] <= 1'b1;
          end

          if (complete && !dropping_q[n] && !fail && !drop_now) begin
            if (dp_count == 2'd0) begin
              dp_valid_q[n] <= 1'b1;
              dp_data_q[n]  <= asm_next;
              dp_addr_q[n]  <= data_addr;
            end else begin
              dp_next_valid_q[n] <= 1'b1;
              dp_next_data_q[n]  <= asm_next;
              dp_next_addr_q[n]  <= data_addr;
            end
            wr_q[n] <= wr_after;
            if (!head_done_q[n]) begin
              head_q[n]      <= wr_q[n];
              head_done_q[n] <= 1'b1;
            end
          end

          if (in_last_q[n]) begin
            dropping_q[n]  <= 1'b0;
            head_done_q[n] <= 1'b0;
            if (drop_now) begin
              drops_q[n] <= drops_q[n] + 1'b1;
              wr_q[n]    <= head_done_q[n] ? head_q[n] : wr_q[n];
            end else begin
              lp_valid_q[n]  <= 1'b1;
              lp_wait_q[n]   <= dp_count + 2'd1;
              lp_addr_q[n]   <= head_done_q[n] ? head_q[n][7:0] : wr_q[n][7:0];
              lp_length_q[n] <= bytes_next[10:0];
              lp_end_q[n]    <= wr_after;
            end
          end
        end
      end
    end
  end

  // READ PIPELINE
  // Read data is captured at the bank pins with no logic in front.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_last_q     <= '0;
      rd_q          <= '0;
      fetch_valid_q <= 1'b0;
      fetch_ring_q  <= '0;
      fetch_bank_q  <= 1'b0;
      cap_valid_q   <= 1'b0;
      cap_ring_q    <= '0;
      cap_bank_q    <= 1'b0;
      out_credit_q  <= 4'(OUT_CREDITS);
    end else begin
      if (read_grant) begin
        rr_last_q       <= read_ring;
        rd_q[read_ring] <= rd_q[read_ring] + 1'b1;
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

  always_ff @(posedge clk) begin
    rdata_q <= bank_read_data;
  end

  // PARSE
  // The first word of each frame is its length; the rest become beats, the
  // last one with its byte enables cut to the length.
  assign cap_word      = rdata_q[cap_bank_q];
  assign length_parsed = cap_valid_q && expect_length_q[cap_ring_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_length_q <= '1;
      left_q          <= '0;
      beat_valid_q    <= 1'b0;
      beat_keep_q     <= '0;
      beat_last_q     <= 1'b0;
      beat_ringlet_q  <= '0;
    end else begin
      beat_valid_q <= cap_valid_q && !expect_length_q[cap_ring_q];
      if (cap_valid_q) begin
        if (expect_length_q[cap_ring_q]) begin
          expect_length_q[cap_ring_q] <= 1'b0;
          left_q[cap_ring_q]          <= cap_word[10:0];
        end else begin
          beat_ringlet_q <= cap_ring_q;
          beat_last_q    <= (left_q[cap_ring_q] <= 11'd8);
          beat_keep_q    <= (left_q[cap_ring_q] >= 11'd8) ? 8'hFF : 8'((9'd1 << left_q[cap_ring_q][2:0]) - 9'd1);
          left_q[cap_ring_q] <= left_q[cap_ring_q] - 11'd8;
          if (left_q[cap_ring_q] <= 11'd8) begin
            expect_length_q[cap_ring_q] <= 1'b1;
          end
        end
      end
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
