// Fredericia-MTI shared constants
package mti_pkg;

  // Tile sizing
  localparam int MAC_UNITS = 2;
  localparam int START_INTERVAL = (MAC_UNITS == 3) ? 16 : 24;

  // Result queue entries per tile, enough for a full-rate tile with fill stalls
  localparam int RESULT_DEPTH = (MAC_UNITS == 3) ? 6 : 4;

  // Array and bus sizes
  localparam int TILES = 8;
  localparam int OPERAND_BITS = 838;
  localparam int BEAT_BITS = 420;
  localparam int RESULT_BITS = 129;

endpackage
