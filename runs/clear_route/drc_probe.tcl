# drc_probe.tcl : the router checker in a 20 um box around the tidy round marker
# Usage: DB=FILE.odb OUT=FILE.rpt openroad -no_init -threads 2 -exit drc_probe.tcl
# A probe for the run record runs/clear_route.rst, not a project check.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[$block getGCellGrid] eq "NULL"} { odb::dbGCellGrid_create $block }
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr {int(13.1 * $dbu / 7)}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
set b [list [expr {int(304*$dbu)}] [expr {int(204*$dbu)}] [expr {int(324*$dbu)}] [expr {int(224*$dbu)}]]
drt::check_drc -box $b -output_file $::env(OUT) -marker_name probe
puts "MARKERS [[$block findMarkerCategory probe] getMarkerCount]"
