# ----------------------------------------------------------------------------
# Kept as it stood at commit d9c0461 in flow/mastic_dpr/, with this header added.
# It names cells, nets and pins of one layout (runs/top_repair4_eco.rst) and runs only at the
# commit that flow/mastic_dpr/recorded/README.rst names; make and CI do not
# read it.
# ----------------------------------------------------------------------------
# ============================================================================
# eco5_edits.tcl : explicit edit of the top's fifth repair round
# ============================================================================

# Sourced by repair_eco.tcl (REPAIR_ECO_EDITS) on the fourth repair round's
# routed database. Its detailed route left one marker
# (runs/top_repair4_eco.rst 4): M3 spacing between the scan-enable net
# net11041 and the M3 pad of a VSS via stack (M2 rail to the M7 strap at
# x = 38.34 um) at (38.59 to 38.61, 206.84 to 206.85) um, the same place
# as in the third round, where the router had left it after 15
# iterations. The wire ends there beside the scan-enable pins of
# u_distribution/rec_data[94]$_DFFE_PP_ (just above the rail) and
# g_buffer[0].u_regfile/read_data[41]$_DFFE_PP_ (just below it), which
# both lie under that stack (x 37.90 to 38.94 um); which of the two the
# wire serves was not read from the wire. The first register is moved, so
# that its scan-enable pin leaves the stack's column, into the first free
# gap of its row; its nets are routed again.

set eco5_block [ord::get_db_block]
set eco5_name {u_distribution/rec_data\[94\]$_DFFE_PP_}
set eco5_inst [$eco5_block findInst $eco5_name]
if {$eco5_inst eq "NULL"} {
  utl::error FLW 990 "eco5_edits: instance $eco5_name not found"
}
# The first gap in the register's row, at least 1 um east of where it
# stands, that takes it on the row's sites (the fillers are out by now), so
# that detailed placement leaves it there.
set eco5_dbu [$eco5_block getDbUnitsPerMicron]
lassign [$eco5_inst getLocation] eco5_x eco5_y
set eco5_w [[$eco5_inst getMaster] getWidth]
set eco5_h [[$eco5_inst getMaster] getHeight]
set eco5_site 0
foreach row [$eco5_block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == $eco5_y && [$box xMin] <= $eco5_x && [$box xMax] >= $eco5_x + $eco5_w} {
    set eco5_site [[$row getSite] getWidth]
    set eco5_row_x [$box xMin]
    set eco5_row_end [$box xMax]
  }
}
if {$eco5_site == 0} {
  utl::error FLW 992 "eco5_edits: no row holds $eco5_name"
}
set eco5_taken {}
foreach inst [$eco5_block getInsts] {
  if {$inst eq $eco5_inst} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] > $eco5_y && [$box yMin] < $eco5_y + $eco5_h
      && [$box xMax] > $eco5_x && [$box xMin] < $eco5_x + 20 * $eco5_dbu} {
    lappend eco5_taken [list [$box xMin] [$box xMax]]
  }
}
set eco5_taken [lsort -integer -index 0 $eco5_taken]
set eco5_new ""
set eco5_start [expr {$eco5_x + $eco5_dbu}]
set eco5_start [expr {$eco5_row_x + int(ceil(double($eco5_start - $eco5_row_x) / $eco5_site)) * $eco5_site}]
while {$eco5_start + $eco5_w <= $eco5_x + 20 * $eco5_dbu && $eco5_start + $eco5_w <= $eco5_row_end} {
  set clash ""
  foreach span $eco5_taken {
    lassign $span a b
    if {$b > $eco5_start && $a < $eco5_start + $eco5_w} {
      set clash $b
      break
    }
  }
  if {$clash eq ""} {
    set eco5_new $eco5_start
    break
  }
  set eco5_start [expr {$eco5_row_x + int(ceil(double($clash - $eco5_row_x) / $eco5_site)) * $eco5_site}]
}
if {$eco5_new eq ""} {
  utl::error FLW 993 "eco5_edits: no free gap within 20 um east of $eco5_name"
}
$eco5_inst setLocation $eco5_new $eco5_y
$eco5_inst setPlacementStatus PLACED
utl::info FLW 991 [format "eco5_edits: %s moved from (%.3f, %.3f) to (%.3f, %.3f) um" $eco5_name \
  [expr {double($eco5_x) / $eco5_dbu}] [expr {double($eco5_y) / $eco5_dbu}] \
  [expr {double($eco5_new) / $eco5_dbu}] [expr {double($eco5_y) / $eco5_dbu}]]
