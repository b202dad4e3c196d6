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
  input  logic        out_take,

  input  logic        scan_en
);

  localparam int ADDRESS_WIDTH = 9;
  localparam int WORDS         = 1 << ADDRESS_WIDTH;
  localparam int BUFFER_LOG2   = 2;
  localparam int BUFFER        = 1 << BUFFER_LOG2;
  localparam int POINTER_SLICES = 2;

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
  logic                     length_arrives;
  logic [ADDRESS_WIDTH:0]   read_next;
  logic                     words_enable;
  logic [8:0]               words_next;
  logic                     frame_first;
  logic                     frame_start;
  logic                     data_entry;
  logic                     frame_back;
  logic                     word_stored;
  logic                     entry_packed;
  logic                     write_enable;
  logic [ADDRESS_WIDTH:0]   write_next;
  logic                     bytes_enable;
  logic [10:0]              bytes_next;
  logic                     pack_full_next;
  logic                     frames_enable;
  logic [ADDRESS_WIDTH:0]   frames_next;
  logic [1:0]               bytes_clk;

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

  assign length_arrives = flight2_q && length2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q      <= 1'b0;
      flight1_q      <= 1'b0;
      flight2_q      <= 1'b0;
      length1_q      <= 1'b0;
      length2_q      <= 1'b0;
      length_valid_q <= 1'b0;
      length_class_q <= SC_A0;
      buffer_write_q <= '0;
    end else begin
      flight1_q <= fetch;
      length1_q <= fetch_length;
      flight2_q <= flight1_q;
      length2_q <= length1_q;
      if (fetch_data && words_left_q == 9'd1) begin
        reading_q <= 1'b0;
      end
      if (length_arrives) begin
        length_valid_q <= 1'b1;
        length_class_q <= capture_q[13:12];
        reading_q      <= (frame_words != '0);
      end else if (stored_take && !active_q) begin
        length_valid_q <= 1'b0;
      end
      if (flight2_q && !length2_q) begin
        buffer_write_q <= buffer_write_q + 1'b1;
      end
    end
  end

  // READ POINTER
  assign read_next = read_q + 1'b1;

  for (genvar slice = 0; slice < POINTER_SLICES; slice++) begin : g_read
    localparam int LOW  = slice * (ADDRESS_WIDTH + 1) / POINTER_SLICES;
    localparam int HIGH = (slice + 1) * (ADDRESS_WIDTH + 1) / POINTER_SLICES - 1;

    logic read_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fetch),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_q[HIGH:LOW] <= '0;
      end else begin
        read_q[HIGH:LOW] <= read_next[HIGH:LOW];
      end
    end
  end

  // WORDS LEFT TO READ
  assign words_enable = fetch_data || length_arrives;
  assign words_next   = length_arrives ? frame_words : words_left_q - 9'd1;

  for (genvar slice = 0; slice < 2; slice++) begin : g_words_left
    localparam int LOW  = slice * 9 / 2;
    localparam int HIGH = (slice + 1) * 9 / 2 - 1;

    logic words_left_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (words_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (words_left_clk)
    );

    always_ff @(posedge words_left_clk or negedge rst_n) begin
      if (!rst_n) begin
        words_left_q[HIGH:LOW] <= '0;
      end else begin
        words_left_q[HIGH:LOW] <= words_next[HIGH:LOW];
      end
    end
  end

  // FRAME LENGTH
  for (genvar slice = 0; slice < 2; slice++) begin : g_length
    localparam int LOW  = slice * 11 / 2;
    localparam int HIGH = (slice + 1) * 11 / 2 - 1;

    logic length_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (length_arrives),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (length_clk)
    );

    always_ff @(posedge length_clk or negedge rst_n) begin
      if (!rst_n) begin
        length_q[HIGH:LOW] <= '0;
      end else begin
        length_q[HIGH:LOW] <= frame_bytes[HIGH:LOW];
      end
    end
  end

  // READ BUFFER
  for (genvar index = 0; index < BUFFER; index++) begin : g_buffer
    logic write;

    assign write = flight2_q && !length2_q && (buffer_write_q[BUFFER_LOG2-1:0] == BUFFER_LOG2'(index));

    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      logic buffer_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .rst_n       (1'b1),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
      );

      logic [7:0] part_q;

      always_ff @(posedge buffer_clk) begin
        part_q <= capture_q[8*slice +: 8];
      end

      assign buffer_q[index][8*slice +: 8] = part_q;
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

  // WRITE EVENTS
  assign frame_first  = (write_state_q == WRITE_IDLE) && in_valid && in_first && !bypass_path && !discard_q;
  assign frame_start  = frame_first && has_room;
  assign data_entry   = (write_state_q == WRITE_DATA) && in_valid;
  assign frame_back   = data_entry && (in_abort || (write_word && !has_room));
  assign word_stored  = write_word && has_room && !fetch;
  assign entry_packed = data_entry && !in_abort && !write_word;

  // WRITE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_state_q <= WRITE_IDLE;
      pack_q        <= '0;
      store_class_q <= SC_A0;
    end else begin
      case (write_state_q)
        WRITE_IDLE: begin
          if (frame_first) begin
            store_class_q <= in_class;
            if (has_room) begin
              write_state_q <= WRITE_DATA;
            end else begin
              write_state_q <= WRITE_DROP;
            end
          end
        end
        WRITE_DATA: begin
          if (in_valid) begin
            if (in_abort) begin
              write_state_q <= WRITE_IDLE;
            end else if (write_word && !has_room) begin
              write_state_q <= in_last ? WRITE_IDLE : WRITE_DROP;
            end else if (write_word && !fetch) begin
              if (in_last) begin
                write_state_q <= WRITE_LENGTH;
              end
            end else if (!write_word) begin
              pack_q <= in_data;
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
    end
  end

  // WRITE POINTERS
  assign write_enable = frame_start || frame_back || word_stored;
  assign write_next   = frame_back ? start_q : write_q + 1'b1;

  for (genvar slice = 0; slice < POINTER_SLICES; slice++) begin : g_write
    localparam int LOW  = slice * (ADDRESS_WIDTH + 1) / POINTER_SLICES;
    localparam int HIGH = (slice + 1) * (ADDRESS_WIDTH + 1) / POINTER_SLICES - 1;

    logic write_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_q[HIGH:LOW] <= '0;
      end else begin
        write_q[HIGH:LOW] <= write_next[HIGH:LOW];
      end
    end
  end

  for (genvar slice = 0; slice < POINTER_SLICES; slice++) begin : g_start
    localparam int LOW  = slice * (ADDRESS_WIDTH + 1) / POINTER_SLICES;
    localparam int HIGH = (slice + 1) * (ADDRESS_WIDTH + 1) / POINTER_SLICES - 1;

    logic start_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (frame_start),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        start_q[HIGH:LOW] <= '0;
      end else begin
        start_q[HIGH:LOW] <= write_q[HIGH:LOW];
      end
    end
  end

  // FRAME BYTE COUNT
  // The packing flag moves with every change of the byte count, so it
  // shares the count's gate.
  assign bytes_enable   = frame_first || word_stored || entry_packed;
  assign bytes_next     = frame_first ? 11'd0 : bytes_q + entry_bytes;
  assign pack_full_next = entry_packed;

  for (genvar slice = 0; slice < 2; slice++) begin : g_bytes
    clock_gate u_gate (
      .clk         (clk),
      .enable      (bytes_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (bytes_clk[slice])
    );
  end

  always_ff @(posedge bytes_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      bytes_q[7:0] <= '0;
    end else begin
      bytes_q[7:0] <= bytes_next[7:0];
    end
  end

  always_ff @(posedge bytes_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      bytes_q[10:8] <= '0;
      pack_full_q   <= 1'b0;
    end else begin
      bytes_q[10:8] <= bytes_next[10:8];
      pack_full_q   <= pack_full_next;
    end
  end

  // STORED FRAMES
  assign frames_enable = write_length ^ fetch_length;
  assign frames_next   = write_length ? frames_q + 1'b1 : frames_q - 1'b1;

  for (genvar slice = 0; slice < POINTER_SLICES; slice++) begin : g_frames
    localparam int LOW  = slice * (ADDRESS_WIDTH + 1) / POINTER_SLICES;
    localparam int HIGH = (slice + 1) * (ADDRESS_WIDTH + 1) / POINTER_SLICES - 1;

    logic frames_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (frames_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (frames_clk)
    );

    always_ff @(posedge frames_clk or negedge rst_n) begin
      if (!rst_n) begin
        frames_q[HIGH:LOW] <= '0;
      end else begin
        frames_q[HIGH:LOW] <= frames_next[HIGH:LOW];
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
