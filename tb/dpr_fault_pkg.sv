// ============================================================================
// dpr_fault_pkg.sv : macro fault injection settings for the testbench
// ============================================================================

package dpr_fault_pkg;

  // Target macro, chosen by the end of its instance path; an empty string
  // injects nothing
  string stuck_macro = "";
  int    stuck_bit   = 0;

  // Stuck-at fault on the read data, in every word or in stuck_word alone
  bit    stuck_value = 1'b1;
  int    stuck_word  = -1;

  // Coupling fault, used instead of the stuck-at fault when coupling_word is
  // 0 or more. A write to coupling_word also copies its stuck_bit into the
  // same bit of stuck_word.
  int    coupling_word = -1;

endpackage
