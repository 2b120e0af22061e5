# ============================================================================
# fault_probe.tcl : cells, their pins' nets and the supply shapes within 1.5 um
# of the M3 marker of the tidy round's detailed route, on 6_final.odb;
# a copy of fault_probe.tcl with the marker's place and without the timing
# part. Run through the flow's run target with RUN_SCRIPT and
# PROBE_SDC (the flow SDC). Output excerpt: tidy_fault_probe.txt.
# ============================================================================
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name x y} {m3 314.145 213.816} {
  set px [expr {round($x*$dbu)}]; set py [expr {round($y*$dbu)}]
  puts "probe: marker $name at $x $y"
  foreach inst [$block getInsts] {
    set b [$inst getBBox]
    if {[$b xMin] <= $px+1500 && [$b xMax] >= $px-1500 && [$b yMin] <= $py+300 && [$b yMax] >= $py-300} {
      set m [$inst getMaster]
      if {[$m getType] ne "CORE_SPACER" && ![string match FILL* [$m getName]] && ![string match DECAP* [$m getName]]} {
        puts [format "probe:   inst %s %s (%.3f %.3f)-(%.3f %.3f)" [$inst getName] [$m getName] [expr {[$b xMin]/double($dbu)}] [expr {[$b yMin]/double($dbu)}] [expr {[$b xMax]/double($dbu)}] [expr {[$b yMax]/double($dbu)}]]
        foreach it [$inst getITerms] {
          set n [$it getNet]
          if {$n ne "NULL"} { puts "probe:     [[$it getMTerm] getName] -> [$n getName]" }
        }
      }
    }
  }
  foreach netname {VSS VDD} {
    set net [$block findNet $netname]
    foreach sw [$net getSWires] {
      foreach box [$sw getWires] {
        if {[$box xMin] <= $px+500 && [$box xMax] >= $px-500 && [$box yMin] <= $py+500 && [$box yMax] >= $py-500} {
          set l [$box getTechLayer]
          if {$l eq "NULL"} {set ln via:[$box getTechVia]; catch {set ln via:[[$box getTechVia] getName]}} else {set ln [$l getName]}
          puts [format "probe:   %s %s (%.3f %.3f)-(%.3f %.3f)" $netname $ln [expr {[$box xMin]/double($dbu)}] [expr {[$box yMin]/double($dbu)}] [expr {[$box xMax]/double($dbu)}] [expr {[$box yMax]/double($dbu)}]]
        }
      }
    }
  }
}
