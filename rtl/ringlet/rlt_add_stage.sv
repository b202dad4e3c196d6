// Add staging per region from core_clk to tx_clk with credit return.
module rlt_add_stage
  import rpr_pkg::*;
(
  // CORE SIDE
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    tx_reset_core_n,  // transmit reset, synchronized to core_clk
  input  logic                    add_valid,
  input  logic                    add_sof,
  input  logic [1:0]              add_region,
  input  logic [15:0]             add_data,
  output logic [REGIONS-1:0]      add_credit,

  // TRANSMIT SIDE
  input  logic                    tx_clk,
  input  logic                    tx_rst_n,
  input  logic                    stop,
  output logic [REGIONS-1:0]      out_ready,
  output logic [REGIONS-1:0][1:0] out_class,
  output logic [REGIONS-1:0][7:0] out_data,
  output logic [REGIONS-1:0]      out_last,
  output logic [REGIONS-1:0]      out_abort,    // staging ran dry inside a frame
  input  logic [REGIONS-1:0]      out_take,

  input  logic                    scan_en
);

  localparam int CREDITS = 16;              // staging entries per region
  localparam int START_WORDS = 8;           // data words staged before an add frame starts

  // ADD STREAM REGISTER
  logic [REGIONS-1:0]       write_q;       // word for the region, a clock after the pins
  logic [16:0]              word_q;

  // STAGING FIFOS
  logic [REGIONS-1:0]       stage_valid;
  logic [REGIONS-1:0][16:0] stage_data;
  logic [REGIONS-1:0]       stage_pop;
  logic [REGIONS-1:0]       stage_run;
  logic [REGIONS-1:0]       unused_stage_ready;   // the top keeps to its credits
  logic [REGIONS-1:0]       stage_wr_run;         // link up on the core side
  logic [REGIONS-1:0][4:0]  stage_count;          // entries behind the two slots

  // CREDIT RETURN
  logic [REGIONS-1:0][4:0]  freed_q;       // tx side, not yet sent back
  logic [REGIONS-1:0]       freed_change;
  logic                     freed_enable;
  logic                     return_ready;
  logic                     return_push;
  logic                     return_valid;
  logic [REGIONS*5-1:0]     return_data;
  logic                     return_run;
  logic [REGIONS-1:0][5:0]  owed_q;        // core side, freed entries still to give
  logic [REGIONS-1:0][4:0]  grant_q;       // core side, initial credits still to give
  logic [REGIONS-1:0]       grant_change;
  logic                     grant_enable;
  logic                     owed_enable;
  logic [REGIONS-1:0]       was_run_q;
  logic [REGIONS-1:0]       credit_q;
  logic                     unused_return_wr_run;
  logic [2:0]               unused_return_count;

  // ADD STREAM REGISTER
  // The add stream is registered at the pins. The port's input delay leaves
  // too little of the core period for the write decode of four staging FIFOs.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_q <= '0;
    end else begin
      for (int region = 0; region < REGIONS; region++) begin
        write_q[region] <= add_valid && (add_region == 2'(region));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (add_valid) begin
      word_q <= {add_sof, add_data};
    end
  end

  for (genvar region = 0; region < REGIONS; region++) begin : g_region

    logic        next_q;          // descriptor of the next frame held
    logic [10:0] length_q;
    logic [1:0]  class_q;
    logic [15:0] slot_q [2];      // data words ahead of the line
    logic [1:0]  count_q;
    logic        active_q;        // frame on the line
    logic [10:0] left_q;          // bytes after the current one
    logic        high_q;
    logic [3:0]  need_q;          // data words staged before the frame may start
    logic [5:0]  staged;
    logic        skip_q;          // data words of a frame that will not be sent
    logic        head_sof;
    logic [15:0] head_word;
    logic        dry;
    logic        last_byte;
    logic        consume;
    logic        flush;
    logic        take_descriptor;
    logic        drop_descriptor;
    logic        take_word;
    logic        drop_word;
    logic [1:0]  kept;
    logic        slot_enable [2];
    logic        line_enable;
    logic [10:0] left_next;
    logic        descriptor_enable;
    logic [15:0] slot_next [2];
    logic [1:0]  line_clk;
    logic [2:0]  descriptor_clk;
    logic        freed_clk;

    async_fifo #(.WIDTH(17), .DEPTH_LOG2(4)) u_fifo (
      .wr_clk   (core_clk),
      .wr_rst_n (core_rst_n),
      .wr_valid (write_q[region]),
      .wr_ready (unused_stage_ready[region]),
      .wr_data  (word_q),
      .wr_run   (stage_wr_run[region]),
      .rd_clk   (tx_clk),
      .rd_rst_n (tx_rst_n),
      .rd_valid (stage_valid[region]),
      .rd_pop   (stage_pop[region]),
      .rd_data  (stage_data[region]),
      .rd_count (stage_count[region]),
      .rd_run   (stage_run[region]),
      .scan_en  (scan_en)
    );

    assign head_sof  = stage_data[region][16];
    assign head_word = stage_data[region][15:0];

    // LINE BYTES
    // Descriptors are taken out of the stream and two data words are held
    // ahead of the line, so the next frame's descriptor and first word are in
    // place by the last byte of the current frame, whatever its length.
    assign dry       = (count_q == 2'd0);
    assign last_byte = active_q ? (left_q == 11'd1) : (length_q == 11'd1);
    assign consume   = out_take[region] && !dry && (high_q || last_byte);
    assign kept      = count_q - 2'(consume);

    // A frame starts with eight data words staged, or all of a shorter one,
    // so that the top can name this region as the line's and feed it before
    // the staging runs dry. More would stall frames of one region back to
    // back, since a region on the line keeps only about eight words staged.
    // While no frame is active the slots and the FIFO hold this frame's words
    // first, so a count past its end only follows words that are all there.
    assign staged = 6'(count_q) + 6'(stage_count[region]);

    assign out_ready[region] = next_q && !active_q && !stop && !dry && (staged >= 6'(need_q));
    assign out_class[region] = class_q;
    assign out_data[region]  = high_q ? slot_q[0][15:8] : slot_q[0][7:0];
    assign out_last[region]  = !dry && last_byte;
    assign out_abort[region] = dry;

    // STAGING READ
    // While out of service every frame that has not started is emptied out
    // of the staging, and after a frame ran dry the rest of it is dropped.
    assign flush           = (stop || !stage_run[region]) && !active_q;
    assign take_descriptor = stage_valid[region] && head_sof && !next_q && !stop;
    assign drop_descriptor = stage_valid[region] && head_sof && stop;
    assign take_word       = stage_valid[region] && !head_sof && !skip_q && !flush && (kept != 2'd2)
                             && !(out_take[region] && dry);
    assign drop_word       = stage_valid[region] && !head_sof && (skip_q || flush);

    assign stage_pop[region] = take_descriptor || drop_descriptor || take_word || drop_word;

    // SLOTS
    // The word taken goes to the first free slot, which is slot 0 when the
    // line consumes in the same cycle.
    assign slot_enable[0] = consume || (take_word && !kept[0]);
    assign slot_enable[1] = take_word && kept[0];

    assign slot_next[0] = (take_word && !kept[0]) ? head_word : slot_q[1];
    assign slot_next[1] = head_word;

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      for (genvar slice = 0; slice < 2; slice++) begin : g_slice
        logic slot_clk;

        clock_gate u_gate (
          .clk         (tx_clk),
          .enable      (slot_enable[slot]),
          .rst_n       (1'b1),
          .test_enable (scan_en),
          .gated_clk   (slot_clk)
        );

        logic [7:0] word_q;

        always_ff @(posedge slot_clk) begin
          word_q <= slot_next[slot][8*slice +: 8];
        end

        assign slot_q[slot][8*slice +: 8] = word_q;
      end
    end

    // LINE POSITION
    assign line_enable = out_take[region];
    assign left_next   = (active_q ? left_q : length_q) - 11'd1;

    for (genvar slice = 0; slice < 2; slice++) begin : g_line
      clock_gate u_gate (
        .clk         (tx_clk),
        .enable      (line_enable),
        .rst_n       (tx_rst_n),
        .test_enable (scan_en),
        .gated_clk   (line_clk[slice])
      );
    end

    always_ff @(posedge line_clk[0] or negedge tx_rst_n) begin
      if (!tx_rst_n) begin
        left_q[7:0] <= '0;
      end else begin
        left_q[7:0] <= left_next[7:0];
      end
    end

    always_ff @(posedge line_clk[1] or negedge tx_rst_n) begin
      if (!tx_rst_n) begin
        active_q     <= 1'b0;
        left_q[10:8] <= '0;
        high_q       <= 1'b0;
      end else begin
        active_q     <= !dry && !last_byte;
        left_q[10:8] <= left_next[10:8];
        high_q       <= !dry && !last_byte && !high_q;
      end
    end

    // DESCRIPTOR
    assign descriptor_enable = take_descriptor && stage_run[region] && !(out_take[region] && !active_q);

    for (genvar slice = 0; slice < 3; slice++) begin : g_descriptor
      clock_gate u_gate (
        .clk         (tx_clk),
        .enable      (descriptor_enable),
        .rst_n       (tx_rst_n),
        .test_enable (scan_en),
        .gated_clk   (descriptor_clk[slice])
      );
    end

    always_ff @(posedge descriptor_clk[0] or negedge tx_rst_n) begin
      if (!tx_rst_n) begin
        length_q[7:0] <= '0;
      end else begin
        length_q[7:0] <= head_word[7:0];
      end
    end

    always_ff @(posedge descriptor_clk[1] or negedge tx_rst_n) begin
      if (!tx_rst_n) begin
        length_q[10:8] <= '0;
        class_q        <= SC_C;
      end else begin
        length_q[10:8] <= head_word[10:8];
        class_q        <= head_word[15:14];
      end
    end

    always_ff @(posedge descriptor_clk[2] or negedge tx_rst_n) begin
      if (!tx_rst_n) begin
        need_q <= '0;
      end else begin
        need_q <= (head_word[10:0] >= 11'(2 * START_WORDS)) ? 4'(START_WORDS) : 4'((head_word[10:0] + 11'd1) >> 1);
      end
    end

    always_ff @(posedge tx_clk or negedge tx_rst_n) begin
      if (!tx_rst_n) begin
        next_q   <= 1'b0;
        count_q  <= '0;
        skip_q   <= 1'b0;
      end else begin
        count_q <= flush ? 2'd0 : kept + 2'(take_word);

        if (out_take[region] && !active_q) begin
          next_q <= 1'b0;
        end else if (!stage_run[region] || stop) begin
          next_q <= 1'b0;
        end else if (take_descriptor) begin
          next_q <= 1'b1;
        end

        if (out_take[region] && dry) begin
          skip_q <= 1'b1;
        end else if (drop_descriptor) begin
          skip_q <= 1'b1;
        end else if (take_descriptor) begin
          skip_q <= 1'b0;
        end
      end
    end

    // FREED ENTRIES, tx side
    // Counts wait here while the return crossing is still coming up, and are
    // dropped only with the staging link that freed them.
    assign freed_change[region] = stage_run[region] ? stage_pop[region] : (freed_q[region] != '0);

    clock_gate u_gate_freed (
      .clk         (tx_clk),
      .enable      (freed_enable),
      .rst_n       (tx_rst_n),
      .test_enable (scan_en),
      .gated_clk   (freed_clk)
    );

    always_ff @(posedge freed_clk or negedge tx_rst_n) begin
      if (!tx_rst_n) begin
        freed_q[region] <= '0;
      end else if (!stage_run[region]) begin
        freed_q[region] <= '0;
      end else begin
        freed_q[region] <= (return_push ? 5'd0 : freed_q[region]) + 5'(stage_pop[region]);
      end
    end

  end

  assign freed_enable = return_push || (freed_change != '0);

  // CREDIT RETURN CROSSING
  // Freed entries travel back as counts, so that a crossing that is busy
  // never loses a credit.
  assign return_push = return_ready && (freed_q != '0);

  async_fifo #(.WIDTH(REGIONS*5), .DEPTH_LOG2(2)) u_return (
    .wr_clk   (tx_clk),
    .wr_rst_n (tx_rst_n),
    .wr_valid (return_push),
    .wr_ready (return_ready),
    .wr_data  (freed_q),
    .wr_run   (unused_return_wr_run),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_valid (return_valid),
    .rd_pop   (return_valid),
    .rd_data  (return_data),
    .rd_count (unused_return_count),
    .rd_run   (return_run),
    .scan_en  (scan_en)
  );

  // CREDIT PULSES, core side
  // The top starts from zero credits after any reset of this partition. Each
  // region's initial credits are granted once its staging link runs on the
  // core side, because a word written before that is not taken. While the
  // link is down nothing is granted and owed counts are dropped. The link
  // sees a transmit reset only some core clocks late, so from the reset's
  // first edge until its synchronized release nothing is given either, and
  // returns already in flight are dropped.
  for (genvar region = 0; region < REGIONS; region++) begin : g_credit
    logic link_rise;
    logic give_grant;
    logic give_owed;
    logic grant_clk;
    logic owed_clk;

    assign link_rise  = stage_wr_run[region] && !was_run_q[region];
    assign give_grant = tx_reset_core_n && (grant_q[region] != '0);
    assign give_owed  = tx_reset_core_n && !give_grant && (owed_q[region] != '0);

    assign grant_change[region] = stage_wr_run[region] ? (link_rise || give_grant) : (grant_q[region] != '0);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        was_run_q[region] <= 1'b0;
        credit_q[region]  <= 1'b0;
      end else begin
        was_run_q[region] <= stage_wr_run[region];
        credit_q[region]  <= stage_wr_run[region] && (give_grant || give_owed);
      end
    end

    clock_gate u_gate_grant (
      .clk         (core_clk),
      .enable      (grant_enable),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (grant_clk)
    );

    always_ff @(posedge grant_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        grant_q[region] <= '0;
      end else if (!stage_wr_run[region]) begin
        grant_q[region] <= '0;
      end else if (link_rise) begin
        grant_q[region] <= 5'(CREDITS);
      end else begin
        grant_q[region] <= grant_q[region] - 5'(give_grant);
      end
    end

    clock_gate u_gate_owed (
      .clk         (core_clk),
      .enable      (owed_enable),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (owed_clk)
    );

    always_ff @(posedge owed_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        owed_q[region] <= '0;
      end else if (!stage_wr_run[region] || !return_run || !tx_reset_core_n) begin
        owed_q[region] <= '0;
      end else begin
        owed_q[region] <= owed_q[region] - 6'(give_owed)
                          + (return_valid ? 6'(return_data[5*region +: 5]) : 6'd0);
      end
    end
  end

  // CREDIT GATES
  // Owed counts move only with a return or while one of them is not zero.
  assign grant_enable = (grant_change != '0);
  assign owed_enable  = return_valid || (owed_q != '0);

  assign add_credit = credit_q;

endmodule
