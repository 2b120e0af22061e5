# ============================================================================
# grt_probe.tcl : timing probe of the top's global route
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "=== $corner hold from s_axis_tdata\[230\]"
  report_checks -from [get_ports {s_axis_tdata[230]}] -path_delay min -corner $corner -format end
  report_checks -from [get_ports {s_axis_tdata[230]}] -path_delay max -corner $corner -format end
}
puts "=== fast hold to write_data[230], full"
report_checks -to [get_pins {u_ingress/write_data[230]$_DFF_P_/D}] -path_delay min -corner fast -fields {slew cap} -digits 1
puts "=== slow setup endpoints"
report_checks -path_delay max -corner slow -group_path_count 40 -format end
