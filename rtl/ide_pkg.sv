// Shared constants of the IDE slice.
package ide_pkg;

  // AES LANES
  localparam int ROUND_UNITS = 4;
  localparam int PASSES = (14 + ROUND_UNITS - 1) / ROUND_UNITS;
  localparam int LANES = 4;
  localparam int LANE_ADDR_W = 7;
  localparam int LANE_TAG_W = 4;

endpackage
