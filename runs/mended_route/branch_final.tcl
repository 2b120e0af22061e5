# ============================================================================
# branch_final.tcl : clock arrival along the long branches, on the final SPEF
# (PROBE_DB=final) or the global route's estimate (PROBE_DB=grt)
# Run through the flow's run target with RUN_SCRIPT and PROBE_SDC (the flow SDC)
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set which $::env(PROBE_DB)
if {$which eq "final"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef }
} else {
  read_db $::env(RESULTS_DIR)/5_1_grt.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
source $::env(PROBE_SDC)
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
proc arr {name corner} {
  set pin [sta::find_pin $name]
  get_property $pin arrival_max_rise
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}
set names {}
foreach inst [$block getInsts] {
  set n [$inst getName]
  if {[regexp {^clk_(port_west|port_east|macro)_(delay|entry|repeater|root)} $n] || $n in {clk_port_west_leaf_0 clk_port_east_leaf_0 clkbuf_regs_0_clk wire10985 wire10984}} {
    lappend names $n
  }
}
foreach n [lsort -dictionary $names] {
  set line "branch_final: $which [format %-28s $n]"
  foreach corner {slow fast} { append line [format " %s %.1f" $corner [arr $n/A $corner]] }
  puts $line
}
foreach n {g_buffer[2].u_regfile/u_macro/rclk g_buffer[2].u_regfile/read_addr_q[3]$_DFF_P_/CLK u_ingress/write_data[158]$_DFF_P_/CLK} {
  set line "branch_final: $which [format %-28s $n]"
  foreach corner {slow fast} { append line [format " %s %.1f" $corner [arr $n $corner]] }
  puts $line
}
foreach corner {slow fast} { puts "branch_final: $which mean $corner [format %.1f [mean_clock_arrival clk $corner]]" }
