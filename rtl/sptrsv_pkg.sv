// ----------------------------------------------------------------------
// sptrsv_pkg.sv
// Shared constants of the triangular-solve engine
// ----------------------------------------------------------------------

package sptrsv_pkg;

  // sizes
  localparam int LANES      = 2;
  localparam int FMA_STAGES = 5;
  localparam int ADD_STAGES = 3;
  localparam int ROWS       = 8192;
  localparam int ROW_W      = 13;
  localparam int TAG_W      = 6;
  localparam int BANKS      = 4;
  localparam int WORD_W     = 11;
  localparam int PARTITIONS = 4;

  // bank request codes
  localparam logic [1:0] REQ_READ  = 2'd0;
  localparam logic [1:0] REQ_WRITE = 2'd1;
  localparam logic [1:0] REQ_ACCUM = 2'd2;

  // panel half-beat kinds
  localparam logic [1:0] PNL_INDEX = 2'd1;
  localparam logic [1:0] PNL_VALUE = 2'd2;

  // dispatch messages, bits [29:28] above the descriptor's first 28 bits
  localparam logic [1:0] DSP_LOAD  = 2'b01;
  localparam logic [1:0] DSP_START = 2'b10;

  // packet types, header bits [3:0]
  localparam logic [3:0] PKT_CONFIG = 4'd1;
  localparam logic [3:0] PKT_RAW    = 4'd2;
  localparam logic [3:0] PKT_DESC   = 4'd3;
  localparam logic [3:0] PKT_RHS    = 4'd4;
  localparam logic [3:0] PKT_PANELS = 4'd5;

  // descriptor fields
  localparam int DESC_FIRST_LSB  = 0;
  localparam int DESC_WIDTH_LSB  = 13;
  localparam int DESC_HEIGHT_LSB = 19;
  localparam int DESC_LEVEL_LSB  = 28;

  // canonical quiet NaN
  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;

endpackage
