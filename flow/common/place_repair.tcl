# ============================================================================
# place_repair.tcl : setup repair after detailed placement
# ============================================================================

# The stock flow repairs timing only after the clock tree. Paths that are
# long in logic are repaired here with ideal clocks, so that the placed
# database shows the timing that the tree starts from.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -verbose

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
utl::info FLW 912 "Placement violations after repair [check_placement -verbose]."

# Repair and legalization add buffers whose supply pins stay on no net until
# the final report, so they are joined to the grid here.
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
