# ============================================================================
# timing_eco.tcl : setup and hold ECO by threshold swaps on a routed database
# ============================================================================

# A threshold swap keeps a cell's outline and pins, so the routing and its
# extraction stay valid and only a new report and GDS are needed. Setup
# misses are mended first, by swaps to the next faster threshold (RVT to LVT
# to SLVT) on the failing paths, each kept only if the total negative setup
# slack falls and hold stays as good as it was or met. Hold misses and paths
# within TIMING_ECO_HOLD_MARGIN ps are then mended by swaps to the next slower
# threshold, each kept only if setup does not get worse where it is missed.
#
# Environment:
#   TIMING_ECO_SDC          the SDC read on the built tree: a mode's SDC, or the
#                           flow SDC, which times the func and shift paths together
#   TIMING_ECO_HOLD_MARGIN  hold paths within this many ps are swapped (ps)
#   TIMING_ECO_SETUP_TARGET setup paths below this slack are swapped (ps),
#                           0 unless set
#   TIMING_ECO_HOLD_ROUNDS  rounds of hold swaps, 8 unless set; each round
#                           swaps at most one cell of a path
#   TIMING_ECO_DRY_RUN      1: report the swaps and write nothing
#   TIMING_ECO_SPEF         SPEF of 6_1_fill.odb, if not the final report's
#
# Where setup or hold is still negative at the end, the database is written
# all the same and the miss is printed as a MISS line; sign-off judges it.
#
# Until the third repair round, the setup rounds compared the total negative
# slack in seconds (sta::total_negative_slack_cmd) against a 1e-3 step and
# took a more negative total for better, so no setup swap was ever kept
# (every setup round of the earlier top rounds logged 0 swaps; the round
# record runs/top_repair3_eco.rst 6 gives the figures). The totals are now
# read in ps through total_negative_slack, and a swap is kept when the total
# rises toward zero.

source $::env(SCRIPTS_DIR)/util.tcl

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_1_fill.odb

# Each corner reads the SPEF on its own, as sign-off does: TIMING_ECO_SPEF
# where an earlier ECO stage extracted the database, else the final report's.
set spef $::env(RESULTS_DIR)/6_final.spef
if {[env_var_exists_and_non_empty TIMING_ECO_SPEF]} {
  set spef $::env(TIMING_ECO_SPEF)
}
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $spef
}

set ::clock_tree_built 1
source $::env(TIMING_ECO_SDC)

set hold_margin  $::env(TIMING_ECO_HOLD_MARGIN)
set setup_target 0.0
if {[info exists ::env(TIMING_ECO_SETUP_TARGET)]} {
  set setup_target $::env(TIMING_ECO_SETUP_TARGET)
}
set dry_run [expr {[info exists ::env(TIMING_ECO_DRY_RUN)] && $::env(TIMING_ECO_DRY_RUN)}]

proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    puts [format "timing_eco: %-6s %-4s setup %8.2f ps  hold %8.2f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}

# Next threshold of a cell in one direction, or "" at the end of the range
proc next_vt_cell {cell direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [get_name $cell] -> base vt]} {
    return ""
  }
  if {$direction eq "faster"} {
    set next [dict get {R L L SL SL {}} $vt]
  } else {
    set next [dict get {SL L L R R {}} $vt]
  }
  if {$next eq ""} {
    return ""
  }
  foreach candidate [get_lib_cells -quiet */$base$next] {
    if {![get_property $candidate dont_use]} {
      return [get_name $candidate]
    }
  }
  return ""
}

# Instances of a path that may be swapped, from the endpoint back to the
# start. Registers, latches and clock gates (all with a CLK pin here), blocks
# and the clock tree's buffers are left alone, since a swap in the tree moves
# the clock of every register below it. Paths are read before any swap of a round, since a
# swap leaves the found paths stale.
proc path_insts {path_end} {
  set insts {}
  set seen {}
  foreach pin [lreverse [[$path_end path] pins]] {
    set inst [$pin instance]
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || [$cell find_liberty_port CLK] ne "NULL"} {
      continue
    }
    set name [get_full_name $inst]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[clock_driver $name]} {
      continue
    }
    lappend insts $inst
  }
  return $insts
}

# Each round takes the 200 worst endpoints and tries the 8 cells of each
# path nearest its end, which bounds a round's run time on a large block.
proc clock_driver {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc round_paths {args} {
  set paths {}
  foreach path_end [find_timing_paths {*}$args -group_path_count 200 -endpoint_path_count 1] {
    lappend paths [lrange [path_insts $path_end] 0 7]
  }
  return $paths
}

report_corners before
set swaps {}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

for {set round 1} {$round <= 12} {incr round} {
  set path_ends [round_paths -path_delay max -slack_max $setup_target]
  if {[llength $path_ends] == 0} {
    break
  }
  set changed 0
  foreach path_end $path_ends {
    foreach inst $path_end {
      set cell [$inst liberty_cell]
      set name [get_full_name $inst]
      set faster [next_vt_cell $cell faster]
      if {$faster eq ""} {
        continue
      }
      set tns_before  [total_negative_slack -max]
      set wns_before  [sta::worst_slack -max]
      set hold_before [sta::worst_slack -min]
      replace_cell $inst $faster
      set tns_after  [total_negative_slack -max]
      set wns_after  [sta::worst_slack -max]
      set hold_after [sta::worst_slack -min]
      # All four in the user's time unit (ps); the total negative slack is
      # zero or negative, so a swap is better when it rises toward zero.
      set better [expr {$tns_after > $tns_before + 1e-3
                        || ($tns_after >= $tns_before && $wns_after > $wns_before + 1e-3)}]
      set hold_ok [expr {$hold_after >= min(0.0, $hold_before)}]
      if {!$better || !$hold_ok} {
        replace_cell $inst [get_name $cell]
        continue
      }
      lappend swaps "setup $name [get_name $cell] $faster"
      incr changed
      break
    }
  }
  puts "timing_eco: setup round $round, [llength $path_ends] endpoints below $setup_target ps, $changed swaps"
  if {$changed == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Each round swaps at most one cell on every path inside the margin, nearest
# the endpoint first, and keeps a swap only if setup stays met or no worse.
set hold_rounds 8
if {[info exists ::env(TIMING_ECO_HOLD_ROUNDS)]} {
  set hold_rounds $::env(TIMING_ECO_HOLD_ROUNDS)
}
for {set round 1} {$round <= $hold_rounds} {incr round} {
  set path_ends [round_paths -path_delay min -slack_max $hold_margin]
  if {[llength $path_ends] == 0} {
    break
  }
  set changed 0
  foreach path_end $path_ends {
    foreach inst $path_end {
      set cell [$inst liberty_cell]
      set name [get_full_name $inst]
      set slower [next_vt_cell $cell slower]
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
      lappend swaps "hold $name [get_name $cell] $slower"
      incr changed
      break
    }
  }
  puts "timing_eco: hold round $round, [llength $path_ends] endpoints inside $hold_margin ps, $changed swaps"
  if {$changed == 0} {
    break
  }
}

foreach swap $swaps {
  puts "timing_eco:   swap $swap"
}
puts "timing_eco: [llength $swaps] swaps"
report_corners after
report_checks -path_delay max -format full_clock_expanded -digits 2
report_checks -path_delay min -format full_clock_expanded -digits 2

if {$dry_run} {
  puts "timing_eco: dry run, nothing written"
  exit 0
}

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
if {$setup < 0 || $hold < 0} {
  puts [format "timing_eco: MISS setup %.2f ps, hold %.2f ps after %d swaps" $setup $hold [llength $swaps]]
}

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
