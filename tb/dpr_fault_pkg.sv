// ============================================================================
// dpr_fault_pkg.sv : macro fault injection settings for the testbench
// ============================================================================

package dpr_fault_pkg;

  // Stuck-at-1 read bit in the one macro whose instance path ends in
  // stuck_macro; an empty string injects nothing
  string stuck_macro = "";
  int    stuck_bit   = 0;

endpackage
