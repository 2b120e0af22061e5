# ============================================================================
# hold_eco.tcl : hold ECO by threshold swaps on the routed partition
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

# ----------------------------------------------------------------------------
# Database, libraries and parasitics
# ----------------------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_1_fill.odb

# A threshold swap keeps every cell's outline and pins, so the finished
# routing and its extraction stay valid. Each corner reads the SPEF on its
# own, as sign-off does.
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The functional mode's own SDC, with its driving cells and port budgets
# against the built tree, as sign-off reads it
set ::clock_tree_built 1
source $::env(HOLD_ECO_SDC)

set margin $::env(HOLD_ECO_MARGIN)

proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    puts [format "hold_eco: %-6s %-4s setup %8.2f ps  hold %8.2f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}

report_corners before

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# Next slower threshold of a cell: SLVT to LVT to RVT
proc slower_cell {cell} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [get_name $cell] -> base vt]} {
    return ""
  }
  set next [dict get {SL L L R R {}} $vt]
  if {$next eq ""} {
    return ""
  }
  set candidates [get_lib_cells -quiet */$base$next]
  foreach candidate $candidates {
    if {![get_property $candidate dont_use]} {
      return [get_name $candidate]
    }
  }
  return ""
}

# Each round swaps at most one cell on every path that is inside the margin,
# nearest the endpoint first, and keeps a swap only if setup stays met.
set swaps {}
for {set round 1} {$round <= 8} {incr round} {
  set path_ends [find_timing_paths -path_delay min -slack_max $margin \
                   -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    break
  }
  set touched {}
  set changed 0
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      set cell [$inst liberty_cell]
      # Registers, latches and clock gates all have a CLK pin in this library
      if {$cell eq "NULL" || [$cell find_liberty_port CLK] ne "NULL"} {
        continue
      }
      set name [get_full_name $inst]
      if {[dict exists $touched $name]} {
        continue
      }
      set slower [slower_cell $cell]
      if {$slower eq ""} {
        continue
      }
      set setup_before [sta::worst_slack -max]
      replace_cell $inst $slower
      set setup_after [sta::worst_slack -max]
      if {$setup_after < 0 && $setup_after < $setup_before} {
        replace_cell $inst [get_name $cell]
        continue
      }
      dict set touched $name 1
      lappend swaps "$name [get_name $cell] $slower"
      incr changed
      break
    }
  }
  puts "hold_eco: round $round, [llength $path_ends] endpoints inside $margin ps, $changed swaps"
  if {$changed == 0} {
    break
  }
}

foreach swap $swaps {
  puts "hold_eco:   swap $swap"
}
report_corners after
report_checks -path_delay min -format full_clock_expanded -digits 2

set hold [sta::worst_slack -min]
if {$hold < 0} {
  error "hold_eco: hold is still [format %.2f $hold] ps after [llength $swaps] swaps"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
