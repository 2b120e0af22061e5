# ============================================================================
# clear_stacks.tcl : removes the supply via stacks beside which a detailed
# route left a metal-spacing marker (round "clear")
# ============================================================================

# Run through the ORFS "run" target. Reads RESULTS_DIR/CLEAR_STACKS_IN (the
# last repair round's routed database) and CLEAR_STACKS_DRC (that round's
# detailed-route marker report), writes RESULTS_DIR/6_1_fill.odb and
# RESULTS_DIR/6_1_clear_stacks.txt (generated: what was removed, written
# here).
#
# The class (runs/close_route.rst 5, runs/clear_route.rst): the grid climbs
# from every M2 rail to each M7 strap in a via stack whose M3 pad is 0.52 um
# wide. A register in the flipped row under the rail has its scan-enable
# strip (M2, 0.211 to 1.229 um from its west edge) beside that pad; when the
# strip's free end is crossed by other nets' M3 wires, the router's access
# via on the strip ends 0.014 um from the pad, and its later iterations did
# not move it. The script takes away the stack below the strap at each such
# marker: its M3 to M6 pads and its V2 to V6 cuts. The rail stays joined to
# the strap at its other crossings (16.2 um apart) and no signal wire
# changes, so timing and the wiring are as routed.
#
# Only markers of the class are mended: a spacing marker on M2 to M6
# between one supply net and one signal net whose bounding box lies within
# 0.1 um of a pad of a via stack of that supply net. Every other marker is
# listed and left to the sign-off routing check. A line of the report that
# does not parse, a marker of the class with no stack found, or a stack
# whose shapes do not read as one column below the strap stops the stage.

source $::env(SCRIPTS_DIR)/util.tcl

log_cmd read_db $::env(RESULTS_DIR)/$::env(CLEAR_STACKS_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_path $::env(RESULTS_DIR)/6_1_clear_stacks.txt

proc um {v} {
  global dbu
  return [format %.3f [expr {double($v) / $dbu}]]
}

# ----------------------------------------------------------------------------
# The marker report
# ----------------------------------------------------------------------------

proc read_markers {path} {
  if {![file readable $path]} {
    utl::error FLW 980 "clear_stacks: marker report $path not found"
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
        utl::error FLW 981 "clear_stacks: $path line $n: bbox without a violation type"
      }
      lappend markers [list $type $srcs $x0 $y0 $x1 $y1 $layer]
      set type ""
      set srcs {}
    } else {
      utl::error FLW 982 "clear_stacks: $path line $n does not parse: $line"
    }
  }
  close $fh
  return $markers
}

# ----------------------------------------------------------------------------
# Stacks
# ----------------------------------------------------------------------------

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

# The supply net's pads (short shapes on M3 to M6) that come within
# 0.1 um of the marker
proc pads_near {net layer x0 y0 x1 y1} {
  global dbu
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

# Every shape of the stack whose pad is given: the net's special boxes
# inside the pad's column (0.05 um either side) and row (0.06 um either
# side), on or between M2 and M7, none of them a rail or a strap
proc stack_of {net pad} {
  global dbu stack_layers
  set mx [expr {round(0.05 * $dbu)}]
  set my [expr {round(0.06 * $dbu)}]
  set x0 [expr {[$pad xMin] - $mx}]
  set x1 [expr {[$pad xMax] + $mx}]
  set y0 [expr {[$pad yMin] - $my}]
  set y1 [expr {[$pad yMax] + $my}]
  set shapes {}
  foreach sw [$net getSWires] {
    foreach sb [$sw getWires] {
      if {[$sb xMin] < $x0 || [$sb xMax] > $x1 || [$sb yMin] < $y0 || [$sb yMax] > $y1} {
        continue
      }
      lappend shapes $sb
    }
  }
  # The stack must read as V2 to V6 cuts with pads on M3 to M6 and nothing
  # else: a rail or strap cannot fall inside the window, so anything else
  # means that the window did not find one column.
  set seen {}
  foreach sb $shapes {
    set layers [box_layers $sb]
    if {[$sb isVia]} {
      lassign $layers bottom top
      set ok [expr {[lsearch -exact {M2 M3 M4 M5 M6} $bottom] >= 0 &&
                    [lsearch -exact {M3 M4 M5 M6 M7} $top] >= 0}]
      lappend seen "$bottom-$top"
    } else {
      set ok [expr {[lsearch -exact $stack_layers [lindex $layers 0]] >= 0}]
      lappend seen [lindex $layers 0]
    }
    if {!$ok} {
      utl::error FLW 983 "clear_stacks: shape on [join $layers -] inside the stack window at\
        ([um [$pad xMin]], [um [$pad yMin]]) is not part of a via stack"
    }
  }
  foreach need {M2-M3 M6-M7} {
    if {[lsearch -exact $seen $need] < 0} {
      utl::error FLW 984 "clear_stacks: the stack at ([um [$pad xMin]], [um [$pad yMin]]) has no\
        $need cut; found [lsort $seen]"
    }
  }
  return $shapes
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

set markers [read_markers $::env(CLEAR_STACKS_DRC)]
utl::info FLW 985 "clear_stacks: [llength $markers] marker(s) in $::env(CLEAR_STACKS_DRC)"

set lines {}
lappend lines "# 6_1_clear_stacks.txt: generated by flow/mastic_dpr/clear_stacks.tcl"
lappend lines "# from $::env(CLEAR_STACKS_IN) and [file tail $::env(CLEAR_STACKS_DRC)]"
set removed 0
set mended 0
set left 0
set done_pads {}
foreach marker $markers {
  lassign $marker type srcs mx0 my0 mx1 my1 layer
  set x0 [expr {round($mx0 * $dbu)}]
  set y0 [expr {round($my0 * $dbu)}]
  set x1 [expr {round($mx1 * $dbu)}]
  set y1 [expr {round($my1 * $dbu)}]
  set supply {}
  set signal {}
  foreach src $srcs {
    if {![regexp {^net:(.+)$} $src -> name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 986 "clear_stacks: net $name of a marker not found"
    }
    if {[lsearch -exact {POWER GROUND} [$net getSigType]] >= 0} {
      lappend supply $net
    } else {
      lappend signal $net
    }
  }
  set where "$type on $layer at ($mx0, $my0) - ($mx1, $my1), [join $srcs { }]"
  if {![string match "*Spacing*" $type] || [lsearch -exact $stack_layers $layer] < 0 ||
      [llength $supply] != 1 || [llength $signal] != 1} {
    lappend lines "left   $where: not of the class"
    incr left
    continue
  }
  set net [lindex $supply 0]
  set pads [pads_near $net $layer $x0 $y0 $x1 $y1]
  if {[llength $pads] == 0} {
    utl::error FLW 987 "clear_stacks: no pad of [$net getName] within 0.1 um of $where"
  }
  foreach pad $pads {
    set key "[$net getName] [$pad xMin] [$pad yMin]"
    if {[lsearch -exact $done_pads $key] >= 0} {
      continue
    }
    lappend done_pads $key
    set shapes [stack_of $net $pad]
    set desc {}
    foreach sb $shapes {
      lappend desc "[join [box_layers $sb] -] ([um [$sb xMin]], [um [$sb yMin]]) - ([um [$sb xMax]], [um [$sb yMax]])"
    }
    lappend lines "mended $where: stack of [$net getName] at pad ([um [$pad xMin]], [um [$pad yMin]]) -\
      ([um [$pad xMax]], [um [$pad yMax]]), [llength $shapes] shapes removed"
    foreach d $desc {
      lappend lines "         $d"
    }
    foreach sb $shapes {
      odb::dbSBox_destroy $sb
      incr removed
    }
  }
  incr mended
}
lappend lines "# $mended marker(s) mended, $removed shapes removed, $left marker(s) left"
set fh [open $out_path w]
puts $fh [join $lines "\n"]
close $fh
utl::info FLW 988 "clear_stacks: $mended marker(s) mended, $removed shapes removed, $left left; see $out_path"

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
