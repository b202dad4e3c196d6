// Transit FIFO reader: holds each header until its decision and routes class A and classes B, C.
module rlt_tx_intake
  import rpr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        loaded,

  // TRANSIT FIFO
  input  logic        xt_valid,
  output logic        xt_pop,
  input  logic [15:0] xt_data,
  input  logic        xt_first,
  input  logic        xt_last,
  input  logic        xt_odd,
  input  logic        xt_abort,
  input  logic        xt_dec,
  input  logic        xt_transit,
  input  logic        xt_run,

  // ENTRIES OF DECIDED TRANSIT FRAMES
  output logic        out_ptq_valid,    // class A at the head
  output logic        out_stq_valid,    // class B or C at the head
  output logic [15:0] out_data,
  output logic        out_first,
  output logic        out_last,
  output logic        out_odd,
  output logic        out_abort,
  output logic [1:0]  out_class,
  input  logic        ptq_pop,
  input  logic        stq_pop,

  input  logic        scan_en
);

  // The hold buffer keeps a frame's entries invisible until the entry with
  // the decision has arrived, so a stripped frame is removed by moving the
  // write pointer back and never reaches a queue.
  localparam int HOLD_LOG2 = 4;
  localparam int HOLD      = 1 << HOLD_LOG2;

  typedef enum logic [1:0] {
    SKIP,         // discard up to the next frame start
    HEAD,         // header entries, no decision yet
    PASS,         // transit frame, entries visible
    DROP          // stripped frame, discard up to its last entry
  } state_t;

  typedef struct packed {
    logic [15:0] data;
    logic        first;
    logic        last;
    logic        odd;
    logic        aborted;
    logic [1:0]  sc;
  } entry_t;

  localparam int WIDTH  = $bits(entry_t);
  localparam int SLICES = (WIDTH + 7) / 8;

  state_t               state_q;
  entry_t               hold_q [HOLD];
  logic [HOLD_LOG2:0]   write_q;
  logic [HOLD_LOG2:0]   visible_q;     // end of the entries that may leave
  logic [HOLD_LOG2:0]   read_q;
  logic [HOLD_LOG2:0]   start_q;       // first entry of the frame in HEAD
  logic [1:0]           class_q;
  logic                 marker_q;      // abort entry owed to a cut frame

  logic                 room;
  logic                 visible;
  logic                 pop;
  logic                 accept;
  logic                 push;
  logic                 push_marker;
  logic                 hold_write;
  entry_t               incoming;
  entry_t               head;
  logic [1:0]           incoming_class;

  // HOLD BUFFER
  assign room    = (write_q - read_q) != (HOLD_LOG2+1)'(HOLD);
  assign visible = (visible_q != read_q);
  assign head    = hold_q[read_q[HOLD_LOG2-1:0]];
  assign pop     = visible && (ptq_pop || stq_pop);

  assign out_ptq_valid = visible && head.sc[1];
  assign out_stq_valid = visible && !head.sc[1];
  assign out_data      = head.data;
  assign out_first     = head.first;
  assign out_last      = head.last;
  assign out_odd       = head.odd;
  assign out_abort     = head.aborted;
  assign out_class     = head.sc;

  // INCOMING ENTRY
  // The class comes from header byte 1 of the first entry, so routing is
  // known from the first entry on.
  assign incoming_class = xt_first ? xt_data[8+BRC_SC_MSB -: 2] : class_q;

  always_comb begin
    incoming.data  = xt_data;
    incoming.first = xt_first;
    incoming.last  = xt_last;
    incoming.odd   = xt_odd;
    incoming.aborted = xt_abort;
    incoming.sc    = incoming_class;
    if (push_marker) begin
      incoming.data  = '0;
      incoming.first = 1'b0;
      incoming.last  = 1'b1;
      incoming.odd   = 1'b0;
      incoming.aborted = 1'b1;
      incoming.sc    = class_q;
    end
  end

  // An entry is taken from the FIFO when it is discarded or when it has room.
  always_comb begin
    accept = 1'b0;
    push   = 1'b0;
    if (xt_valid && !marker_q) begin
      case (state_q)
        SKIP: begin
          // A runt of one entry is dropped here, because HEAD would hold it
          // until the next frame's decision.
          if (!xt_first || xt_last || !loaded) begin
            accept = 1'b1;
          end else if (room) begin
            accept = 1'b1;
            push   = 1'b1;
          end
        end
        DROP: accept = 1'b1;
        default: begin
          accept = room;
          push   = room;
        end
      endcase
    end
  end

  assign push_marker = marker_q && room;
  assign xt_pop      = accept;
  assign hold_write  = push_marker || (xt_run && push);

  for (genvar slot = 0; slot < HOLD; slot++) begin : g_entry
    logic write;

    assign write = hold_write && (write_q[HOLD_LOG2-1:0] == HOLD_LOG2'(slot));

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      localparam int LOW  = slice * WIDTH / SLICES;
      localparam int HIGH = (slice + 1) * WIDTH / SLICES - 1;

      logic hold_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .rst_n       (1'b1),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
      );

      logic [HIGH-LOW:0] part_q;

      always_ff @(posedge hold_clk) begin
        part_q <= incoming[HIGH:LOW];
      end

      assign hold_q[slot][HIGH:LOW] = part_q;
    end
  end

  // FRAME STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q   <= SKIP;
      write_q   <= '0;
      visible_q <= '0;
      read_q    <= '0;
      start_q   <= '0;
      class_q   <= SC_C;
      marker_q  <= 1'b0;
    end else begin
      if (pop) begin
        read_q <= read_q + 1'b1;
      end

      if (push_marker) begin
        write_q   <= write_q + 1'b1;
        visible_q <= write_q + 1'b1;
        marker_q  <= 1'b0;
      end else if (!xt_run) begin
        // Link lost: a decided frame is cut with an abort entry, an
        // undecided one is taken back.
        case (state_q)
          HEAD: write_q <= start_q;
          PASS: marker_q <= 1'b1;
          default: ;
        endcase
        state_q <= SKIP;
      end else if (accept) begin
        if (push) begin
          write_q <= write_q + 1'b1;
          class_q <= incoming_class;
        end
        case (state_q)
          SKIP: begin
            if (push) begin
              start_q <= write_q;
              state_q <= HEAD;
            end
          end
          HEAD: begin
            if (xt_last && !(xt_dec && xt_transit && !xt_abort)) begin
              write_q <= start_q;
              state_q <= SKIP;
            end else if (xt_dec && xt_transit) begin
              visible_q <= write_q + 1'b1;
              state_q   <= xt_last ? SKIP : PASS;
            end else if (xt_dec) begin
              write_q <= start_q;
              state_q <= DROP;
            end
          end
          PASS: begin
            visible_q <= write_q + 1'b1;
            if (xt_last) begin
              state_q <= SKIP;
            end
          end
          default: begin
            if (xt_last) begin
              state_q <= SKIP;
            end
          end
        endcase
      end
    end
  end

endmodule
