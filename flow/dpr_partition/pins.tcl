# ============================================================================
# pins.tcl : north edge pin groups of dpr_partition
# ============================================================================

# Groups follow the data from west to east: the west halo, records into the
# warp lane and its updates out, crossbar updates in, control and scan in the
# middle, the drained pixels and the east halo. Fractions are of the die
# width.

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]

proc north_group {patterns from to} {
  upvar 1 width width
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  set_io_pin_constraint -pin_names $names \
    -region top:[format %.2f [expr {$from * $width}]]-[format %.2f [expr {$to * $width}]]
}

north_group {halo_w_* halo_from_w_*}                      0.02 0.16
north_group {rec_*}                                       0.16 0.34
north_group {upd_out_*}                                   0.34 0.46
north_group {upd_in_* marker_done drain_start}            0.46 0.58
north_group {clk rst_n scan_* cfg_* bist_* idle}          0.58 0.70
north_group {pix_*}                                       0.70 0.84
north_group {halo_e_* halo_from_e_*}                      0.84 0.98
