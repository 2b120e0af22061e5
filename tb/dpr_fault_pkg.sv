// ============================================================================
// dpr_fault_pkg.sv : macro fault injection settings for the testbench
// ============================================================================

package dpr_fault_pkg;

  // Target macro, given as the dot-separated names on its RTL instance path
  // (for example u_part2.g_bank[1].u_bank.u_macro); an empty string injects
  // nothing
  string stuck_macro = "";
  int    stuck_bit   = 0;

  // Stuck-at fault on the read data, in every word or in stuck_word alone
  bit    stuck_value = 1'b1;
  int    stuck_word  = -1;

  // Coupling fault, used instead of the stuck-at fault when coupling_word is
  // 0 or more. A write to coupling_word also copies its stuck_bit into the
  // same bit of stuck_word.
  int    coupling_word = -1;

  // A macro is the target when each name of stuck_macro appears in its
  // instance path, in order. Synthesized and flattened netlists rename the
  // instances along the path (u_g_bank[1].u_bank.u_macro, or one escaped
  // name with slashes), so an exact suffix would only match the RTL.
  function automatic bit is_target(string path);
    string names [$];
    string name;
    int    position;
    bit    found;

    if (stuck_macro.len() == 0)
      return 1'b0;

    name = "";
    for (int index = 0; index < stuck_macro.len(); index++) begin
      if (stuck_macro[index] == ".") begin
        names.push_back(name);
        name = "";
      end else begin
        name = {name, string'(stuck_macro[index])};
      end
    end
    names.push_back(name);

    position = 0;
    foreach (names[entry]) begin
      found = 1'b0;
      for (int start = position; start + names[entry].len() <= path.len(); start++) begin
        if (path.substr(start, start + names[entry].len() - 1) == names[entry]) begin
          position = start + names[entry].len();
          found    = 1'b1;
          break;
        end
      end
      if (!found)
        return 1'b0;
    end
    return 1'b1;
  endfunction

endpackage
