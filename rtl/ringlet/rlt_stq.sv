// Secondary transit queue for classes B and C in two 512x64 SRAMs.
module rlt_stq
  import rpr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // TRANSIT ENTRIES FROM THE INTAKE
  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_odd,
  input  logic        in_abort,
  output logic        in_pop,

  // TRANSMIT SELECTION
  output logic        out_ready,
  output logic [7:0]  out_data,
  output logic        out_last,
  input  logic        out_take,

  output logic [9:0]  words,            // occupied words, length words included

  input  logic        scan_en
);

  localparam int ADDRESS_WIDTH = 9;
  localparam int WORDS         = 1 << ADDRESS_WIDTH;
  localparam int BUFFER        = 3;
  localparam int POINTER_SLICES = 2;

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_DATA,
    WRITE_LENGTH,
    WRITE_DROP
  } write_state_t;

  // SRAM, two macros side by side as one 128-bit word
  logic                     ram_enable;
  logic                     ram_write;
  logic [ADDRESS_WIDTH-1:0] ram_address;
  logic [127:0]             ram_write_data;
  logic [127:0]             ram_read_data;
  logic [127:0]             capture_q;

  // WRITE SIDE
  write_state_t             write_state_q;
  logic [ADDRESS_WIDTH:0]   write_q;
  logic [ADDRESS_WIDTH:0]   start_q;
  logic [15:0]              pack_q [7];
  logic [2:0]               packed_q;       // entries waiting in pack_q
  logic [10:0]              bytes_q;
  logic [ADDRESS_WIDTH:0]   frames_q;

  // READ SIDE
  logic [ADDRESS_WIDTH:0]   read_q;
  logic                     reading_q;
  logic [6:0]               words_left_q;
  logic                     flight1_q;
  logic                     flight2_q;
  logic                     length1_q;
  logic                     length2_q;
  logic                     length_valid_q;
  logic [10:0]              length_q;
  logic [127:0]             buffer_q [BUFFER];
  logic [1:0]               buffer_write_q;
  logic [1:0]               buffer_read_q;
  logic [1:0]               buffer_count_q;

  // BYTE OUTPUT
  logic                     active_q;
  logic [10:0]              left_q;
  logic [3:0]               lane_q;

  logic [ADDRESS_WIDTH:0]   used;
  logic                     has_room;
  logic [2:0]               in_flight;
  logic                     fetch_length;
  logic                     fetch_data;
  logic                     fetch;
  logic                     buffer_push;
  logic                     buffer_pop;
  logic [127:0]             head_word;
  logic                     stored_take;
  logic                     write_pop;
  logic                     write_word;
  logic [127:0]             write_data;
  logic                     write_length;
  logic [10:0]              entry_bytes;
  logic [10:0]              frame_bytes;
  logic [6:0]               frame_words;
  logic                     length_arrives;
  logic [ADDRESS_WIDTH:0]   read_next;
  logic [10:0]              left_next;
  logic [1:0]               line_clk;
  logic                     pack_write;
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
  logic                     frames_enable;
  logic [ADDRESS_WIDTH:0]   frames_next;

  sram_512x64 u_ram_low (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[63:0]),
    .write_mask ('1),
    .read_data  (ram_read_data[63:0])
  );

  sram_512x64 u_ram_high (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[127:64]),
    .write_mask ('1),
    .read_data  (ram_read_data[127:64])
  );

  always_ff @(posedge clk) begin
    capture_q <= ram_read_data;
  end

  // OCCUPANCY
  assign used     = write_q - read_q;
  assign has_room = (used != (ADDRESS_WIDTH+1)'(WORDS));
  assign words    = used;

  // READ REQUESTS
  assign in_flight    = 3'(flight1_q && !length1_q) + 3'(flight2_q && !length2_q);
  assign fetch_length = !reading_q && (frames_q != '0) && !length_valid_q && !(flight1_q && length1_q)
                        && !(flight2_q && length2_q);
  assign fetch_data   = reading_q && (words_left_q != '0) && ((3'(buffer_count_q) + in_flight) < 3'(BUFFER));
  assign fetch        = fetch_length || fetch_data;

  assign frame_bytes    = capture_q[10:0];
  assign frame_words    = 7'((frame_bytes + 11'd15) >> 4);
  assign buffer_push    = flight2_q && !length2_q;
  assign length_arrives = flight2_q && length2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q      <= 1'b0;
      words_left_q   <= '0;
      flight1_q      <= 1'b0;
      flight2_q      <= 1'b0;
      length1_q      <= 1'b0;
      length2_q      <= 1'b0;
      length_valid_q <= 1'b0;
      buffer_write_q <= '0;
    end else begin
      flight1_q <= fetch;
      length1_q <= fetch_length;
      flight2_q <= flight1_q;
      length2_q <= length1_q;
      if (fetch_data) begin
        words_left_q <= words_left_q - 7'd1;
        if (words_left_q == 7'd1) begin
          reading_q <= 1'b0;
        end
      end
      if (length_arrives) begin
        length_valid_q <= 1'b1;
        words_left_q   <= frame_words;
        reading_q      <= (frame_words != '0);
      end else if (stored_take && !active_q) begin
        length_valid_q <= 1'b0;
      end
      if (buffer_push) begin
        buffer_write_q <= (buffer_write_q == 2'(BUFFER - 1)) ? 2'd0 : buffer_write_q + 2'd1;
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
  // The three entries are addressed by explicit decodes because their
  // two-bit pointers never take the value 3.
  for (genvar index = 0; index < BUFFER; index++) begin : g_buffer
    logic write;

    assign write = buffer_push && (buffer_write_q == 2'(index));

    for (genvar slice = 0; slice < 16; slice++) begin : g_slice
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
  always_comb begin
    case (buffer_read_q)
      2'd1:    head_word = buffer_q[1];
      2'd2:    head_word = buffer_q[2];
      default: head_word = buffer_q[0];
    endcase
  end

  assign out_ready   = !active_q && length_valid_q && (buffer_count_q != '0);
  assign stored_take = out_take;
  assign out_last    = active_q ? (left_q == 11'd1) : (length_q == 11'd1);
  assign out_data    = head_word[8*lane_q +: 8];
  assign buffer_pop  = stored_take && ((lane_q == 4'd15) || out_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_read_q  <= '0;
      buffer_count_q <= '0;
    end else begin
      if (buffer_pop) begin
        buffer_read_q <= (buffer_read_q == 2'(BUFFER - 1)) ? 2'd0 : buffer_read_q + 2'd1;
      end
      if (buffer_push && !buffer_pop) begin
        buffer_count_q <= buffer_count_q + 2'd1;
      end else if (buffer_pop && !buffer_push) begin
        buffer_count_q <= buffer_count_q - 2'd1;
      end
    end
  end

  // LINE POSITION
  assign left_next = (active_q ? left_q : length_q) - 11'd1;

  for (genvar slice = 0; slice < 2; slice++) begin : g_line
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stored_take),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (line_clk[slice])
    );
  end

  always_ff @(posedge line_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      left_q[7:0] <= '0;
    end else begin
      left_q[7:0] <= left_next[7:0];
    end
  end

  always_ff @(posedge line_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      active_q     <= 1'b0;
      left_q[10:8] <= '0;
      lane_q       <= '0;
    end else begin
      active_q     <= !out_last;
      left_q[10:8] <= left_next[10:8];
      lane_q       <= buffer_pop ? 4'd0 : lane_q + 4'd1;
    end
  end

  // STORE AND FORWARD WRITE
  // Eight entries make one word. The length word slot ahead of the frame is
  // filled after its last word, and a frame that does not fit is dropped.
  assign entry_bytes  = (in_last && in_odd) ? 11'd1 : 11'd2;
  assign write_word   = (write_state_q == WRITE_DATA) && in_valid && !in_abort && (packed_q == 3'd7 || in_last);
  assign write_length = (write_state_q == WRITE_LENGTH) && !fetch;

  always_comb begin
    write_data = '0;
    for (int index = 0; index < 7; index++) begin
      if (3'(index) < packed_q) begin
        write_data[16*index +: 16] = pack_q[index];
      end
    end
    for (int index = 0; index < 8; index++) begin
      if (3'(index) == packed_q) begin
        write_data[16*index +: 16] = in_data;
      end
    end
  end

  always_comb begin
    write_pop = 1'b0;
    case (write_state_q)
      WRITE_IDLE: write_pop = in_valid && !in_first;
      WRITE_DATA: write_pop = in_valid && (!write_word || !fetch || !has_room);
      WRITE_DROP: write_pop = in_valid;
      default:    write_pop = 1'b0;
    endcase
  end

  // PACKED ENTRIES
  assign pack_write = (write_state_q == WRITE_DATA) && in_valid && !write_word;

  for (genvar index = 0; index < 7; index++) begin : g_pack
    logic write;

    assign write = pack_write && (packed_q == 3'(index));

    for (genvar slice = 0; slice < 2; slice++) begin : g_slice
      logic pack_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .rst_n       (1'b1),
        .test_enable (scan_en),
        .gated_clk   (pack_clk)
      );

      logic [7:0] part_q;

      always_ff @(posedge pack_clk) begin
        part_q <= in_data[8*slice +: 8];
      end

      assign pack_q[index][8*slice +: 8] = part_q;
    end
  end

  // WRITE EVENTS
  assign frame_first  = (write_state_q == WRITE_IDLE) && in_valid && in_first;
  assign frame_start  = frame_first && has_room;
  assign data_entry   = (write_state_q == WRITE_DATA) && in_valid;
  assign frame_back   = data_entry && (in_abort || (write_word && !has_room));
  assign word_stored  = write_word && has_room && !fetch;
  assign entry_packed = data_entry && !in_abort && !write_word;

  // WRITE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_state_q <= WRITE_IDLE;
      packed_q      <= '0;
    end else begin
      case (write_state_q)
        WRITE_IDLE: begin
          if (in_valid && in_first) begin
            packed_q <= '0;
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
              packed_q <= '0;
              if (in_last) begin
                write_state_q <= WRITE_LENGTH;
              end
            end else if (!write_word) begin
              packed_q <= packed_q + 3'd1;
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
  assign bytes_enable = frame_first || word_stored || entry_packed;
  assign bytes_next   = frame_first ? 11'd0 : bytes_q + entry_bytes;

  for (genvar slice = 0; slice < 2; slice++) begin : g_bytes
    localparam int LOW  = slice * 11 / 2;
    localparam int HIGH = (slice + 1) * 11 / 2 - 1;

    logic bytes_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bytes_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (bytes_clk)
    );

    always_ff @(posedge bytes_clk or negedge rst_n) begin
      if (!rst_n) begin
        bytes_q[HIGH:LOW] <= '0;
      end else begin
        bytes_q[HIGH:LOW] <= bytes_next[HIGH:LOW];
      end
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
      ram_write_data = {117'd0, bytes_q};
    end else if (write_word && has_room) begin
      ram_enable  = 1'b1;
      ram_write   = 1'b1;
      ram_address = write_q[ADDRESS_WIDTH-1:0];
    end
  end

  assign in_pop = write_pop;

endmodule
