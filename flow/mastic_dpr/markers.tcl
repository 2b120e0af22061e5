# ============================================================================
# markers.tcl : detailed-route marker report and supply via stacks
# ============================================================================

# Markers as {type srcs x0 y0 x1 y1 layer}, in um. A line that does not
# parse stops the caller.
proc read_markers {path} {
  if {![file readable $path]} {
    utl::error FLW 980 "markers: marker report $path not found"
  }
  set markers {}
  set fh [open $path r]
  set type ""
  set srcs {}
  set n 0
  while {[gets $fh line] >= 0} {
    incr n
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^violation type: (.+)$} $line -> t]} {
      set type [string trim $t]
      set srcs {}
    } elseif {[regexp {^\s+srcs:\s*(.*)$} $line -> s]} {
      set srcs [regexp -all -inline {\S+} $s]
    } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                 $line -> x0 y0 x1 y1 layer]} {
      if {$type eq ""} {
        utl::error FLW 981 "markers: $path line $n: bbox without a violation type"
      }
      lappend markers [list $type $srcs $x0 $y0 $x1 $y1 $layer]
      set type ""
      set srcs {}
    } else {
      utl::error FLW 982 "markers: $path line $n does not parse: $line"
    }
  }
  close $fh
  return $markers
}

# Supply and signal nets named by a marker's sources
proc marker_nets {block srcs} {
  set supply {}
  set signal {}
  foreach src $srcs {
    if {![regexp {^net:(.+)$} $src -> name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 986 "markers: net $name of a marker not found"
    }
    if {[$net getSigType] in {POWER GROUND}} {
      lappend supply $net
    } else {
      lappend signal $net
    }
  }
  return [list $supply $signal]
}

# Layer names of a special box: its layer, or a via's bottom and top layers
proc box_layers {sb} {
  if {![$sb isVia]} {
    return [list [[$sb getTechLayer] getName]]
  }
  set v [$sb getBlockVia]
  if {$v eq "NULL"} {
    set v [$sb getTechVia]
  }
  return [list [[$v getBottomLayer] getName] [[$v getTopLayer] getName]]
}

set stack_layers {M3 M4 M5 M6}

# The supply net's stack pads (shapes under 2 um on M3 to M6) within
# 0.1 um of a box given in dbu
proc pads_near {net layer x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {round(0.1 * $dbu)}]
  set found {}
  foreach sw [$net getSWires] {
    foreach sb [$sw getWires] {
      if {[$sb isVia]} {
        continue
      }
      if {[[$sb getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$sb getDX] > 2 * $dbu || [$sb getDY] > 2 * $dbu} {
        continue
      }
      if {[$sb xMax] + $reach > $x0 && [$sb xMin] - $reach < $x1 &&
          [$sb yMax] + $reach > $y0 && [$sb yMin] - $reach < $y1} {
        lappend found $sb
      }
    }
  }
  return $found
}

# A marker of the stack class: a spacing marker on M3 to M6 between one
# supply net and one signal net, with a pad of the supply net's via stack
# within 0.1 um. Returns {supply signal pads} for one, "" otherwise.
proc stack_marker {block marker} {
  global stack_layers
  lassign $marker type srcs mx0 my0 mx1 my1 layer
  lassign [marker_nets $block $srcs] supply signal
  if {![string match "*Spacing*" $type] || [lsearch -exact $stack_layers $layer] < 0 ||
      [llength $supply] != 1 || [llength $signal] != 1} {
    return ""
  }
  set dbu [$block getDbUnitsPerMicron]
  set pads [pads_near [lindex $supply 0] $layer [expr {round($mx0 * $dbu)}] [expr {round($my0 * $dbu)}] \
              [expr {round($mx1 * $dbu)}] [expr {round($my1 * $dbu)}]]
  if {[llength $pads] == 0} {
    return ""
  }
  return [list [lindex $supply 0] [lindex $signal 0] $pads]
}

# ----------------------------------------------------------------------------
# Cells beside supply via stacks
# ----------------------------------------------------------------------------

proc marker_um {block v} {
  return [format %.3f [expr {double($v) / [$block getDbUnitsPerMicron]}]]
}

# Spans in x of the other cells that overlap the instance's row within reach
proc row_taken {block inst reach} {
  lassign [$inst getLocation] x y
  set w [[$inst getMaster] getWidth]
  set h [[$inst getMaster] getHeight]
  set taken {}
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set box [$other getBBox]
    if {[$box yMax] > $y && [$box yMin] < $y + $h &&
        [$box xMax] > $x - $reach && [$box xMin] < $x + $w + $reach} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  return $taken
}

# The site-aligned x nearest the instance, at or east of east_min or at or
# west of west_max and within reach, where it overlaps no other cell in its
# row; "" if there is none
proc free_row_x {block inst east_min west_max reach} {
  lassign [$inst getLocation] x y
  set w [[$inst getMaster] getWidth]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $w} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    return ""
  }
  set site [[$row getSite] getWidth]
  set row_x [[$row getBBox] xMin]
  set row_end [[$row getBBox] xMax]
  set taken [row_taken $block $inst $reach]
  set east [expr {$row_x + int(ceil(double($east_min - $row_x) / $site)) * $site}]
  set west [expr {$row_x + int(floor(double($west_max - $row_x) / $site)) * $site}]
  set best ""
  foreach first [list $east $west] direction {1 -1} {
    for {set start $first} {abs($start - $x) <= $reach} {incr start [expr {$direction * $site}]} {
      if {$start < $row_x || $start + $w > $row_end} {
        break
      }
      set clash 0
      foreach span $taken {
        lassign $span a b
        if {$b > $start && $a < $start + $w} {
          set clash 1
          break
        }
      }
      if {!$clash} {
        if {$best eq "" || abs($start - $x) < abs($best - $x)} {
          set best $start
        }
        break
      }
    }
  }
  return $best
}

# At each marker of the stack class, the cell whose pin on the signal net
# lies within 0.2 um of the marker is moved along its row, to the nearest
# free place within reach_um in which the pin stands one M3 pitch clear of
# the stack's column, so that its access via cannot land beside the pad.
# A cell with no such place stays and is listed. Returns the moved cells.
proc move_off_stacks {block markers reach_um} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set near [expr {round(0.2 * $dbu)}]
  set pitch [expr {[[[$block getTech] findLayer M3] getPitch]}]
  set moved {}
  set left 0
  foreach marker $markers {
    set class [stack_marker $block $marker]
    if {$class eq ""} {
      continue
    }
    lassign $class supply signal pads
    lassign $marker type srcs mx0 my0 mx1 my1 layer
    set bx0 [expr {round($mx0 * $dbu) - $near}]
    set by0 [expr {round($my0 * $dbu) - $near}]
    set bx1 [expr {round($mx1 * $dbu) + $near}]
    set by1 [expr {round($my1 * $dbu) + $near}]
    set where "[$signal getName] against [$supply getName] at ($mx0, $my0) on $layer"

    # Pin of the signal net at the marker
    set found ""
    foreach iterm [$signal getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMax] >= $bx0 && [$pin xMin] <= $bx1 && [$pin yMax] >= $by0 && [$pin yMin] <= $by1} {
        set found $iterm
        break
      }
    }
    if {$found eq ""} {
      utl::warn FLW 807 "markers: $where: no movable cell pin within 0.2 um; left in place"
      incr left
      continue
    }
    set inst [$found getInst]
    set name [$inst getName]
    if {[lsearch -exact $moved $name] >= 0} {
      continue
    }

    # Stack column from its pads near the marker
    set column_x0 [[lindex $pads 0] xMin]
    set column_x1 [[lindex $pads 0] xMax]
    foreach pad $pads {
      set column_x0 [expr {min($column_x0, [$pad xMin])}]
      set column_x1 [expr {max($column_x1, [$pad xMax])}]
    }
    lassign [$inst getLocation] x y
    set pin [$found getBBox]
    if {[$pin xMin] >= $column_x1 + $pitch || [$pin xMax] <= $column_x0 - $pitch} {
      utl::info FLW 811 "markers: $where: the pin of $name already clears the stack's column; left in place"
      incr left
      continue
    }
    set east_min [expr {$column_x1 + $pitch - ([$pin xMin] - $x)}]
    set west_max [expr {$column_x0 - $pitch - ([$pin xMax] - $x)}]
    set new [free_row_x $block $inst $east_min $west_max $reach]
    if {$new eq ""} {
      utl::warn FLW 808 "markers: $where: no free place within $reach_um um for $name; left in place"
      incr left
      continue
    }
    $inst setLocation $new $y
    lappend moved $name
    utl::info FLW 809 "markers: $name moved from ([marker_um $block $x], [marker_um $block $y]) to\
      ([marker_um $block $new], [marker_um $block $y]) um, pin [[$found getMTerm] getName] clear of the stack at\
      [marker_um $block $column_x0] to [marker_um $block $column_x1] um ($where)"
  }
  utl::info FLW 810 "markers: [llength $moved] cell(s) moved off supply via stacks, $left stack marker(s) left"
  return $moved
}
