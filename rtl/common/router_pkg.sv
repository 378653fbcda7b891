// ------------------------------------------------------------------
// router_pkg.sv   Flit, link and lane constants
// ------------------------------------------------------------------
package router_pkg;

  // flit and link word
  localparam int FLIT_BITS  = 88;
  localparam int CHECK_BITS = 8;
  localparam int WORD_BITS  = 96;
  localparam int AGE_BITS   = 10;
  localparam int DEST_BITS  = 12;

  // flit fields
  localparam int DEST_LSB   = 64;
  localparam int AGE_LSB    = 76;
  localparam int TYPE_LSB   = 86;

  // lanes, in priority order
  localparam int LANES      = 6;
  localparam int LANE_X_NEAR = 0;
  localparam int LANE_X_FAR  = 1;
  localparam int LANE_Y_NEAR = 2;
  localparam int LANE_Y_FAR  = 3;
  localparam int LANE_Z_NEAR = 4;
  localparam int LANE_Z_FAR  = 5;

  // fixed link words
  localparam logic [WORD_BITS-1:0] IDLE_A_WORD = 96'h06A5A5A5_A5A5A5A5_A5A5A5A5;
  localparam logic [WORD_BITS-1:0] IDLE_B_WORD = 96'hF95A5A5A_5A5A5A5A_5A5A5A5A;
  localparam logic [WORD_BITS-1:0] DOWN_WORD   = 96'h1BCCCCCC_33333333_CCCCCCCC;
  localparam logic [CHECK_BITS-1:0] CHECK_INVERT = 8'h3E;

  // age rule
  localparam int AGE_STEADY_LIMIT = 511;
  localparam int AGE_MAX          = 1023;
  localparam logic [47:0] LFSR_SEED = 48'hA5A5_5A5A_C3C3;

endpackage
