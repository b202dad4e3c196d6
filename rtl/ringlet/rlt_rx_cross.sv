// Crossings out of the receive domain: transit to tx, copy and fair rates to core.
module rlt_rx_cross (
  // RECEIVE SIDE
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        entry_valid,
  input  logic [15:0] entry_transit_data,
  input  logic        entry_first,
  input  logic        entry_last,
  input  logic        entry_odd,
  input  logic        entry_abort,
  input  logic        entry_dec,
  input  logic        entry_transit,
  input  logic        copy_entry_valid,
  input  logic [15:0] copy_entry_data,
  input  logic        copy_entry_first,
  input  logic        copy_entry_last,
  input  logic        copy_entry_odd,
  input  logic        copy_entry_abort,
  input  logic        copy_entry_dec,
  input  logic        copy_entry_copy,
  input  logic        fair_valid,
  input  logic [15:0] fair_rate,

  // TRANSIT, tx_clk
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic        xt_valid,
  input  logic        xt_pop,
  output logic [15:0] xt_data,
  output logic        xt_first,
  output logic        xt_last,
  output logic        xt_odd,
  output logic        xt_abort,
  output logic        xt_dec,
  output logic        xt_transit,
  output logic        xt_run,

  // COPY AND FAIR RATE, core_clk
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_loaded,
  output logic        cp_valid,
  input  logic        cp_pop,
  output logic [15:0] cp_data,
  output logic        cp_first,
  output logic        cp_last,
  output logic        cp_odd,
  output logic        cp_abort,
  output logic        cp_dec,
  output logic        cp_copy,
  output logic        cp_run,
  output logic        fair_rcv_valid,
  output logic [15:0] fair_rcv_rate,

  input  logic        scan_en
);

  localparam int TRANSIT_WIDTH = 22;
  localparam int COPY_WIDTH    = 22;

  // TRANSIT WRITER
  // A frame is written only from its first entry on. If the FIFO fills in
  // mid-frame the rest of the frame is dropped and an abort entry follows as
  // soon as there is room, so the reader never joins two frames.
  logic                     transit_ready;
  logic                     transit_run;
  logic                     transit_on_q;
  logic                     transit_abort_q;
  logic                     transit_keep;
  logic                     transit_valid;
  logic [TRANSIT_WIDTH-1:0] transit_entry;
  logic [TRANSIT_WIDTH-1:0] transit_abort_entry;
  logic [TRANSIT_WIDTH-1:0] transit_wr_data;
  logic [TRANSIT_WIDTH-1:0] transit_rd_data;

  assign transit_keep  = entry_valid && (entry_first ? (transit_run && !transit_abort_q) : transit_on_q);
  assign transit_valid = transit_keep || transit_abort_q;
  assign transit_entry = {entry_transit, entry_dec, entry_abort, entry_odd, entry_last, entry_first, entry_transit_data};
  assign transit_abort_entry = {1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 16'h0000};
  assign transit_wr_data     = transit_abort_q ? transit_abort_entry : transit_entry;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      transit_on_q    <= 1'b0;
      transit_abort_q <= 1'b0;
    end else if (!transit_run) begin
      transit_on_q    <= 1'b0;
      transit_abort_q <= 1'b0;
    end else if (transit_abort_q) begin
      transit_on_q    <= 1'b0;
      transit_abort_q <= !transit_ready;
    end else if (transit_keep) begin
      transit_on_q    <= transit_ready && !entry_last;
      transit_abort_q <= !transit_ready && !entry_first;
    end else if (entry_valid && entry_first) begin
      transit_on_q    <= 1'b0;
    end
  end

  logic [4:0]  unused_transit_count;
  logic [4:0]  unused_copy_count;
  logic [2:0]  unused_fair_count;

  async_fifo #(
    .WIDTH      (TRANSIT_WIDTH),
    .DEPTH_LOG2 (4)
  ) u_transit_fifo (
    .wr_clk   (rx_clk),
    .wr_rst_n (rx_rst_n),
    .wr_valid (transit_valid),
    .wr_ready (transit_ready),
    .wr_data  (transit_wr_data),
    .wr_run   (transit_run),
    .rd_clk   (tx_clk),
    .rd_rst_n (tx_rst_n),
    .rd_valid (xt_valid),
    .rd_pop   (xt_pop),
    .rd_data  (transit_rd_data),
    .rd_count (unused_transit_count),
    .rd_run   (xt_run),
    .scan_en  (scan_en)
  );

  assign xt_data    = transit_rd_data[15:0];
  assign xt_first   = transit_rd_data[16];
  assign xt_last    = transit_rd_data[17];
  assign xt_odd     = transit_rd_data[18];
  assign xt_abort   = transit_rd_data[19];
  assign xt_dec     = transit_rd_data[20];
  assign xt_transit = transit_rd_data[21];

  // COPY WRITER
  // A frame that is not copied ends on this path with its decision entry.
  logic                  copy_ready;
  logic                  copy_run;
  logic                  copy_on_q;
  logic                  copy_abort_q;
  logic                  copy_keep;
  logic                  copy_valid;
  logic [COPY_WIDTH-1:0] copy_entry;
  logic [COPY_WIDTH-1:0] copy_abort_entry;
  logic [COPY_WIDTH-1:0] copy_wr_data;
  logic [COPY_WIDTH-1:0] copy_rd_data;

  assign copy_keep    = copy_entry_valid && (copy_entry_first ? (copy_run && !copy_abort_q) : copy_on_q);
  assign copy_valid   = copy_keep || copy_abort_q;
  assign copy_entry   = {copy_entry_copy, copy_entry_dec, copy_entry_abort, copy_entry_odd, copy_entry_last, copy_entry_first, copy_entry_data};
  assign copy_abort_entry = {1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 16'h0000};
  assign copy_wr_data     = copy_abort_q ? copy_abort_entry : copy_entry;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      copy_on_q    <= 1'b0;
      copy_abort_q <= 1'b0;
    end else if (!copy_run) begin
      copy_on_q    <= 1'b0;
      copy_abort_q <= 1'b0;
    end else if (copy_abort_q) begin
      copy_on_q    <= 1'b0;
      copy_abort_q <= !copy_ready;
    end else if (copy_keep) begin
      copy_on_q    <= copy_ready && !copy_entry_last && !(copy_entry_dec && !copy_entry_copy);
      copy_abort_q <= !copy_ready && !copy_entry_first;
    end else if (copy_entry_valid && copy_entry_first) begin
      copy_on_q    <= 1'b0;
    end
  end

  async_fifo #(
    .WIDTH      (COPY_WIDTH),
    .DEPTH_LOG2 (4)
  ) u_copy_fifo (
    .wr_clk   (rx_clk),
    .wr_rst_n (rx_rst_n),
    .wr_valid (copy_valid),
    .wr_ready (copy_ready),
    .wr_data  (copy_wr_data),
    .wr_run   (copy_run),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_valid (cp_valid),
    .rd_pop   (cp_pop),
    .rd_data  (copy_rd_data),
    .rd_count (unused_copy_count),
    .rd_run   (cp_run),
    .scan_en  (scan_en)
  );

  assign cp_data  = copy_rd_data[15:0];
  assign cp_first = copy_rd_data[16];
  assign cp_last  = copy_rd_data[17];
  assign cp_odd   = copy_rd_data[18];
  assign cp_abort = copy_rd_data[19];
  assign cp_dec   = copy_rd_data[20];
  assign cp_copy  = copy_rd_data[21];

  // FAIR RATES
  // A rate that finds the FIFO full is dropped, because the next
  // advertisement replaces it anyway.
  logic        fair_ready;
  logic        fair_wr_run;
  logic        fair_rd_valid;
  logic        fair_rd_run;
  logic [15:0] fair_rd_data;
  logic        fair_rcv_valid_q;
  logic [15:0] fair_rcv_rate_q;
  logic        unused_fair;

  async_fifo #(
    .WIDTH      (16),
    .DEPTH_LOG2 (2)
  ) u_fair_fifo (
    .wr_clk   (rx_clk),
    .wr_rst_n (rx_rst_n),
    .wr_valid (fair_valid),
    .wr_ready (fair_ready),
    .wr_data  (fair_rate),
    .wr_run   (fair_wr_run),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_valid (fair_rd_valid),
    .rd_pop   (fair_rd_valid),
    .rd_data  (fair_rd_data),
    .rd_count (unused_fair_count),
    .rd_run   (fair_rd_run),
    .scan_en  (scan_en)
  );

  assign unused_fair = fair_ready ^ fair_wr_run ^ fair_rd_run;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fair_rcv_valid_q <= 1'b0;
    end else begin
      fair_rcv_valid_q <= fair_rd_valid && core_loaded;
    end
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_fair_rcv_rate
    logic fair_rcv_rate_clk;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (fair_rd_valid),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (fair_rcv_rate_clk)
    );

    always_ff @(posedge fair_rcv_rate_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        fair_rcv_rate_q[8*slice +: 8] <= '0;
      end else begin
        fair_rcv_rate_q[8*slice +: 8] <= fair_rd_data[8*slice +: 8];
      end
    end
  end

  assign fair_rcv_valid = fair_rcv_valid_q;
  assign fair_rcv_rate  = fair_rcv_rate_q;

endmodule
