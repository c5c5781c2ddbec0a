// Sizes shared by both levels
package fx_pkg;

  // Scan chains of one lane tile and of the top's own logic
  parameter int TILE_SCAN_CHAINS = 16;
  parameter int TOP_SCAN_CHAINS  = 80;
  parameter int LANES            = 8;

endpackage
