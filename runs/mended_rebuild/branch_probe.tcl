# ============================================================================
# branch_probe.tcl : clock arrival along the port columns' branches on
# placement and global-route parasitics, with each net's guide length a layer
# ============================================================================
# Run through the flow's run target: make -f $FLOW_HOME/Makefile
# DESIGN_CONFIG=flow/mastic_dpr/config.mk run RUN_SCRIPT=$PWD/runs/mended_rebuild/branch_probe.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc arr {name corner} {
  set pin [sta::find_pin $name]
  get_property $pin arrival_max_rise
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}
# chain of buffers from the trunk centre to one leaf of each column
proc branch_pins {block side} {
  set out {}
  foreach inst [$block getInsts] {
    set n [$inst getName]
    if {[string match "clk_port_${side}_*" $n] || [string match "clk_port_${side}_leaf_0" $n]} {
      if {[string match "clk_port_${side}_leaf_*" $n] && $n ne "clk_port_${side}_leaf_0"} continue
      set a [$inst findITerm A]
      if {$a eq "NULL"} continue
      lappend out [list $n "$n/A" [[$a getNet] getName]]
    }
  }
  return $out
}
proc guide_layers {net} {
  set d {}
  foreach g [$net getGuides] {
    set l [[$g getLayer] getName]
    set b [$g getBox]
    set len [expr {max([$b dx],[$b dy]) / 1000.0}]
    if {![dict exists $d $l]} { dict set d $l 0.0 }
    dict set d $l [format %.1f [expr {[dict get $d $l] + $len}]]
  }
  return $d
}
set rows {}
foreach side {west east} {
  foreach item [branch_pins $block $side] {
    lassign $item inst pin net
    lappend rows [list $side $inst $pin $net]
  }
}
foreach par {placement global_routing} {
  estimate_parasitics -$par
  foreach corner {slow} {
    set mean [mean_clock_arrival clk $corner]
    puts [format "branch_probe: %s %s mean %.1f" $par $corner $mean]
    foreach r $rows {
      lassign $r side inst pin netname
      set net [$block findNet $netname]
      set gl [guide_layers $net]
      set a [arr $pin $corner]
      set inst_o [$block findInst $inst]
      lassign [[$inst_o getBBox] xMin] x
      puts [format "branch_probe: %s %s %-32s in %.1f  net %s guides %s" $par $side $inst $a $netname $gl]
    }
  }
}
