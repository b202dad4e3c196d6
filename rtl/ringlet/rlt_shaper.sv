// Byte credit shaper earning at a committed or at the unreserved rate.
module rlt_shaper #(
  parameter int   RATE_WIDTH = 32,
  parameter logic UNRESERVED = 1'b0    // earn at the line rate less rate
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        loaded,
  input  logic [31:0] rate,            // fraction of the line rate
  input  logic [15:0] low_limit,       // bytes
  input  logic [15:0] high_limit,      // bytes
  input  logic        spend,           // one byte charged this cycle
  output logic        pass,            // credit at or above low_limit

  input  logic        scan_en
);

  // The credit is signed, in units of 2^-FRAC byte, with 18 integer bits so
  // that it holds the high limit and one frame below zero.
  localparam int INT_WIDTH = 18;
  localparam int FRAC      = RATE_WIDTH - INT_WIDTH;
  localparam int SHIFT     = 32 - FRAC;
  localparam int SLICES    = (FRAC + 8) / 8;

  localparam logic signed [INT_WIDTH-1:0] FLOOR_BYTES = -INT_WIDTH'(65536);

  logic signed [INT_WIDTH-1:0] whole_q;      // integer part of the credit
  logic [FRAC-1:0]             part_q;       // fraction of a byte
  logic                        carry_q;      // part_q + earn carries into the bytes
  logic                        pass_q;
  logic                        seen_q;
  logic [FRAC:0]               committed_q;
  logic [FRAC:0]               earn_q;
  logic [FRAC:0]               committed;
  logic [FRAC:0]               earn;
  logic                        earning_enable;
  logic [FRAC-1:0]             part_sum;
  logic [FRAC+1:0]             lookahead;
  logic                        carry_after;
  logic signed [2:0]           step;
  logic signed [INT_WIDTH-1:0] high_bytes;
  logic signed [INT_WIDTH-1:0] low_bytes;
  logic                        limits_sane;
  logic signed [INT_WIDTH-1:0] candidate [4];
  logic [3:0]                  over_high;
  logic [3:0]                  at_low;
  logic [3:0]                  under_floor;
  logic [1:0]                  choice;
  logic signed [INT_WIDTH-1:0] whole_next;
  logic [FRAC-1:0]             part_next;
  logic                        carry_next;

  // EARNING PER CLOCK
  // The committed share is rounded up and the unreserved share is the line
  // less that rounded value, so the two never add up to more than the line.
  // Both are registered, so a rate written by the ring node takes effect two
  // clocks later. They change only with the rate and share one gate enable,
  // true while either differs from its next value.
  assign committed      = (FRAC+1)'(({1'b0, rate} + ((33'd1 << SHIFT) - 33'd1)) >> SHIFT);
  assign earn           = UNRESERVED ? ((FRAC+1)'(1) << FRAC) - committed_q : committed_q;
  assign earning_enable = (committed != committed_q) || (earn != earn_q);

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_committed
    localparam int LOW  = slice * (FRAC + 1) / SLICES;
    localparam int HIGH = (slice + 1) * (FRAC + 1) / SLICES - 1;

    logic committed_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (earning_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (committed_clk)
    );

    always_ff @(posedge committed_clk or negedge rst_n) begin
      if (!rst_n) begin
        committed_q[HIGH:LOW] <= '0;
      end else begin
        committed_q[HIGH:LOW] <= committed[HIGH:LOW];
      end
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_earn
    localparam int LOW  = slice * (FRAC + 1) / SLICES;
    localparam int HIGH = (slice + 1) * (FRAC + 1) / SLICES - 1;

    logic earn_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (earning_enable),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (earn_clk)
    );

    always_ff @(posedge earn_clk or negedge rst_n) begin
      if (!rst_n) begin
        earn_q[HIGH:LOW] <= '0;
      end else begin
        earn_q[HIGH:LOW] <= earn[HIGH:LOW];
      end
    end
  end

  assign high_bytes  = {2'b00, high_limit};
  assign low_bytes   = {2'b00, low_limit};
  assign limits_sane = (high_limit >= low_limit);

  // NEXT CREDIT
  // The fraction sum only yields a carry, so the integer part moves by -1 to
  // +2 bytes a clock. The four outcomes are formed and compared with the
  // limits straight from the registers, and the carry and the byte chosen
  // this cycle only pick one of them.
  assign part_sum = part_q + earn_q[FRAC-1:0];

  // The carry is registered a clock ahead, so no fraction adder lies in front
  // of the choice. The next sum carries when part + 2 * earn reaches 2^FRAC
  // without a carry now, or 2^(FRAC+1) with one. After a rate change one
  // carry can still follow the old rate.
  assign lookahead   = {2'b00, part_q} + {1'b0, earn_q[FRAC-1:0], 1'b0};
  assign carry_after = carry_q ? lookahead[FRAC+1] : (lookahead[FRAC+1] || lookahead[FRAC]);

  for (genvar index = 0; index < 4; index++) begin : g_outcome
    assign candidate[index]   = whole_q + INT_WIDTH'(index - 1);
    assign over_high[index]   = (candidate[index] >= high_bytes);
    assign at_low[index]      = (candidate[index] >= low_bytes);
    assign under_floor[index] = (candidate[index] < FLOOR_BYTES);
  end

  assign step   = 3'(earn_q[FRAC]) + 3'(carry_q) - 3'(spend);
  assign choice = 2'(step + 3'sd1);

  always_comb begin
    whole_next = candidate[choice];
    part_next  = part_sum;
    carry_next = carry_after;
    if (over_high[choice]) begin
      whole_next = high_bytes;
      part_next  = '0;
      carry_next = 1'b0;
    end else if (under_floor[choice]) begin
      whole_next = FLOOR_BYTES;
      part_next  = '0;
      carry_next = 1'b0;
    end
  end

  // CREDIT REGISTER
  // The downstream shaper starts at the low limit so that transit and
  // fairness-eligible traffic may leave at once after a restart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      whole_q <= '0;
      part_q  <= '0;
      carry_q <= 1'b0;
      pass_q  <= 1'b0;
      seen_q  <= 1'b0;
    end else begin
      seen_q <= loaded;
      if (!loaded) begin
        whole_q <= '0;
        part_q  <= '0;
        carry_q <= 1'b0;
        pass_q  <= 1'b0;
      end else if (!seen_q) begin
        whole_q <= UNRESERVED ? low_bytes : '0;
        part_q  <= '0;
        carry_q <= 1'b0;
        pass_q  <= UNRESERVED && limits_sane;
      end else begin
        whole_q <= whole_next;
        part_q  <= part_next;
        carry_q <= carry_next;
        pass_q  <= limits_sane && at_low[choice];
      end
    end
  end

  assign pass = pass_q;

endmodule
