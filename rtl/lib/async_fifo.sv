// Asynchronous FIFO with Gray pointers and a reset shared by both sides.
module async_fifo #(
  parameter int WIDTH      = 16,
  parameter int DEPTH_LOG2 = 4
) (
  // WRITE SIDE
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_run,    // link up on the write side
  // READ SIDE
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_pop,
  output logic [WIDTH-1:0] rd_data,
  output logic [DEPTH_LOG2:0] rd_count,  // entries the read side sees
  output logic             rd_run,    // link up on the read side
  input  logic             scan_en
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_WIDTH = DEPTH_LOG2 + 1;
  localparam int SLICES = (WIDTH + 7) / 8;

  logic [1:0]           wr_state;
  logic [1:0]           rd_state;
  logic                 wr_clear;
  logic                 rd_clear;
  logic [WIDTH-1:0]     stored [DEPTH];
  logic [PTR_WIDTH-1:0] wr_bin_q;
  logic [PTR_WIDTH-1:0] wr_gray_q;
  logic [PTR_WIDTH-1:0] rd_bin_q;
  logic [PTR_WIDTH-1:0] rd_gray_q;
  logic [PTR_WIDTH-1:0] rd_gray_at_wr;
  logic [PTR_WIDTH-1:0] wr_gray_at_rd;
  logic [PTR_WIDTH-1:0] wr_bin_at_rd;
  logic [PTR_WIDTH-1:0] wr_bin_next;
  logic [PTR_WIDTH-1:0] rd_bin_next;
  logic                 full;
  logic                 empty;
  logic                 push;
  logic                 pop;

  // LINK
  xing_link u_wr_link (
    .clk        (wr_clk),
    .rst_n      (wr_rst_n),
    .peer_state (rd_state),
    .state      (wr_state),
    .clear      (wr_clear),
    .run        (wr_run)
  );

  xing_link u_rd_link (
    .clk        (rd_clk),
    .rst_n      (rd_rst_n),
    .peer_state (wr_state),
    .state      (rd_state),
    .clear      (rd_clear),
    .run        (rd_run)
  );

  // WRITE SIDE
  // The pointers have no reset of their own: they are cleared by the link,
  // after the peer has stopped using them, so an asynchronous reset never
  // changes a value that the other clock samples.
  assign full  = (wr_gray_q == {~rd_gray_at_wr[PTR_WIDTH-1:PTR_WIDTH-2], rd_gray_at_wr[PTR_WIDTH-3:0]});
  assign push  = wr_valid && wr_ready;
  assign wr_ready = wr_run && !full;
  assign wr_bin_next = wr_bin_q + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (push) begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // STORAGE
  // Each entry is clocked only by a push to its slot, one gate per slice of
  // at most eight bits.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic write;

    assign write = push && (wr_bin_q[DEPTH_LOG2-1:0] == DEPTH_LOG2'(entry));

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      localparam int LOW  = slice * WIDTH / SLICES;
      localparam int HIGH = (slice + 1) * WIDTH / SLICES - 1;

      logic storage_clk;

      clock_gate u_gate (
        .clk         (wr_clk),
        .enable      (write),
        .rst_n       (1'b1),
        .test_enable (scan_en),
        .gated_clk   (storage_clk)
      );

      // One register per slice, so that no array is written from several clocks.
      logic [HIGH-LOW:0] storage_q;

      always_ff @(posedge storage_clk) begin
        storage_q <= wr_data[HIGH:LOW];
      end

      assign stored[entry][HIGH:LOW] = storage_q;
    end
  end

  for (genvar index = 0; index < PTR_WIDTH; index++) begin : g_rd_to_wr
    sync_bit u_sync (.clk(wr_clk), .rst_n(wr_rst_n), .async_in(rd_gray_q[index]), .sync_out(rd_gray_at_wr[index]));
  end

  // READ SIDE
  assign empty = !rd_run || (rd_gray_q == wr_gray_at_rd);
  assign rd_valid = !empty;
  assign pop = rd_pop && rd_valid;
  assign rd_bin_next = rd_bin_q + 1'b1;
  assign rd_data = stored[rd_bin_q[DEPTH_LOG2-1:0]];

  always_comb begin
    wr_bin_at_rd[PTR_WIDTH-1] = wr_gray_at_rd[PTR_WIDTH-1];
    for (int index = PTR_WIDTH - 2; index >= 0; index--) begin
      wr_bin_at_rd[index] = wr_bin_at_rd[index + 1] ^ wr_gray_at_rd[index];
    end
  end

  assign rd_count = rd_run ? (wr_bin_at_rd - rd_bin_q) : '0;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else if (pop) begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  for (genvar index = 0; index < PTR_WIDTH; index++) begin : g_wr_to_rd
    sync_bit u_sync (.clk(rd_clk), .rst_n(rd_rst_n), .async_in(wr_gray_q[index]), .sync_out(wr_gray_at_rd[index]));
  end

endmodule
