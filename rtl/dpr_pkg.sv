// ============================================================================
// dpr_pkg.sv : constants shared by the partition and the top
// ============================================================================

package dpr_pkg;

  // Partition boundary
  localparam int UPD_IN_CREDITS   = 8;
  localparam int HALO_TOP_FLOPS   = 2;

  // Cycles from a halo output of one regularizer to the neighbour's halo
  // input: partition output flop, two top flops, partition input flop
  localparam int HALO_LINK_CYCLES = HALO_TOP_FLOPS + 2;

  // Warp lane, record in to update out at the lane's own ports
  localparam int WARP_LATENCY     = 21;

  // Regularizer, start to first pixel at its own ports
  localparam int REG_LATENCY      = 25;

  // Configuration words
  localparam int CFG_WORDS        = 10;

endpackage
