# ============================================================================
# macros.tcl : bank placement of dpr_partition
# ============================================================================

# Bank b goes to column b mod 2 and row b div 2 from the south, so that the
# two banks of each merge unit share one column. The west column is mirrored
# (MY) and the east column is upright (R0), which turns every bank's pin edge
# toward the logic between the columns.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  utl::error FLW 921 "expected 4 fakeram_256x64 banks, found [llength $banks]"
}

set bank_width  16.72
set bank_height 42.0

# Banks in a column stand 2.16 um (eight rows) apart. Abutted, the router
# left the lowest read-data pin of the upper bank too close to the lower
# bank's obstruction on M4 (two spacing violations after detailed routing).
set bank_gap    2.16
set core_west   [expr {[$core xMin] / double($dbu)}]
set core_east   [expr {[$core xMax] / double($dbu)}]
set core_south  [expr {[$core yMin] / double($dbu)}]

# Bank positions
foreach name $banks index {0 1 2 3} {
  set column [expr {$index % 2}]
  set row    [expr {$index / 2}]
  set y      [expr {$core_south + $row * ($bank_height + $bank_gap)}]
  if {$column == 0} {
    place_macro -macro_name $name -location [list $core_west $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$core_east - $bank_width}] $y] \
      -orientation R0
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# Hold buffer room
# Each bank input takes about five hold buffers next to its pins. A soft
# blockage keeps the placer's logic out of a strip in front of every pin
# edge, and repair buffers may still go there.
set strip 5.0
foreach name $banks {
  set box [[$block findInst $name] getBBox]
  if {[[$block findInst $name] getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + int($strip * $dbu)}]
  } else {
    set x0 [expr {[$box xMin] - int($strip * $dbu)}]
    set x1 [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
}
