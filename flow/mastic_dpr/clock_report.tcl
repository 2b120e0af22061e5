# ============================================================================
# clock_report.tcl : clock arrivals of one corner
# ============================================================================

# Run with one corner loaded, for example
#   make ... run RUN_SCRIPT=flow/mastic_dpr/clock_report.tcl CORNERS=fast REPORT_ODB=4_cts.odb
# because with several corners in one session a clock's latency can mix them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) 3_place.sdc

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
# Extracted parasitics once the level is finished, and before that the
# flow's own estimates with its clock wire model
if {[string match 6_* $::env(REPORT_ODB)]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source [file join [file dirname [info script]] .. common cts_setup.tcl]
  estimate_parasitics -placement
}

set corner [lindex $::env(CORNERS) 0]
set clk     [mean_clock_arrival clk]
set clk_ctl [mean_clock_arrival clk_ctl]
utl::info FLW 961 [format "%s: clk mean %.1f ps, clk_ctl mean %.1f ps, offset %.1f ps" \
  $corner $clk $clk_ctl [expr {$clk - $clk_ctl}]]

# Port register columns against the registers' mean, with their late
# arrivals, so that both come from the one corner loaded
source [file join [file dirname [info script]] edge_ports.tcl]
set all_late {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
      && [$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
    lappend all_late [get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise]
  }
}
set all_mean [expr {[tcl::mathop::+ {*}$all_late] / [llength $all_late]}]
dict for {side registers} [edge_groups [ord::get_db_block] 8] {
  set late {}
  foreach name [dict keys $registers] {
    lappend late [get_property [sta::find_pin $name/CLK] arrival_max_rise]
  }
  set late [lsort -real $late]
  utl::info FLW 963 [format "%s: %s port registers %d, mean %.1f ps from all registers' mean, spread %.1f to %.1f ps" \
    $corner $side [llength $late] [expr {[tcl::mathop::+ {*}$late] / [llength $late] - $all_mean}] \
    [expr {[lindex $late 0] - $all_mean}] [expr {[lindex $late end] - $all_mean}]]
}

# Partition and macro clock pins against the registers' mean
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk wclk rclk} {
    if {[$inst findITerm $pin] ne "NULL"} {
      set arrival [get_property [sta::find_pin [$inst getName]/$pin] arrival_max_rise]
      utl::info FLW 962 [format "%s: %s/%s at %.1f ps, %.1f ps from the registers' late mean" \
        $corner [$inst getName] $pin $arrival [expr {$arrival - $all_mean}]]
    }
  }
}

report_clock_skew
report_worst_slack -max
report_worst_slack -min
