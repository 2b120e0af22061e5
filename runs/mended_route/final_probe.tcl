# ============================================================================
# final_probe.tcl : setup and hold endpoints of 6_final.odb, the final SPEF read
# for each corner; writes each corner's violators to a text file
# Run through the flow's run target with RUN_SCRIPT and PROBE_SDC (the flow SDC)
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(PROBE_SDC)
foreach corner $::env(CORNERS) {
  foreach {kind delay} {hold min setup max} {
    set fn $::env(PROBE_OUT)/final_${corner}_${kind}.txt
    report_checks -path_delay $delay -corner $corner -format end -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -digits 2 > $fn
    set f [open $fn r]; set v [read $f]; close $f
    set n_si 0; set n_d 0; set n_o 0; set worst 0.0; set lines {}
    foreach line [split $v "\n"] {
      if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
        if {[string match */SI $pin]} {incr n_si} elseif {[string match */D $pin]} {incr n_d} else {incr n_o}
        lappend lines "$pin $slack"
      }
    }
    puts "final_probe: $corner $kind violators SI $n_si D $n_d other $n_o"
    foreach l [lrange $lines 0 14] { puts "final_probe: $corner $kind $l" }
  }
}
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap} -digits 2
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap} -digits 2
