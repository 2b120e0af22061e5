# ============================================================================
# pins.tcl : edge pin groups of mastic_dpr
# ============================================================================

# Ingress on the west edge and egress on the east edge, both within the north
# strip so that they meet the top logic rather than a partition. Registers,
# interrupt, clocks, resets and scan take the middle of the north edge.

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set top   [expr {[$die yMax] / double($dbu)}]

set part_height [expr {[[[$block findInst u_part0] getMaster] getHeight] / double($dbu)}]
set strip_south [expr {[[$block getCoreArea] yMin] / double($dbu) + $part_height + 5.0}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

set_io_pin_constraint -pin_names [port_names {s_axis_*}] \
  -region left:[format %.2f $strip_south]-[format %.2f [expr {$top - 2.0}]]
set_io_pin_constraint -pin_names [port_names {m_axis_*}] \
  -region right:[format %.2f $strip_south]-[format %.2f [expr {$top - 2.0}]]
set_io_pin_constraint -pin_names [port_names {s_axil_* irq clk clk_ctl rst_n ctl_rst_n scan_*}] \
  -region top:[format %.2f [expr {0.30 * $width}]]-[format %.2f [expr {0.70 * $width}]]
