# ============================================================================
# grt_probe2.tcl : clock paths of an ingress port register
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "=== $corner clock to write_data[230]"
  report_checks -to [get_pins {u_ingress/write_data[230]$_DFF_P_/D}] -path_delay min -corner $corner -format full_clock_expanded -fields {cap slew} -digits 1
}
