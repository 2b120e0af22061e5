# ----------------------------------------------------------------------------
# Kept as it stood at commit d9c0461 in flow/mastic_dpr/, with this header added.
# It names cells, nets and pins of one layout (runs/top_repair4_eco.rst) and runs only at the
# commit that flow/mastic_dpr/recorded/README.rst names; make and CI do not
# read it.
# ----------------------------------------------------------------------------
# ============================================================================
# eco4_edits.tcl : explicit edits of the top's fourth repair round
# ============================================================================

# Sourced by repair_eco.tcl (REPAIR_ECO_EDITS) on the third repair round's
# routed database, after the extraction is read and before the repairs.
# Each edit answers a miss that the third round's whole sign-off run or the
# flat timing of both levels reported (runs/top_repair3_eco.rst 7 and 8),
# and that the repairs cannot see or cannot mend without new cells:
#
#   1. Slew at FF on the 66 loads of g_lane[2].u_queue/net8524 (20 pins
#      over 0.32 ns, worst 0.340 ns), whose BUFx16f driver no threshold
#      swap mends: the net is split, its western loads moved to a new
#      buffer placed at their centre.
#   2. Flat setup -26.6 ps at SS from u_part0/marker_done to
#      u_core_control.markers_q: the partition's BUFx2 output buffer drives
#      48 um of top wire to the first top buffer, a load that the partition's
#      timing view lumps into its clock-to-output (the view reads the path
#      35.9 ps better). A buffer at the pin drives that wire instead.
#   3. Flat hold at FF under 2 ps at partition input registers (worst
#      -10.0 ps at u_part1/rec_data_q[18]), which the views read better:
#      delay buffers on the top net in front of each partition input pin,
#      one for each 12 ps or so wanted (BUFx2 at FF). The setup slack of
#      every path through those pins at SS is given beside each, read from
#      the flat timing of the third round.
#
# New cells are placed beside their loads and legalized by repair_eco.tcl's
# detailed placement; their nets are routed with the other touched nets.

set eco4_block [ord::get_db_block]

# Centre of an instance pin in microns
proc eco4_pin_xy {iterm} {
  set box [$iterm getBBox]
  set dbu [$::eco4_block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The database escapes brackets in flat names (marker_done\[0\]); a name is
# looked up as given and then with its brackets escaped.
proc eco4_escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco4_net {name} {
  foreach candidate [list $name [eco4_escaped $name]] {
    set net [$::eco4_block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  utl::error FLW 981 "eco4_edits: net $name not found"
}

# The timer's pin of a database pin
proc eco4_sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set pin [sta::find_pin $candidate]
    if {$pin ne "NULL" && $pin ne ""} {
      return $pin
    }
  }
  utl::error FLW 985 "eco4_edits: the timer has no pin $name"
}

# The timer's net of a database net
proc eco4_sta_net {net} {
  set name [$net getName]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set found [sta::find_net $candidate]
    if {$found ne "NULL" && $found ne ""} {
      return $found
    }
  }
  utl::error FLW 986 "eco4_edits: the timer has no net $name"
}

proc eco4_iterm {name} {
  set iterm [$::eco4_block findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 980 "eco4_edits: pin $name not found"
  }
  return $iterm
}

# Point at a distance d (um) from a pin towards another point
proc eco4_toward {from to d} {
  lassign $from x0 y0
  lassign $to x1 y1
  set len [expr {hypot($x1 - $x0, $y1 - $y0)}]
  if {$len < 1e-6} {
    return $from
  }
  set f [expr {min(1.0, $d / $len)}]
  return [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
}

# 1. Split a net: the loads west of the median x go to a new buffer at
# their centre, driven by the net.
proc eco4_split_net {net_name cell buffer_name} {
  set net [eco4_net $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [eco4_pin_xy $iterm] 0] $iterm]
    }
  }
  set loads [lsort -real -index 0 $loads]
  set half [expr {[llength $loads] / 2}]
  set pins {}
  set sx 0.0
  set sy 0.0
  foreach item [lrange $loads 0 [expr {$half - 1}]] {
    set iterm [lindex $item 1]
    lappend pins [eco4_sta_pin $iterm]
    lassign [eco4_pin_xy $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set x [expr {$sx / $half}]
  set y [expr {$sy / $half}]
  utl::info FLW 982 [format "eco4_edits: %s split, %d of %d loads to %s (%s) at (%.2f, %.2f)" \
    $net_name $half [llength $loads] $buffer_name $cell $x $y]
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
}

# 2. A buffer beside a partition output pin, driving the pin's whole net
proc eco4_buffer_output {pin_name cell buffer_name} {
  set iterm [eco4_iterm $pin_name]
  set net [$iterm getNet]
  set far {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      set far [eco4_pin_xy $other]
      break
    }
  }
  set at [eco4_toward [eco4_pin_xy $iterm] $far 2.0]
  utl::info FLW 983 [format "eco4_edits: %s drives %s through %s (%s) at (%.2f, %.2f)" \
    $pin_name [$net getName] $buffer_name $cell {*}$at]
  insert_buffer -buffer_cell $cell -net [eco4_sta_net $net] -location $at \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
}

# 3. Delay buffers in front of the pin of a partition instance on a top
# net: each new buffer goes between the pin and the one before.
proc eco4_delay_input {net_name instance cell count prefix} {
  set net [eco4_net $net_name]
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq $instance} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 987 "eco4_edits: net $net_name reaches [llength $found] pins of $instance, not one"
  }
  set target [lindex $found 0]
  set pin_name "$instance/[[$target getMTerm] getName]"
  for {set k 0} {$k < $count} {incr k} {
    set iterm [eco4_iterm $pin_name]
    set net [$iterm getNet]
    set far {}
    foreach other [$net getITerms] {
      if {$other ne $iterm && [$other isOutputSignal]} {
        set far [eco4_pin_xy $other]
        break
      }
    }
    if {$far eq ""} {
      set far [eco4_pin_xy $iterm]
    }
    set at [eco4_toward [eco4_pin_xy $iterm] $far 2.0]
    utl::info FLW 984 [format "eco4_edits: delay %d of %d in front of %s (net %s): %s_%d (%s) at (%.2f, %.2f)" \
      [expr {$k + 1}] $count $pin_name [$net getName] $prefix $k $cell {*}$at]
    insert_buffer -buffer_cell $cell -load_pins [list [eco4_sta_pin $iterm]] -location $at \
      -buffer_name ${prefix}_$k -net_name ${prefix}_${k}_net
  }
}

# ----------------------------------------------------------------------------
# The edits
# ----------------------------------------------------------------------------

# 1. Slew at FF (runs/top_repair3_eco.rst 7.2)
eco4_split_net {g_lane[2].u_queue/net8524} BUFx12f_ASAP7_75t_R eco4_split_8524

# 2. Flat setup at SS (runs/top_repair3_eco.rst 8)
# The two top buffers on its 265 um route to the AND5 are sized up too.
eco4_buffer_output u_part0/marker_done BUFx6f_ASAP7_75t_SL eco4_marker_done_0
foreach {name cell} {place10510 BUFx6f_ASAP7_75t_SL place10509 BUFx6f_ASAP7_75t_SL} {
  set inst [sta::find_instance $name]
  if {$inst eq "NULL" || $inst eq ""} {
    utl::error FLW 988 "eco4_edits: instance $name not found"
  }
  utl::info FLW 989 "eco4_edits: $name [get_name [$inst liberty_cell]] -> $cell"
  replace_cell $inst $cell
}

# 3. Flat hold at FF (runs/top_repair3_eco.rst 8): the eight partition
# input registers within 1 ps, with their flat hold slack at FF and the
# flat setup slack at SS of the worst path to each. Each top net is the
# last one in front of the partition on the flat hold path.
#                 top net                           into    cell               n  name            FF hold  SS setup
eco4_delay_input  net19241                          u_part1 BUFx2_ASAP7_75t_R  2  eco4_hold_0  ;# -10.0  +581.7 rec_data_q[18]
eco4_delay_input  {rec_data[18]}                    u_part0 BUFx2_ASAP7_75t_R  1  eco4_hold_1  ;#  -4.6  +537.2 rec_data_q[18]
eco4_delay_input  {g_halo[0].u_eastward.out_valid}  u_part1 BUFx2_ASAP7_75t_R  1  eco4_hold_2  ;#  -3.6  +507.6 halo_from_w_valid_q
eco4_delay_input  {g_halo[0].u_eastward.data[0][36]} u_part1 BUFx2_ASAP7_75t_R 1  eco4_hold_3  ;#  -0.3  +515.5 halo_from_w_data_q[4]
eco4_delay_input  net17584                          u_part0 BUFx2_ASAP7_75t_R  1  eco4_hold_4  ;#  -0.1  +543.6 halo_from_e_data_q[24]
eco4_delay_input  {g_halo[0].u_eastward.data[0][32]} u_part1 BUFx2_ASAP7_75t_R 1  eco4_hold_5  ;#  +0.1  +517.9 halo_from_w_data_q[0]
eco4_delay_input  {rec_data[16]}                    u_part0 BUFx2_ASAP7_75t_R  1  eco4_hold_6  ;#  +0.2  +518.2 rec_data_q[16]
eco4_delay_input  net17601                          u_part0 BUFx2_ASAP7_75t_R  1  eco4_hold_7  ;#  +0.6  +540.1 halo_from_e_data_q[10]
