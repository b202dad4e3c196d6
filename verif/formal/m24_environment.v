module environment (
  input clk,
  input rst_n,
  input loaded,
  input xt_valid,
  input gold_xt_pop,
  input xt_first,
  input xt_last,
  input xt_dec,
  input xt_run,
  input [1:0] probe_state_q,
  input [1:0] probe_gate_state_q,
  input [4:0] probe_write_q,
  input [4:0] probe_gate_write_q,
  input [4:0] probe_visible_q,
  input [4:0] probe_gate_visible_q,
  input [4:0] probe_read_q,
  input [4:0] probe_gate_read_q,
  input [4:0] probe_start_q,
  input [4:0] probe_gate_start_q,
  input [0:0] probe_marker_q,
  input [0:0] probe_gate_marker_q,
  input [1:0] probe_class_q,
  input [1:0] probe_gate_class_q,
  input [21:0] probe_hold_q_0,
  input [21:0] probe_gate_hold_q_0,
  input [21:0] probe_hold_q_1,
  input [21:0] probe_gate_hold_q_1,
  input [21:0] probe_hold_q_2,
  input [21:0] probe_gate_hold_q_2,
  input [21:0] probe_hold_q_3,
  input [21:0] probe_gate_hold_q_3,
  input [21:0] probe_hold_q_4,
  input [21:0] probe_gate_hold_q_4,
  input [21:0] probe_hold_q_5,
  input [21:0] probe_gate_hold_q_5,
  input [21:0] probe_hold_q_6,
  input [21:0] probe_gate_hold_q_6,
  input [21:0] probe_hold_q_7,
  input [21:0] probe_gate_hold_q_7,
  input [21:0] probe_hold_q_8,
  input [21:0] probe_gate_hold_q_8,
  input [21:0] probe_hold_q_9,
  input [21:0] probe_gate_hold_q_9,
  input [21:0] probe_hold_q_10,
  input [21:0] probe_gate_hold_q_10,
  input [21:0] probe_hold_q_11,
  input [21:0] probe_gate_hold_q_11,
  input [21:0] probe_hold_q_12,
  input [21:0] probe_gate_hold_q_12,
  input [21:0] probe_hold_q_13,
  input [21:0] probe_gate_hold_q_13,
  input [21:0] probe_hold_q_14,
  input [21:0] probe_gate_hold_q_14,
  input [21:0] probe_hold_q_15,
  input [21:0] probe_gate_hold_q_15
);

  reg between_q = 1'b1;         // no frame started since the link came up or the last entry
  reg clk_q = 1'b0;
  reg popped_q = 1'b0;
  reg popped_last_q = 1'b0;
  wire between;
  reg rst_n_q = 1'b0;
  reg loaded_q = 1'b0;

  // POWER-ON RESET
  always @* if ($initstate) assume (!rst_n);

  // LOADED FLAG
  // The transmit domain's loaded flag is cleared by the same reset as the
  // intake and set only by a finished load, so it never falls in between.
  always @* if (!rst_n) assume (!loaded);
`ifndef DROP_LOADED_RULE
  always @* if (!$initstate && rst_n && rst_n_q && loaded_q) assume (loaded);
`endif

  // TRANSIT FIFO
  // The FIFO offers entries only while its link runs, and its read side is
  // held down by the same transmit reset.
  always @* if (xt_valid) assume (xt_run);
  always @* if (!rst_n) assume (!xt_run);

  // The receive side writes a frame from its first entry on, and a frame cut
  // by a full FIFO ends with an abort entry that is also last. While the link
  // runs, a first entry therefore comes exactly after a last entry, or as the
  // first entry after the link came up.
  // A pop takes the entry that was offered before the clock edge.
`ifdef SINGLE_CLOCK
  assign between = !xt_run ? 1'b1 : popped_q ? popped_last_q : between_q;
`else
  assign between = !xt_run ? 1'b1 : (clk && !clk_q && popped_q) ? popped_last_q : between_q;
`endif
  always @* if (xt_valid) assume (xt_first == between);

  // The decision rides on the entry of header bytes 18 and 19, never on a
  // frame's first entry.
  always @* if (xt_valid && xt_first) assume (!xt_dec);


  // LEMMAS
  // Proved with the outputs, they make the induction close. The two copies
  // are either alike, or the changed copy waits in HEAD where the other is
  // in SKIP, right after a dropped frame, with the write pointer on the
  // dropped frame's first entry and room in the hold buffer. Entries from
  // the read to the write pointer are alike in both copies.
  localparam [1:0] SKIP = 2'd0, HEAD = 2'd1, PASS = 2'd2, DROP = 2'd3;

  wire [4:0] filled  = probe_write_q - probe_read_q;
  wire [4:0] shown   = probe_visible_q - probe_read_q;
  wire [4:0] started = probe_start_q - probe_read_q;
  wire common = probe_write_q == probe_gate_write_q && probe_visible_q == probe_gate_visible_q
             && probe_read_q == probe_gate_read_q && probe_start_q == probe_gate_start_q
             && probe_marker_q == probe_gate_marker_q;
  wire alike    = common && probe_state_q == probe_gate_state_q
               && (probe_class_q == probe_gate_class_q || (probe_state_q == SKIP && !probe_marker_q));
  wire diverged = common && probe_state_q == SKIP && probe_gate_state_q == HEAD
               && probe_start_q == probe_write_q && !probe_marker_q && filled < 5'd16;

  wire [15:0] kept;
  wire [21:0] gold_hold [0:15];
  wire [21:0] gate_hold [0:15];
  assign gold_hold[0] = probe_hold_q_0;   assign gate_hold[0] = probe_gate_hold_q_0;
  assign gold_hold[1] = probe_hold_q_1;   assign gate_hold[1] = probe_gate_hold_q_1;
  assign gold_hold[2] = probe_hold_q_2;   assign gate_hold[2] = probe_gate_hold_q_2;
  assign gold_hold[3] = probe_hold_q_3;   assign gate_hold[3] = probe_gate_hold_q_3;
  assign gold_hold[4] = probe_hold_q_4;   assign gate_hold[4] = probe_gate_hold_q_4;
  assign gold_hold[5] = probe_hold_q_5;   assign gate_hold[5] = probe_gate_hold_q_5;
  assign gold_hold[6] = probe_hold_q_6;   assign gate_hold[6] = probe_gate_hold_q_6;
  assign gold_hold[7] = probe_hold_q_7;   assign gate_hold[7] = probe_gate_hold_q_7;
  assign gold_hold[8] = probe_hold_q_8;   assign gate_hold[8] = probe_gate_hold_q_8;
  assign gold_hold[9] = probe_hold_q_9;   assign gate_hold[9] = probe_gate_hold_q_9;
  assign gold_hold[10] = probe_hold_q_10; assign gate_hold[10] = probe_gate_hold_q_10;
  assign gold_hold[11] = probe_hold_q_11; assign gate_hold[11] = probe_gate_hold_q_11;
  assign gold_hold[12] = probe_hold_q_12; assign gate_hold[12] = probe_gate_hold_q_12;
  assign gold_hold[13] = probe_hold_q_13; assign gate_hold[13] = probe_gate_hold_q_13;
  assign gold_hold[14] = probe_hold_q_14; assign gate_hold[14] = probe_gate_hold_q_14;
  assign gold_hold[15] = probe_hold_q_15; assign gate_hold[15] = probe_gate_hold_q_15;

  genvar slot;
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
      wire [3:0] offset = slot - probe_read_q[3:0];
      assign kept[slot] = ({1'b0, offset} >= filled) || gold_hold[slot] == gate_hold[slot];
    end
  endgenerate

`ifndef NO_LEMMAS
  always @* if (!$initstate && rst_n) begin
    assert (alike || diverged);
    assert (&kept);
    assert (filled <= 5'd16 && shown <= filled);
    assert (probe_visible_q == (probe_state_q == HEAD ? probe_start_q : probe_write_q));
    if (probe_state_q == HEAD || probe_state_q == DROP) assert (started < 5'd16 && started <= filled);
    if (probe_state_q == DROP) assert (probe_start_q == probe_write_q);
    if (probe_marker_q) assert (probe_state_q == SKIP);
    if (probe_state_q != SKIP || probe_gate_state_q != SKIP) assert (loaded);
    if (diverged && xt_run) assert (between);
  end
`endif

  always @($global_clock) begin
    rst_n_q  <= rst_n;
    loaded_q <= loaded;
    clk_q         <= clk;
    popped_q      <= xt_valid && gold_xt_pop;
    popped_last_q <= xt_last;
    between_q     <= between;
  end

endmodule
