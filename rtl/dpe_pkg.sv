// Engine-wide sizes
package dpe_pkg;

  // Bytes written by the copy engine per cycle (8 to 16)
  localparam int MATCH_BYTES = 16;

  // Chunk-buffer entries at a slice input, granted as credits
  localparam int IN_DEPTH = 4;

  localparam int SLOTS = 4;
  localparam int SLICES = 4;
  localparam int SLICE_CHAINS = 10;
  localparam int TOP_CHAINS = 26;

endpackage
