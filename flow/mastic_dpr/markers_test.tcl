# ============================================================================
# markers_test.tcl : test of the marker reader and stack moves
# ============================================================================

# openroad -no_init -exit markers_test.tcl, with MARKERS_TEST_ODB a placed
# database whose grid climbs from the M2 rails in via stacks with M3 pads
# and MARKERS_TEST_DIR a folder for the reports it writes. Exits 1 on the
# first failed case.

source [file join [file dirname [info script]] markers.tcl]

read_db $::env(MARKERS_TEST_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set folder $::env(MARKERS_TEST_DIR)
file mkdir $folder
set failures 0

proc expect {what ok} {
  global failures
  if {$ok} {
    puts "markers_test: pass  $what"
  } else {
    puts "markers_test: FAIL  $what"
    incr failures
  }
}

proc write_report {path text} {
  set fh [open $path w]
  puts -nonewline $fh $text
  close $fh
}

proc marker_text {type srcs x0 y0 x1 y1 layer} {
  return [format "violation type: %s\n\tsrcs: %s\n\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer %s\n" \
            $type $srcs $x0 $y0 $x1 $y1 $layer]
}

# ----------------------------------------------------------------------------
# A cell pin under a VSS stack pad
# ----------------------------------------------------------------------------

set vss [$block findNet VSS]
expect "the block has a VSS net" [expr {$vss ne "NULL"}]
if {$vss eq "NULL"} {
  exit 1
}
set band [expr {round(0.3 * $dbu)}]
set pads {}
foreach sw [$vss getSWires] {
  foreach sb [$sw getWires] {
    if {[$sb isVia] || [[$sb getTechLayer] getName] ne "M3" || [$sb getDX] > 2 * $dbu} {
      continue
    }
    dict lappend pads [expr {([$sb yMin] + [$sb yMax]) / 2 / $band}] $sb
  }
}
set chosen ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" || ![[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach key [list [expr {$y / $band - 1}] [expr {$y / $band}] [expr {$y / $band + 1}]] {
      if {![dict exists $pads $key]} {
        continue
      }
      foreach sb [dict get $pads $key] {
        if {[$pin xMin] < [$sb xMax] && [$pin xMax] > [$sb xMin] &&
            abs($y - ([$sb yMin] + [$sb yMax]) / 2) < 0.15 * $dbu} {
          set chosen [list $sb $iterm]
          break
        }
      }
      if {$chosen ne ""} {
        break
      }
    }
    if {$chosen ne ""} {
      break
    }
  }
  if {$chosen ne ""} {
    break
  }
}
expect "a register pin lies under a VSS stack pad on M3" [expr {$chosen ne ""}]
if {$chosen eq ""} {
  exit 1
}
lassign $chosen pad iterm
set inst [$iterm getInst]
set net [[$iterm getNet] getName]
lassign [$inst getLocation] x0 y0
set pin [$iterm getBBox]
set mx [expr {double([$pad xMax]) / $dbu}]
set my [expr {double([$pad yMin] + [$pad yMax]) / 2 / $dbu}]
puts "markers_test: [$inst getName] pin [[$iterm getMTerm] getName] ($net) under the pad at\
  ([expr {double([$pad xMin]) / $dbu}], [expr {double([$pad yMin]) / $dbu}])"

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# A marker of another class moves nothing
set report $folder/other.rpt
write_report $report [marker_text "Metal Short" "net:VSS net:$net" $mx $my [expr {$mx + 0.014}] [expr {$my + 0.014}] M3]
set moved [move_off_stacks $block [read_markers $report] 20]
expect "a short marker moves no cell" [expr {[llength $moved] == 0}]

# The class: the register leaves the stack's column, on its own row, on a
# site, over no other cell
set report $folder/stack.rpt
write_report $report [marker_text "Metal Spacing" "net:VSS net:$net" $mx $my [expr {$mx + 0.014}] [expr {$my + 0.014}] M3]
set moved [move_off_stacks $block [read_markers $report] 20]
expect "the stack marker moves exactly [$inst getName]" [expr {$moved eq [list [$inst getName]]}]
lassign [$inst getLocation] x1 y1
set pin [$iterm getBBox]
set pitch [[[$block getTech] findLayer M3] getPitch]
expect "the pin stands one M3 pitch clear of the stack's column ([expr {double([$pin xMin]) / $dbu}] to\
  [expr {double([$pin xMax]) / $dbu}] um)" \
  [expr {[$pin xMin] >= [$pad xMax] + $pitch || [$pin xMax] <= [$pad xMin] - $pitch}]
expect "the cell stays on its row" [expr {$y1 == $y0}]
expect "the move is within 20 um" [expr {abs($x1 - $x0) <= 20 * $dbu}]
set overlaps 0
set box [$inst getBBox]
foreach other [$block getInsts] {
  if {$other eq $inst} {
    continue
  }
  set b [$other getBBox]
  if {[$b xMax] > [$box xMin] && [$b xMin] < [$box xMax] && [$b yMax] > [$box yMin] && [$b yMin] < [$box yMax]} {
    incr overlaps
  }
}
expect "the moved cell overlaps no other cell" [expr {$overlaps == 0}]
set row_ok 0
foreach row [$block getRows] {
  set b [$row getBBox]
  if {[$b yMin] == $y1 && [$b xMin] <= $x1 && [$b xMax] >= [$box xMax] &&
      ($x1 - [$b xMin]) % [[$row getSite] getWidth] == 0} {
    set row_ok 1
  }
}
expect "the moved cell sits on a site of a row" $row_ok

# The same report again finds the pin no longer at the marker
set moved [move_off_stacks $block [read_markers $report] 20]
expect "a second pass moves nothing" [expr {[llength $moved] == 0}]

# A report line that does not parse stops the reader
set report $folder/bad.rpt
write_report $report "violation type: Metal Spacing\n\tsrcs: net:VSS net:$net\n\tbbox = (1.0, 2.0) on M3\n"
expect "an unparsed report line stops the reader" [catch {read_markers $report}]
expect "a missing report stops the reader" [catch {read_markers $folder/absent.rpt}]

if {$failures > 0} {
  puts "markers_test: $failures case(s) failed"
  exit 1
}
puts "markers_test: every case passed"
