# ============================================================================
# grt_balance.tcl : port column delay stages on routed parasitics
# ============================================================================

# The port columns hang on branches that run some 300 um along the strip,
# and the tree sized their delay stages on placement parasitics. The stages
# are sized again here on a trial global route, ahead of the stage's own
# route and repairs. The repairs and their incremental routes still move the
# west column later (runs/mended_rebuild.rst 4).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set corners $::env(CORNERS)

global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Column offsets
# ----------------------------------------------------------------------------

proc corner_arrival {name corner} {
  set pin [sta::find_pin $name]
  get_property $pin arrival_max_rise
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk $corner]} {
    utl::error FLW 970 "no clk arrival at $name at the $corner corner"
  }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc column_pins {block side} {
  set pins {}
  foreach net [$block getNets] {
    if {![string match "clk_port_${side}_leaf_*" [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc column_offsets {corners pins} {
  set offsets {}
  foreach corner $corners {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [corner_arrival $pin $corner]}]
    }
    dict set offsets $corner [expr {$sum / [llength $pins] - [mean_clock_arrival clk $corner]}]
  }
  return $offsets
}

# ----------------------------------------------------------------------------
# Delay chain
# ----------------------------------------------------------------------------

# The chain is rebuilt on the sites of its first cells, which the tree's
# legalization left free of overlaps, and the trial route is made again.
# Incremental routing is not used, since the repairs that follow then
# stopped on an inconsistent parasitics state (EST-0104).
proc rebuild_chain {block side source loads sites count} {
  foreach inst [$block getInsts] {
    if {[string match "clk_port_${side}_delay_*" [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  set net $source
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $sites [expr {min($k, [llength $sites] - 1)}]] x y
    set name "clk_port_${side}_delay_$k"
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_R] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    set net $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  global_connect
  if {$count > [llength $sites]} {
    detailed_placement
  }
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
}

foreach side {west east} {
  set first [$block findInst "clk_port_${side}_delay_0"]
  set pins  [column_pins $block $side]
  if {$first eq "NULL" || ![llength $pins]} {
    utl::info FLW 971 "$side port column: no delay chain, left as built"
    continue
  }

  set source [[$first findITerm A] getNet]
  set sites {}
  set count 0
  while {[set inst [$block findInst "clk_port_${side}_delay_$count"]] ne "NULL"} {
    lappend sites [$inst getLocation]
    set last $inst
    incr count
  }
  set loads {}
  foreach iterm [[[$last findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }

  set before [column_offsets $corners $pins]
  set trial  [expr {max(0, $count - 4)}]
  rebuild_chain $block $side $source $loads $sites $trial
  set at_trial [column_offsets $corners $pins]

  # Offsets are linear in the stage count, so two counts give the best one
  set best ""
  for {set stages 0} {$stages <= 40} {incr stages} {
    set worst 0.0
    foreach corner $corners {
      set step [expr {([dict get $before $corner] - [dict get $at_trial $corner]) / double($count - $trial)}]
      set value [expr {[dict get $before $corner] + ($stages - $count) * $step}]
      set worst [expr {max($worst, abs($value))}]
    }
    if {$best eq "" || $worst < $best} {
      set best  $worst
      set found $stages
    }
  }
  rebuild_chain $block $side $source $loads $sites $found
  set after [column_offsets $corners $pins]

  utl::info FLW 972 [format "%s port column: %d delay stages, offsets %s ps; now %d, offsets %s ps" \
    $side $count [join [lmap corner $corners {format "%s %+.1f" $corner [dict get $before $corner]}] ", "] \
    $found [join [lmap corner $corners {format "%s %+.1f" $corner [dict get $after $corner]}] ", "]]
}

# The stage's own route replaces the trial one
estimate_parasitics -placement
