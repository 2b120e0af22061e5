# ============================================================================
# branch_guides.tcl : positions of the branches' first buffers and the
# global-route guides of their nets on 5_1_grt.odb
# ============================================================================
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set block [ord::get_db_block]
foreach n {clk_port_west_entry clk_port_west_repeater_0 clk_port_west_repeater_1 clk_port_west_repeater_2 clk_port_east_entry clk_port_east_repeater_0 clk_port_east_repeater_1} {
  set i [$block findInst $n]
  set b [$i getBBox]
  puts [format "branch_guides: inst %-28s %s at (%.2f, %.2f) %s" $n [[$i getMaster] getName] [expr {[$b xMin]/1000.0}] [expr {[$b yMin]/1000.0}] [$i getPlacementStatus]]
}
foreach n {clk_port_west_entry_net clk_port_west_repeater_0_net clk_port_west_repeater_1_net clk_port_east_entry_net} {
  set net [$block findNet $n]
  foreach g [$net getGuides] {
    set b [$g getBox]
    puts [format "branch_guides: guide %-28s %s (%.2f %.2f) (%.2f %.2f)" $n [[$g getLayer] getName] [expr {[$b xMin]/1000.0}] [expr {[$b yMin]/1000.0}] [expr {[$b xMax]/1000.0}] [expr {[$b yMax]/1000.0}]]
  }
  puts "branch_guides: ndr $n [$net getNonDefaultRule]"
}
