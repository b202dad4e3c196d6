// Shared codes and sizes of the ringlet datapath.
package rpr_pkg;

  // LINE CODES ON rx_ctl, tx_ctl AND INTERNAL BYTE STREAMS
  localparam logic [1:0] CTL_IDLE  = 2'b00;
  localparam logic [1:0] CTL_DATA  = 2'b01;
  localparam logic [1:0] CTL_LAST  = 2'b10;
  localparam logic [1:0] CTL_ABORT = 2'b11;  // last byte, frame aborted

  // FRAME SIZES
  localparam int FRAME_MIN = 24;
  localparam int FRAME_MAX = 1616;
  localparam int LEN_WIDTH = 11;
  localparam int HDR_BYTES = 18;

  // HEADER BYTE OFFSETS
  localparam int HDR_TTL      = 0;
  localparam int HDR_BRC      = 1;   // base ring control
  localparam int HDR_DA       = 2;   // six bytes, first byte most significant
  localparam int HDR_SA       = 8;
  localparam int HDR_TTL_BASE = 14;
  localparam int HDR_EXT      = 15;
  localparam int HDR_HEC      = 16;  // high byte first

  // BASE RING CONTROL FIELDS
  localparam int BRC_RI     = 7;     // ringlet identifier
  localparam int BRC_FE     = 6;     // fairness eligible
  localparam int BRC_FT_MSB = 5;     // frame type [5:4]
  localparam int BRC_SC_MSB = 3;     // service class [3:2]
  localparam int BRC_WE     = 1;     // wrap eligible
  localparam int BRC_PARITY = 0;

  localparam logic [1:0] FT_IDLE     = 2'd0;
  localparam logic [1:0] FT_CONTROL  = 2'd1;
  localparam logic [1:0] FT_FAIRNESS = 2'd2;
  localparam logic [1:0] FT_DATA     = 2'd3;

  localparam logic [1:0] SC_C  = 2'd0;
  localparam logic [1:0] SC_B  = 2'd1;
  localparam logic [1:0] SC_A1 = 2'd2;
  localparam logic [1:0] SC_A0 = 2'd3;

  // ADD REGIONS, INDEXED BY REGION NUMBER
  localparam int         REGIONS   = 4;
  localparam logic [1:0] REGION_A0 = 2'd0;
  localparam logic [1:0] REGION_A1 = 2'd1;
  localparam logic [1:0] REGION_B  = 2'd2;
  localparam logic [1:0] REGION_C  = 2'd3;

  // HEC: CRC-16, x^16 + x^12 + x^5 + 1, preset to all ones, no final inversion
  localparam logic [15:0] HEC_POLY   = 16'h1021;
  localparam logic [15:0] HEC_PRESET = 16'hFFFF;

  // REGISTER RING PACKETS: six bytes, one a ring clock
  localparam int RR_BYTES = 6;
  localparam logic [1:0] RR_OP_READ     = 2'b01;
  localparam logic [1:0] RR_OP_WRITE    = 2'b10;
  localparam logic [1:0] RR_OP_RESPONSE = 2'b11;
  localparam logic [1:0] RR_ST_OK       = 2'b00;
  localparam logic [1:0] RR_ST_RESET    = 2'b01;  // target domain in reset or not yet loaded
  localparam logic [1:0] RR_ST_TIMEOUT  = 2'b10;
  localparam logic [1:0] RR_ST_NOREG    = 2'b11;  // no such node or register
  localparam int RR_HOPS_TOP = 4;                 // node after the four partitions

  function automatic logic [15:0] hec_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] next;
    next = crc;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (next[15] ^ data[bit_index]) begin
        next = {next[14:0], 1'b0} ^ HEC_POLY;
      end else begin
        next = {next[14:0], 1'b0};
      end
    end
    return next;
  endfunction

endpackage
