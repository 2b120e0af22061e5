# ============================================================================
# boundary_probe.tcl : hold slack at the partitions' inputs of 6_final.odb
# (6_final.spef read for each corner), as read and with the partition's hold
# checks raised by 10% (-early) or its setup checks by 5% (-late); the count
# of inputs below 5 ps with the 10% margin and their worst setup slack.
# Run through the flow's run target with RUN_SCRIPT and PROBE_SDC (the flow
# SDC). Output excerpt: boundary_probe.txt.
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
proc part_inputs {} {
  set pins {}
  foreach p [get_pins -quiet u_part*/*] {
    if {[get_property $p direction] eq "input"} { lappend pins $p }
  }
  return $pins
}
set pins [part_inputs]
puts "probe: [llength $pins] partition input pins"
proc count_hold {pins tag} {
  set n 0; set n0 0; set worst 1e9
  foreach p $pins {
    set s [get_property $p slack_min_fall]
    set r [get_property $p slack_min_rise]
    if {$s eq "INF" || $r eq "INF"} {continue}
    set m [expr {min($s,$r)}]
    if {$m < $worst} {set worst $m}
    if {$m < 15} {incr n}
    if {$m < 0} {incr n0}
  }
  puts "probe: $tag partition inputs hold <15 ps: $n, <0: $n0, worst $worst"
}
report_checks -path_delay min -corner fast -to u_part0/rec_data[6] -format end
count_hold $pins base

set_timing_derate -early 1.10 -cell_check [get_lib_cells */dpr_partition]
report_checks -path_delay min -corner fast -to u_part0/rec_data[6] -format end
count_hold $pins early_check_1.10
set_timing_derate -early 1.0 -cell_check [get_lib_cells */dpr_partition]
set_timing_derate -late 1.05 -cell_check [get_lib_cells */dpr_partition]
report_checks -path_delay min -corner fast -to u_part0/rec_data[6] -format end
count_hold $pins late_check_1.05
set_timing_derate -late 1.0 -cell_check [get_lib_cells */dpr_partition]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */dpr_partition]
set n5 0; set minsetup 1e9
foreach p $pins {
  set h [get_property $p slack_min]
  if {$h eq "INF" || $h >= 5} continue
  incr n5
  set s [get_property $p slack_max]
  if {$s ne "INF" && $s < $minsetup} {set minsetup $s}
}
puts "probe: derate 1.10: $n5 partition inputs below 5 ps of hold; their worst setup slack $minsetup"
