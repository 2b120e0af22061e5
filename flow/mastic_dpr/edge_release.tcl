# ============================================================================
# edge_release.tcl : port registers released after global placement
# ============================================================================

# The stream port registers were held FIRM at their edges through global
# placement. They are released so that repair may resize them and the
# detailed placer may legalize them with the cells around them.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 944 "$released port registers released"
