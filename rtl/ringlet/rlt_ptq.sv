// Primary transit queue for class A with a cut-through bypass.
module rlt_ptq
  import rpr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stop,

  // TRANSIT ENTRIES FROM THE INTAKE
  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_odd,
  input  logic        in_abort,
  input  logic [1:0]  in_class,
  output logic        in_pop,

  // TRANSMIT SELECTION
  input  logic        line_free,
  output logic        out_ready,
  output logic [1:0]  out_class,
  output logic [7:0]  out_data,
  output logic        out_last,
  output logic        out_abort,
  input  logic        out_take
);

  localparam int ADDRESS_WIDTH = 9;
  localparam int WORDS         = 1 << ADDRESS_WIDTH;
  localparam int BUFFER_LOG2   = 2;
  localparam int BUFFER        = 1 << BUFFER_LOG2;

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_DATA,
    WRITE_LENGTH,
    WRITE_DROP
  } write_state_t;

  // SRAM
  logic                     ram_enable;
  logic                     ram_write;
  logic [ADDRESS_WIDTH-1:0] ram_address;
  logic [31:0]              ram_write_data;
  logic [31:0]              ram_read_data;
  logic [31:0]              capture_q;

  // WRITE SIDE
  write_state_t             write_state_q;
  logic [ADDRESS_WIDTH:0]   write_q;        // next data word
  logic [ADDRESS_WIDTH:0]   start_q;        // length word of the frame being stored
  logic [15:0]              pack_q;
  logic                     pack_full_q;
  logic [10:0]              bytes_q;
  logic [1:0]               store_class_q;
  logic [ADDRESS_WIDTH:0]   frames_q;       // stored frames whose length word is unread

  // READ SIDE
  logic [ADDRESS_WIDTH:0]   read_q;
  logic                     reading_q;      // data words of a frame still to read
  logic [8:0]               words_left_q;
  logic                     flight1_q;      // read started one and two cycles ago
  logic                     flight2_q;
  logic                     length1_q;
  logic                     length2_q;
  logic                     length_valid_q;
  logic [10:0]              length_q;
  logic [1:0]               length_class_q;
  logic [31:0]              buffer_q [BUFFER];
  logic [BUFFER_LOG2:0]     buffer_write_q;
  logic [BUFFER_LOG2:0]     buffer_read_q;

  // BYTE OUTPUT
  logic                     active_q;       // stored frame on the line
  logic [10:0]              left_q;         // bytes after the current one
  logic [1:0]               lane_q;
  logic                     bypass_q;       // cut-through frame on the line
  logic                     high_q;         // upper byte of the head entry next
  logic                     discard_q;      // rest of a cut frame to drop

  logic [ADDRESS_WIDTH:0]   used;
  logic                     has_room;
  logic [BUFFER_LOG2:0]     buffer_count;
  logic [BUFFER_LOG2:0]     in_flight;
  logic                     fetch_length;
  logic                     fetch_data;
  logic                     fetch;
  logic                     queue_empty;
  logic                     bypass_go;
  logic                     bypass_path;
  logic                     bypass_take;
  logic                     bypass_end;
  logic                     bypass_pop;
  logic                     bypass_cut;
  logic                     stored_ready;
  logic                     stored_take;
  logic                     stored_last;
  logic                     buffer_pop;
  logic [31:0]              head_word;
  logic                     write_pop;
  logic                     write_word;
  logic [31:0]              write_data;
  logic                     write_length;
  logic                     discard_pop;
  logic [10:0]              entry_bytes;
  logic [10:0]              frame_bytes;
  logic [8:0]               frame_words;

  sram_512x32 u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .write_mask ('1),
    .read_data  (ram_read_data)
  );

  // The macro output is registered at its pins with nothing in front, every
  // cycle, and read only when the matching read is two cycles old.
  always_ff @(posedge clk) begin
    capture_q <= ram_read_data;
  end

  // OCCUPANCY
  assign used         = write_q - read_q;
  assign has_room     = (used != (ADDRESS_WIDTH+1)'(WORDS));
  assign buffer_count = buffer_write_q - buffer_read_q;
  assign in_flight    = (BUFFER_LOG2+1)'(flight1_q && !length1_q) + (BUFFER_LOG2+1)'(flight2_q && !length2_q);
  assign queue_empty  = (used == '0) && (write_state_q == WRITE_IDLE) && !length_valid_q && !reading_q
                        && (buffer_count == '0) && !active_q && !flight1_q && !flight2_q;

  // READ REQUESTS
  // The reader has the port whenever it asks, because the line never waits.
  assign fetch_length = !reading_q && (frames_q != '0) && !length_valid_q && !(flight1_q && length1_q)
                        && !(flight2_q && length2_q);
  assign fetch_data   = reading_q && (words_left_q != '0) && ((buffer_count + in_flight) < (BUFFER_LOG2+1)'(BUFFER));
  assign fetch        = fetch_length || fetch_data;

  assign frame_bytes = capture_q[10:0];
  assign frame_words = 9'((frame_bytes + 11'd3) >> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q         <= '0;
      reading_q      <= 1'b0;
      words_left_q   <= '0;
      flight1_q      <= 1'b0;
      flight2_q      <= 1'b0;
      length1_q      <= 1'b0;
      length2_q      <= 1'b0;
      length_valid_q <= 1'b0;
      length_q       <= '0;
      length_class_q <= SC_A0;
      buffer_write_q <= '0;
    end else begin
      flight1_q <= fetch;
      length1_q <= fetch_length;
      flight2_q <= flight1_q;
      length2_q <= length1_q;
      if (fetch) begin
        read_q <= read_q + 1'b1;
      end
      if (fetch_data) begin
        words_left_q <= words_left_q - 9'd1;
        if (words_left_q == 9'd1) begin
          reading_q <= 1'b0;
        end
      end
      if (flight2_q && length2_q) begin
        length_valid_q <= 1'b1;
        length_q       <= frame_bytes;
        length_class_q <= capture_q[13:12];
        words_left_q   <= frame_words;
        reading_q      <= (frame_words != '0);
      end else if (stored_take && !active_q) begin
        length_valid_q <= 1'b0;
      end
      if (flight2_q && !length2_q) begin
        buffer_write_q <= buffer_write_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flight2_q && !length2_q) begin
      buffer_q[buffer_write_q[BUFFER_LOG2-1:0]] <= capture_q;
    end
  end

  // STORED FRAME BYTES
  assign head_word    = buffer_q[buffer_read_q[BUFFER_LOG2-1:0]];
  assign stored_ready = !active_q && !bypass_q && length_valid_q && (buffer_count != '0);
  assign stored_take  = out_take && !bypass_path;
  assign stored_last  = active_q ? (left_q == 11'd1) : (length_q == 11'd1);
  assign buffer_pop   = stored_take && ((lane_q == 2'd3) || stored_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q      <= 1'b0;
      left_q        <= '0;
      lane_q        <= '0;
      buffer_read_q <= '0;
    end else if (stored_take) begin
      active_q <= !stored_last;
      left_q   <= (active_q ? left_q : length_q) - 11'd1;
      lane_q   <= buffer_pop ? 2'd0 : lane_q + 2'd1;
      if (buffer_pop) begin
        buffer_read_q <= buffer_read_q + 1'b1;
      end
    end
  end

  // CUT-THROUGH BYPASS
  // A class A frame is cut through only when nothing is stored or being
  // stored and the line is free, which keeps transit order. A frame that
  // cannot start this way is stored instead.
  assign bypass_go   = in_valid && in_first && line_free && !stop && queue_empty && !bypass_q && !discard_q;
  assign bypass_path = bypass_q || bypass_go;
  assign bypass_take = out_take && bypass_path;
  assign bypass_cut  = !in_valid || in_abort || stop;
  assign bypass_end  = bypass_take && (bypass_cut || (in_last && (high_q || in_odd)));
  assign bypass_pop  = bypass_take && in_valid && (bypass_cut ? in_last : (high_q || (in_last && in_odd)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_q  <= 1'b0;
      high_q    <= 1'b0;
      discard_q <= 1'b0;
    end else begin
      if (bypass_take) begin
        bypass_q <= !bypass_end;
        high_q   <= !bypass_end && !bypass_pop;
        if (bypass_cut && !(in_valid && in_last)) begin
          discard_q <= 1'b1;
        end
      end
      if (discard_pop && in_last) begin
        discard_q <= 1'b0;
      end
    end
  end

  assign discard_pop = discard_q && in_valid;

  // LINE SIDE
  assign out_ready = stored_ready || bypass_go;

  always_comb begin
    if (bypass_path) begin
      out_class = in_class;
      out_data  = high_q ? in_data[15:8] : in_data[7:0];
      out_last  = !bypass_cut && in_last && (high_q || in_odd);
      out_abort = bypass_cut;
    end else begin
      out_class = length_class_q;
      out_data  = head_word[8*lane_q +: 8];
      out_last  = stored_last;
      out_abort = 1'b0;
    end
  end

  // STORE AND FORWARD WRITE
  // A length word slot is kept ahead of each frame and filled once the last
  // entry is written, so the reader only ever sees complete frames.
  assign entry_bytes = (in_last && in_odd) ? 11'd1 : 11'd2;
  assign write_word  = (write_state_q == WRITE_DATA) && in_valid && !in_abort && (pack_full_q || in_last);
  assign write_data  = pack_full_q ? {in_data, pack_q} : {16'h0000, in_data};
  assign write_length = (write_state_q == WRITE_LENGTH) && !fetch;

  always_comb begin
    write_pop = 1'b0;
    case (write_state_q)
      WRITE_IDLE: write_pop = in_valid && !in_first && !bypass_path && !discard_q;
      WRITE_DATA: write_pop = in_valid && (!write_word || !fetch || !has_room);
      WRITE_DROP: write_pop = in_valid;
      default:    write_pop = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_state_q <= WRITE_IDLE;
      write_q       <= '0;
      start_q       <= '0;
      pack_q        <= '0;
      pack_full_q   <= 1'b0;
      bytes_q       <= '0;
      store_class_q <= SC_A0;
      frames_q      <= '0;
    end else begin
      case (write_state_q)
        WRITE_IDLE: begin
          if (in_valid && in_first && !bypass_path && !discard_q) begin
            pack_full_q   <= 1'b0;
            bytes_q       <= '0;
            store_class_q <= in_class;
            if (has_room) begin
              start_q       <= write_q;
              write_q       <= write_q + 1'b1;
              write_state_q <= WRITE_DATA;
            end else begin
              write_state_q <= WRITE_DROP;
            end
          end
        end
        WRITE_DATA: begin
          if (in_valid) begin
            if (in_abort) begin
              write_q       <= start_q;
              write_state_q <= WRITE_IDLE;
            end else if (write_word && !has_room) begin
              write_q       <= start_q;
              write_state_q <= in_last ? WRITE_IDLE : WRITE_DROP;
            end else if (write_word && !fetch) begin
              write_q     <= write_q + 1'b1;
              pack_full_q <= 1'b0;
              bytes_q     <= bytes_q + entry_bytes;
              if (in_last) begin
                write_state_q <= WRITE_LENGTH;
              end
            end else if (!write_word) begin
              pack_q      <= in_data;
              pack_full_q <= 1'b1;
              bytes_q     <= bytes_q + entry_bytes;
            end
          end
        end
        WRITE_LENGTH: begin
          if (write_length) begin
            write_state_q <= WRITE_IDLE;
          end
        end
        default: begin
          if (in_valid && in_last) begin
            write_state_q <= WRITE_IDLE;
          end
        end
      endcase

      if (write_length && !fetch_length) begin
        frames_q <= frames_q + 1'b1;
      end else if (fetch_length && !write_length) begin
        frames_q <= frames_q - 1'b1;
      end
    end
  end

  // SRAM PORT
  always_comb begin
    ram_enable     = 1'b0;
    ram_write      = 1'b0;
    ram_address    = read_q[ADDRESS_WIDTH-1:0];
    ram_write_data = write_data;
    if (fetch) begin
      ram_enable = 1'b1;
    end else if (write_length) begin
      ram_enable     = 1'b1;
      ram_write      = 1'b1;
      ram_address    = start_q[ADDRESS_WIDTH-1:0];
      ram_write_data = {16'h0000, 2'b00, store_class_q, 1'b0, bytes_q};
    end else if (write_word && has_room) begin
      ram_enable  = 1'b1;
      ram_write   = 1'b1;
      ram_address = write_q[ADDRESS_WIDTH-1:0];
    end
  end

  assign in_pop = write_pop || bypass_pop || discard_pop;

endmodule
