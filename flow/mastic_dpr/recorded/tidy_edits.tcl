# ----------------------------------------------------------------------------
# Kept as it stood at commit d9c0461 in flow/mastic_dpr/, with this header added.
# It names cells, nets and pins of one layout (runs/close_route.rst) and runs only at the
# commit that flow/mastic_dpr/recorded/README.rst names; make and CI do not
# read it.
# ----------------------------------------------------------------------------
# ============================================================================
# tidy_edits.tcl : explicit edits of the top's repair round "tidy"
# ============================================================================

# Sourced by repair_eco.tcl (REPAIR_ECO_EDITS) on the database of round
# "close", after the parasitics are read and before the repairs. What the
# close round left in its whole signoff run (runs/close_route.rst 3 and 4):
#
# 1. Two M3 spacing markers, each between a scan-enable wire and the M3
#    pad of a VSS via stack (M2 rail to M7 strap), the class that
#    eco5_edits.tcl mended on the earlier layout. In both, the register in
#    the row below the rail has its SE pin's strip (0.211 to 1.229 um from
#    its west edge, at the top of a flipped row) under the stack's column:
#      g_buffer[2].u_regfile/read_data[20]  at x 37.476, stack 38.338-38.882
#      g_lane[0].u_queue/g_entry[19].value[32] at x 297.378, stack 297.538-298.082
#    Each is moved east, into the first free gap of its own row in which the
#    strip clears the stack's column (x of the cell >= the stack's east edge
#    - 0.211 um), within 20 um; its nets are routed again as the round's
#    changed cells.
# 2. Two pins over the 320 ps slew limit at SS in the sign-off run
#    (hold20711/A at 339 ps, place8557/Y at 327.7 ps): the driver of their
#    net (one net, driven by place8557) goes one drive step up (the flow's extraction read the second at
#    or under the limit, so the round's own resize pass would not see it).
# 3. close_margins.tcl, the hold margin at the partitions' inputs, as in
#    the close round, so that the boundary does not lose what that round
#    gave it.

source [file join [file dirname [info script]] close_margins.tcl]

set tidy_block [ord::get_db_block]
set tidy_dbu [$tidy_block getDbUnitsPerMicron]

proc tidy_move_east {name min_x_um} {
  global tidy_block tidy_dbu
  set inst [$tidy_block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 995 "tidy_edits: instance $name not found"
  }
  lassign [$inst getLocation] x y
  set w [[$inst getMaster] getWidth]
  set h [[$inst getMaster] getHeight]
  set site 0
  foreach row [$tidy_block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $w} {
      set site [[$row getSite] getWidth]
      set row_x [$box xMin]
      set row_end [$box xMax]
    }
  }
  if {$site == 0} {
    utl::error FLW 996 "tidy_edits: no row holds $name"
  }
  set reach [expr {$x + 20 * $tidy_dbu}]
  set taken {}
  foreach other [$tidy_block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set box [$other getBBox]
    if {[$box yMax] > $y && [$box yMin] < $y + $h && [$box xMax] > $x && [$box xMin] < $reach + $w} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set start [expr {max($x + $site, round($min_x_um * $tidy_dbu))}]
  set start [expr {$row_x + int(ceil(double($start - $row_x) / $site)) * $site}]
  set new ""
  while {$start <= $reach && $start + $w <= $row_end} {
    set clash ""
    foreach span $taken {
      lassign $span a b
      if {$b > $start && $a < $start + $w} {
        set clash $b
        break
      }
    }
    if {$clash eq ""} {
      set new $start
      break
    }
    set start [expr {$row_x + int(ceil(double($clash - $row_x) / $site)) * $site}]
  }
  if {$new eq ""} {
    utl::error FLW 997 "tidy_edits: no free gap within 20 um east of $name"
  }
  $inst setLocation $new $y
  $inst setPlacementStatus PLACED
  utl::info FLW 998 [format "tidy_edits: %s moved from (%.3f, %.3f) to (%.3f, %.3f) um" $name \
    [expr {double($x) / $tidy_dbu}] [expr {double($y) / $tidy_dbu}] \
    [expr {double($new) / $tidy_dbu}] [expr {double($y) / $tidy_dbu}]]
}

# The SE strip starts 0.211 um from the cell's west edge
tidy_move_east {g_buffer\[2\].u_regfile/read_data\[20\]$_DFFE_PP_} [expr {38.882 - 0.211}]
tidy_move_east {g_lane\[0\].u_queue/g_entry\[19\].value\[32\]$_DFF_P_} [expr {298.082 - 0.211}]

# Drivers of the two nets over the slew limit, one step up
proc tidy_driver_of {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    utl::error FLW 999 "tidy_edits: pin $pin_name not found"
  }
  foreach p [get_pins -quiet -of_objects [$pin net]] {
    if {[get_property $p direction] eq "output"} {
      return [$p instance]
    }
  }
  utl::error FLW 999 "tidy_edits: the net of $pin_name has no driving pin"
}
# Both pins may lie on one net: each driver goes up once.
set tidy_drivers {}
foreach pin_name {hold20711/A place8557/Y} {
  set inst [tidy_driver_of $pin_name]
  if {[lsearch -exact $tidy_drivers [get_full_name $inst]] >= 0} {
    utl::info FLW 999 "tidy_edits: [get_full_name $inst] (slew at $pin_name) already sized up"
    continue
  }
  lappend tidy_drivers [get_full_name $inst]
  set cell [get_name [$inst liberty_cell]]
  set next [stronger_cell $cell]
  if {$next eq ""} {
    utl::error FLW 999 "tidy_edits: no stronger cell for [get_full_name $inst] ($cell)"
  }
  replace_cell $inst $next
  utl::info FLW 999 "tidy_edits: resized [get_full_name $inst] $cell -> $next (slew at $pin_name)"
}
