# ============================================================================
# column_probe.tcl : port column clock offsets on global-route parasitics
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

proc corner_arrival {name corner} {
  set pin [sta::find_pin $name]
  get_property $pin arrival_max_rise
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc column_pins {block side} {
  set pins {}
  foreach net [$block getNets] {
    if {![string match "clk_port_${side}_leaf_*" [$net getName]]} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

foreach parasitics {placement global_routing} {
  estimate_parasitics -$parasitics
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    foreach side {west east} {
      set pins [column_pins $block $side]
      set sum 0.0
      set low 1e9
      set high -1e9
      foreach pin $pins {
        set value [corner_arrival $pin $corner]
        set sum [expr {$sum + $value}]
        set low [expr {min($low, $value)}]
        set high [expr {max($high, $value)}]
      }
      puts [format "column_probe: %-14s %-4s %-4s mean %.1f ps, %d registers, column mean %+.1f ps (%+.1f to %+.1f)" \
        $parasitics $corner $side $mean [llength $pins] [expr {$sum / [llength $pins] - $mean}] \
        [expr {$low - $mean}] [expr {$high - $mean}]]
    }
  }
}
