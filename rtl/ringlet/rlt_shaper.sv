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
  output logic        pass             // credit at or above low_limit
);

  // The credit is signed, in units of 2^-FRAC byte, with 18 integer bits so
  // that it holds the high limit and one frame below zero.
  localparam int INT_WIDTH = 18;
  localparam int FRAC      = RATE_WIDTH - INT_WIDTH;
  localparam int SHIFT     = 32 - FRAC;

  localparam logic signed [INT_WIDTH-1:0] FLOOR_BYTES = -INT_WIDTH'(65536);

  logic signed [INT_WIDTH-1:0] whole_q;      // integer part of the credit
  logic [FRAC-1:0]             part_q;       // fraction of a byte
  logic                        pass_q;
  logic                        seen_q;
  logic [FRAC:0]               committed;
  logic [FRAC:0]               earn;
  logic [FRAC:0]               part_sum;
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

  // EARNING PER CLOCK
  // The committed share is rounded up and the unreserved share is the line
  // less that rounded value, so the two never add up to more than the line.
  assign committed = (FRAC+1)'(({1'b0, rate} + ((33'd1 << SHIFT) - 33'd1)) >> SHIFT);
  assign earn      = UNRESERVED ? ((FRAC+1)'(1) << FRAC) - committed : committed;

  assign high_bytes  = {2'b00, high_limit};
  assign low_bytes   = {2'b00, low_limit};
  assign limits_sane = (high_limit >= low_limit);

  // NEXT CREDIT
  // The fraction sum only yields a carry, so the integer part moves by -1 to
  // +2 bytes a clock. The four outcomes are formed and compared with the
  // limits straight from the registers, and the carry and the byte chosen
  // this cycle only pick one of them. This keeps the update and the pass
  // flag within one tx clock at any RATE_WIDTH.
  assign part_sum = {1'b0, part_q} + {1'b0, earn[FRAC-1:0]};

  for (genvar index = 0; index < 4; index++) begin : g_outcome
    assign candidate[index]   = whole_q + INT_WIDTH'(index - 1);
    assign over_high[index]   = (candidate[index] >= high_bytes);
    assign at_low[index]      = (candidate[index] >= low_bytes);
    assign under_floor[index] = (candidate[index] < FLOOR_BYTES);
  end

  assign step   = 3'(earn[FRAC]) + 3'(part_sum[FRAC]) - 3'(spend);
  assign choice = 2'(step + 3'sd1);

  always_comb begin
    whole_next = candidate[choice];
    part_next  = part_sum[FRAC-1:0];
    if (over_high[choice]) begin
      whole_next = high_bytes;
      part_next  = '0;
    end else if (under_floor[choice]) begin
      whole_next = FLOOR_BYTES;
      part_next  = '0;
    end
  end

  // CREDIT REGISTER
  // The downstream shaper starts at the low limit so that transit and
  // fairness-eligible traffic may leave at once after a restart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      whole_q <= '0;
      part_q  <= '0;
      pass_q  <= 1'b0;
      seen_q  <= 1'b0;
    end else begin
      seen_q <= loaded;
      if (!loaded) begin
        whole_q <= '0;
        part_q  <= '0;
        pass_q  <= 1'b0;
      end else if (!seen_q) begin
        whole_q <= UNRESERVED ? low_bytes : '0;
        part_q  <= '0;
        pass_q  <= UNRESERVED && limits_sane;
      end else begin
        whole_q <= whole_next;
        part_q  <= part_next;
        pass_q  <= limits_sane && at_low[choice];
      end
    end
  end

  assign pass = pass_q;

endmodule
