// Cuero-RDO constants
package rdo_pkg;

  // Sizing
  localparam int LANES = 8;
  localparam int ENGINES = 4;
  localparam int ORDER_DEPTH = 64;
  localparam int OPS = 4;

  // Words
  localparam int LEVELS = 16;
  localparam int LEVEL_BITS = 12;
  localparam int TAG_BITS = 32;
  localparam int CTX_BITS = 32;
  localparam int ROW_BITS = 128;
  localparam int RATE_BITS = 27;
  localparam int COST_BITS = 11;
  localparam int PROB_BITS = 12;

  // Context update shifts
  localparam int SHIFT_SHORT = 4;
  localparam int SHIFT_LONG_EARLY = 5;
  localparam int SHIFT_LONG = 7;
  localparam int COUNT_EARLY = 32;

  // Price of a bin, round(-log2((i + 0.5) / 64) * 256)
  localparam logic [COST_BITS-1:0] COST [64] = '{
    11'd1792, 11'd1386, 11'd1198, 11'd1073, 11'd980, 11'd906, 11'd845, 11'd792,
    11'd746, 11'd705, 11'd668, 11'd634, 11'd603, 11'd575, 11'd548, 11'd524,
    11'd501, 11'd479, 11'd458, 11'd439, 11'd420, 11'd403, 11'd386, 11'd370,
    11'd355, 11'd340, 11'd326, 11'd312, 11'd299, 11'd286, 11'd274, 11'd262,
    11'd250, 11'd239, 11'd228, 11'd218, 11'd207, 11'd197, 11'd188, 11'd178,
    11'd169, 11'd160, 11'd151, 11'd143, 11'd134, 11'd126, 11'd118, 11'd110,
    11'd102, 11'd95, 11'd87, 11'd80, 11'd73, 11'd66, 11'd59, 11'd53,
    11'd46, 11'd40, 11'd33, 11'd27, 11'd21, 11'd15, 11'd9, 11'd3
  };

endpackage
