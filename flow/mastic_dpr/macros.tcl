# ============================================================================
# macros.tcl : partition row and ingress macros of mastic_dpr
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  upvar 1 dbu dbu
  return [expr {$value / double($dbu)}]
}

set core_west  [microns [$core xMin]]
set core_south [microns [$core yMin]]

# ----------------------------------------------------------------------------
# Partition row
# ----------------------------------------------------------------------------

# u_part0 to u_part3 stand west to east on the core's south edge with 5 um
# channels. The channels take hard blockages so that no top cell is placed
# where only M7 can reach it.
set channel 5.0
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpr_partition"} {
    lappend parts [$inst getName]
  }
}
set parts [lsort -dictionary $parts]
if {$parts ne {u_part0 u_part1 u_part2 u_part3}} {
  utl::error FLW 931 "partition instances are {$parts}, not u_part0 to u_part3"
}

set part_master [[$block findInst u_part0] getMaster]
set part_width  [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]

set x $core_west
foreach name $parts {
  place_macro -macro_name $name -location [list $x $core_south] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x + $part_width + $channel}]
}

# Placement snaps each partition to the grid, so every blockage spans the
# channel as placed.
foreach west [lrange $parts 0 end-1] east [lrange $parts 1 end] {
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] \
    [$east_box xMin] [$west_box yMax]
}

# ----------------------------------------------------------------------------
# Ingress buffer macros
# ----------------------------------------------------------------------------

# The four register files stand upright in one column near the west end of
# the strip, pins facing west to the ingress register between them and the
# s_axis pins. Slot i sits i macros above the strip's south edge.
set ingress_column 20.0
set strip_south [expr {$core_south + $part_height + $channel}]

set regfiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend regfiles [$inst getName]
  }
}
set regfiles [lsort -dictionary $regfiles]
if {[llength $regfiles] != 4} {
  utl::error FLW 932 "expected 4 fakeregfile_128x64 macros, found [llength $regfiles]"
}

set regfile_height 33.6
foreach name $regfiles index {0 1 2 3} {
  set y [expr {$strip_south + $index * $regfile_height}]
  place_macro -macro_name $name -location [list [expr {$core_west + $ingress_column}] $y] \
    -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
}

# Hold buffer room in front of the register file pins
set strip 4.0
foreach name $regfiles {
  set box [[$block findInst $name] getBBox]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - int($strip * $dbu)}] \
    [$box yMin] [$box xMin] [$box yMax]]
  $blockage setSoft
}
