// Client egress: beat FIFO and AXI4-Stream output registers.
module mac_axis_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // BEATS FROM THE RECEIVE BUFFER
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [7:0]  beat_keep,
  input  logic        beat_last,
  input  logic [1:0]  beat_ringlet,
  output logic        beat_pop,

  // CLIENT STREAM
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tid
);

  // Eight entries match the read credits of the receive buffer, which never
  // starts a read without room for its beat.
  localparam int DEPTH_LOG2  = 3;
  localparam int DEPTH       = 1 << DEPTH_LOG2;
  localparam int ENTRY_WIDTH = 64 + 8 + 1 + 2;

  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] fifo_q;
  logic [DEPTH_LOG2:0]    wr_ptr_q;
  logic [DEPTH_LOG2:0]    rd_ptr_q;
  logic                   fifo_empty;
  logic                   load;
  logic                   valid_q;
  logic [63:0]            data_q;
  logic [7:0]             keep_q;
  logic                   last_q;
  logic [1:0]             id_q;

  // FIFO
  assign fifo_empty = (wr_ptr_q == rd_ptr_q);
  assign load       = !fifo_empty && (!valid_q || m_axis_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
    end else begin
      if (beat_valid) begin
        wr_ptr_q <= wr_ptr_q + 1'b1;
      end
      if (load) begin
        rd_ptr_q <= rd_ptr_q + 1'b1;
      end
    end
  end

  // FIFO ENTRIES
  // One clock gate an entry, in place of a hold multiplexer at each flop
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic                   write;
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry_q;

    assign write = beat_valid && (wr_ptr_q[DEPTH_LOG2-1:0] == DEPTH_LOG2'(slot));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .rst_n       (1'b1),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {beat_ringlet, beat_last, beat_keep, beat_data};
    end

    assign fifo_q[slot] = entry_q;
  end

  assign beat_pop = load;

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      keep_q  <= '0;
      last_q  <= 1'b0;
      id_q    <= '0;
    end else if (load) begin
      valid_q <= 1'b1;
      {id_q, last_q, keep_q} <= fifo_q[rd_ptr_q[DEPTH_LOG2-1:0]][ENTRY_WIDTH-1:64];
    end else if (m_axis_tready) begin
      valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      data_q <= fifo_q[rd_ptr_q[DEPTH_LOG2-1:0]][63:0];
    end
  end

  assign m_axis_tvalid = valid_q;
  assign m_axis_tdata  = data_q;
  assign m_axis_tkeep  = keep_q;
  assign m_axis_tlast  = last_q;
  assign m_axis_tid    = id_q;

endmodule
