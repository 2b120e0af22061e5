# ============================================================================
# cts_repair.tcl : constraints and repair on the built tree
# ============================================================================

# Port budgets are measured from the mean arrival of the tree at the
# registers, so the constraints are read again once the tree exists.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)

estimate_parasitics -placement
report_clock_latency -include_internal_latency

# Setup first, then hold with the slow and fast corners loaded. A run that
# sets CTS_SETUP_ONLY leaves hold to a later stage.
set repair_args {}
if {[info exists ::env(CTS_REPAIR_ARGS)]} {
  set repair_args $::env(CTS_REPAIR_ARGS)
}
if {[info exists ::env(CTS_SETUP_ONLY)] && $::env(CTS_SETUP_ONLY)} {
  repair_timing_helper -setup {*}$repair_args
} else {
  repair_timing_helper {*}$repair_args
}

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
utl::info FLW 913 "Placement violations after repair [check_placement -verbose]."
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
