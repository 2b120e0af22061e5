# stack_pins.tcl : signal pins' M2 shapes beside a supply stack's M2-to-M3 cut
# Usage: DB=FILE.odb openroad -no_init -exit stack_pins.tcl
# A probe for the run record runs/clear_route.rst, not a project check:
# a pin counts when its M2 shape's centre lies within 0.1 um of the cut's
# centre in y and within 0.06 um of it in x.
# list signal pins' M2 shapes lying next to a power via stack's lowest via
# (M2 -> M3) of the same rail row
set db_file $::env(DB)
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
# collect power vias with bottom layer M2
set vias {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach sw [$net getSWires] {
    foreach sb [$sw getWires] {
      if {![$sb isVia]} continue
      set v [$sb getBlockVia]
      if {$v eq "NULL"} { set tv [$sb getTechVia]; set bl [[$tv getBottomLayer] getName] } else { set bl [[$v getBottomLayer] getName] }
      if {$bl ne "M2"} continue
      lappend vias [list $net_name [$sb xMin] [$sb yMin] [$sb xMax] [$sb yMax]]
    }
  }
}
puts "power M2-M3 vias: [llength $vias]"
# index vias by y (rail)
array set byy {}
foreach v $vias {
  lassign $v n x0 y0 x1 y1
  set yc [expr {int((($y0 + $y1) / 2) / (0.1 * $dbu))}]
  lappend byy($yc) $v
}
proc xf {inst x0 y0 x1 y1} {
  set m [$inst getMaster]
  set w [$m getWidth]; set h [$m getHeight]
  lassign [$inst getLocation] lx ly
  switch [$inst getOrient] {
    R0 { set a $x0; set b $y0; set c $x1; set d $y1 }
    MX { set a $x0; set b [expr {$h - $y1}]; set c $x1; set d [expr {$h - $y0}] }
    MY { set a [expr {$w - $x1}]; set b $y0; set c [expr {$w - $x0}]; set d $y1 }
    R180 { set a [expr {$w - $x1}]; set b [expr {$h - $y1}]; set c [expr {$w - $x0}]; set d [expr {$h - $y0}] }
    default { error "orient [$inst getOrient]" }
  }
  return [list [expr {$lx + $a}] [expr {$ly + $b}] [expr {$lx + $c}] [expr {$ly + $d}]]
}
set margin [expr {int(0.06 * $dbu)}]
set count 0
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m getType] ne "CORE"} continue
  foreach it [$inst getITerms] {
    set mt [$it getMTerm]
    if {[$mt getSigType] ne "SIGNAL"} continue
    foreach mp [$mt getMPins] {
      foreach g [$mp getGeometry] {
        if {[[$g getTechLayer] getName] ne "M2"} continue
        lassign [xf $inst [$g xMin] [$g yMin] [$g xMax] [$g yMax]] px0 py0 px1 py1
        set pk [expr {int((($py0 + $py1) / 2) / (0.1 * $dbu))}]
        foreach yc [list [expr {$pk - 1}] $pk [expr {$pk + 1}]] {
          if {![info exists byy($yc)]} continue
          foreach v $byy($yc) {
            lassign $v n x0 y0 x1 y1
            if {abs(($y0 + $y1)/2 - ($py0 + $py1)/2) <= 0.1 * $dbu && $px1 + $margin > $x0 && $px0 - $margin < $x1} {
              incr count
              puts [format "HIT %s %s %s %s pin x %.3f-%.3f y %.3f-%.3f via %s x %.3f-%.3f y %.3f-%.3f" \
                [$inst getName] [$m getName] [$inst getOrient] [$mt getName] \
                [expr {double($px0)/$dbu}] [expr {double($px1)/$dbu}] [expr {double($py0)/$dbu}] [expr {double($py1)/$dbu}] \
                $n [expr {double($x0)/$dbu}] [expr {double($x1)/$dbu}] [expr {double($y0)/$dbu}] [expr {double($y1)/$dbu}]]
            }
          }
        }
      }
    }
  }
}
puts "hits: $count"
