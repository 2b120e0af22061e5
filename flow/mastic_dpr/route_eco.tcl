# ============================================================================
# route_eco.tcl : scripted ECO of mastic_dpr on its routed database
# ============================================================================

# Reads 6_1_fill.odb and writes it back, with the wiring kept wherever it is
# not touched. In order:
#
#   1. Net names. A net that bears the name of an instance cannot be written
#      to Verilog and is dropped from the SPEF by name lookup. Such nets are
#      renamed NAME_net (the clock-tree hooks now name new nets so, which
#      leaves nothing to do on a fresh build).
#   2. Power grid. The grid is laid again from pdn.tcl (pdngen -ripup, then
#      pdngen), so that the routed database carries the grid as pdn.tcl now
#      gives it: the ingress macros' M6 straps, and the V6 arrays mended by
#      pdn_vias.tcl. On a fresh build this lays the same grid again.
#      Signal wires that the new grid shapes cut are destroyed and routed
#      again below.
#   3. Timing. The layout is extracted here (OpenRCX, the flow's rules; the
#      route mode reads ROUTE_ECO_SPEF instead), each corner reads the result, and the flow SDC is read on the built tree.
#      repair_design mends slew and capacitance misses, then repair_timing
#      -setup and -hold mend setup misses, then hold misses and paths
#      within ROUTE_ECO_HOLD_MARGIN ps. Before them, the port registers'
#      clock branches are balanced again on the extracted layout (3a).
#      In route mode, register clock pins whose slew is over
#      ROUTE_ECO_CLOCK_SLEW get a clock buffer of their own (3b).
#   4. Routing. Nets of new, moved or resized cells, the nets cut by the new
#      grid and the nets named in the router's last report lose their wires
#      and are routed again by incremental global routing and detailed
#      routing; with ROUTE_ECO_REROUTE=all every other signal net loses its
#      wires too. The database is written before detailed routing
#      (6_1_eco_pre_drt.odb). Fillers are taken out first and put back last.
#   5. Extraction again, written to 6_1_eco_routed.spef for the threshold-swap ECO
#      that follows (timing_eco.tcl).
#
# ROUTE_ECO_MODE selects how much may change:
#   swap   no wire and no cell position changes: steps 1 and 3, the V6
#          arrays mended in place (their metal keeps its outline), the port
#          branches balanced by threshold swaps of their own cells, and with
#          ROUTE_ECO_MACRO_LEAD set the register files' branch too (3c), one
#          extraction (6_1_eco.spef). Hold is left to timing_eco.tcl.
#          Its edits are written to 6_1_eco_edits.tcl and replayed by
#          eco_apply.tcl on the database as routed, because extraction
#          drops the router's patches from the wires (the first swap-mode
#          database lost them all: 34,593 minimum-area and 3,473 corner
#          spacing faults in signoff's routing check, runs/top_eco.rst). The
#          grid is not laid again, so the ingress macros' M6 straps that
#          pdn.tcl now gives stay missing on a database routed before them.
#   route  every step above, on the database that eco_apply.tcl wrote
#          after the swap mode, with the swap mode's SPEF (ROUTE_ECO_SPEF)
#          in place of step 3's extraction; step 5 writes 6_1_eco_routed.spef.
#          Two earlier trials, which extracted here before routing, sent the
#          detailed router from 47,000 violations at 10% of its first pass
#          to 445,000 at 20% and were stopped: the extraction had dropped
#          the router's patches from every wire (runs/top_eco.rst 3.1).
#
# Environment:
#   ROUTE_ECO_MODE         swap or route (above)
#   ROUTE_ECO_SPEF         route mode: SPEF of the database as read
#   ROUTE_ECO_CLOCK_SLEW   route mode: register clock pins over this slew (ps)
#                          get a buffer of their own (3b); unset: none
#   ROUTE_ECO_CLOCK_BUFFER master of those buffers
#   ROUTE_ECO_REROUTE      route mode: all (every signal net routed again on
#                          its guides) or touched (only the nets of step 4)
#   ROUTE_ECO_HOLD_MARGIN  hold margin of repair_timing (ps)
#   ROUTE_ECO_MACRO_LEAD   swap mode: the register files' clock pins are
#                          balanced to this many ps before the registers'
#                          mean (3c); unset: their branch is left as it is
#   ROUTE_ECO_DRT_ITERS    detailed-routing iterations
#   NUM_CORES              threads
#   ROUTE_ECO_GRID_ONLY    1: stop after steps 1 and 2 and write nothing (a trial)

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_1_fill.odb
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set mode  $::env(ROUTE_ECO_MODE)
if {$mode ni {route swap}} {
  utl::error FLW 981 "route_eco: ROUTE_ECO_MODE must be route or swap, not '$mode'"
}
utl::info FLW 982 "route_eco: mode $mode"

# ----------------------------------------------------------------------------
# 1. Net names
# ----------------------------------------------------------------------------

set renamed 0
set renames {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new "${name}_net"
  set n 0
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    set new "${name}_net[incr n]"
  }
  $net rename $new
  lappend ::renames $name $new
  incr renamed
}
utl::info FLW 970 "route_eco: $renamed nets renamed that bore an instance's name"

# ----------------------------------------------------------------------------
# 2. Power grid
# ----------------------------------------------------------------------------

# M6 footprint of the supply nets: straps on M6, and the whole outline of
# each via with a layer on M6 (an over-estimate of its M6 enclosure)
proc supply_boxes {block layer_name} {
  set boxes {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {$via eq "NULL"} {
            continue
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          if {$layer_name ni $layers} {
            continue
          }
        } elseif {[[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort -unique $boxes]
}

# Boxes in buckets of a fixed size, for look-ups near a point
set bucket [expr {int(4.0 * $dbu)}]
proc bucket_boxes {boxes} {
  set buckets {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set i [expr {$x0 / $::bucket}]} {$i <= $x1 / $::bucket} {incr i} {
      for {set j [expr {$y0 / $::bucket}]} {$j <= $y1 / $::bucket} {incr j} {
        dict lappend buckets "$i,$j" $box
      }
    }
  }
  return $buckets
}

proc near_boxes {buckets box halo} {
  lassign $box x0 y0 x1 y1
  set found {}
  for {set i [expr {($x0 - $halo) / $::bucket}]} {$i <= ($x1 + $halo) / $::bucket} {incr i} {
    for {set j [expr {($y0 - $halo) / $::bucket}]} {$j <= ($y1 + $halo) / $::bucket} {incr j} {
      if {[dict exists $buckets "$i,$j"]} {
        lappend found {*}[dict get $buckets "$i,$j"]
      }
    }
  }
  return $found
}

proc overlaps {box boxes halo} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 + $halo && $a0 < $x1 + $halo && $y0 < $b1 + $halo && $b0 < $y1 + $halo} {
      return 1
    }
  }
  return 0
}

proc contained {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$a0 <= $x0 && $b0 <= $y0 && $x1 <= $a1 && $y1 <= $b1} {
      return 1
    }
  }
  return 0
}

if {$mode eq "route"} {
  set m6_before [bucket_boxes [supply_boxes $block M6]]
  source $::env(PDN_TCL)
  log_cmd pdngen -ripup
  log_cmd pdngen
  source [file join [file dirname [info script]] pdn_vias.tcl]
  global_connect

  # Supply shapes on M6 that the old grid did not cover
  set new_m6 {}
  foreach box [supply_boxes $block M6] {
    if {![contained $box [near_boxes $m6_before $box 0]]} {
      lappend new_m6 $box
    }
  }
  utl::info FLW 971 "route_eco: grid laid again, [llength $new_m6] M6 supply shapes outside the old grid's"

  # Signal nets with a wire on M6 (or a via with a layer on it) within 0.1 um
  # of a new M6 supply shape
  set cut_nets {}
  if {[llength $new_m6] > 0} {
    set halo [expr {int(0.1 * $dbu)}]
    set reach [expr {int(5.0 * $dbu)}]
    set new_buckets [bucket_boxes $new_m6]
    set path_itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      # A net's wiring stays near the box of its pins
      set term_box [$net getTermBBox]
      set term [list [$term_box xMin] [$term_box yMin] [$term_box xMax] [$term_box yMax]]
      if {[llength [near_boxes $new_buckets $term $reach]] == 0} {
        continue
      }
      set hit 0
      odb::dbWirePathItr_begin $path_itr $wire
      while {!$hit && [odb::dbWirePathItr_getNextPath $path_itr $path]} {
        while {[odb::dbWirePathItr_getNextShape $path_itr $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          set layers {}
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            if {$via ne "NULL"} {
              set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            }
          } else {
            set layers [list [[$shape getTechLayer] getName]]
          }
          if {"M6" ni $layers} {
            continue
          }
          set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          if {[overlaps $box [near_boxes $new_buckets $box $halo] $halo]} {
            set hit 1
            break
          }
        }
      }
      if {$hit} {
        dict set cut_nets [$net getName] 1
      }
    }
  }
  utl::info FLW 972 "route_eco: [dict size $cut_nets] signal nets cut by the new M6 supply shapes"
} else {
  # No wiring may change: the V6 arrays are mended in place (their metal
  # keeps its outline), and the grid is not laid again.
  source [file join [file dirname [info script]] pdn_vias.tcl]
  set cut_nets {}
}

# Nets named in the router's last report
set report_nets {}
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_report]} {
  set f [open $drc_report r]
  foreach line [split [read $f] "\n"] {
    foreach {- name} [regexp -all -inline {net:([^ ]+)} $line] {
      if {$name ni {VDD VSS}} {
        dict set report_nets $name 1
      }
    }
  }
  close $f
}
utl::info FLW 973 "route_eco: [dict size $report_nets] signal nets named in the router's report"
if {[env_var_equals ROUTE_ECO_GRID_ONLY 1]} {
  utl::info FLW 977 "route_eco: ROUTE_ECO_GRID_ONLY set, stopping before timing; nothing written"
  exit
}

# ----------------------------------------------------------------------------
# 3. Timing
# ----------------------------------------------------------------------------

proc extract_and_read {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 974 [format "route_eco: %-6s %-4s setup %8.2f ps  hold %8.2f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(ROUTE_ECO_SDC)
# In swap mode no wire changes after this, so this extraction is the one
# that the threshold-swap ECO reads.
# In route mode no extraction runs before routing: extraction drops the
# router's patches from every wire, and the detailed router, which starts
# from the whole database, then has tens of thousands of minimum-area and
# corner-spacing faults to mend on nets that the ECO never touched (the two
# stopped trials of runs/top_eco.rst 3.1 extracted here). The SPEF of the
# same wiring, extracted by the swap mode in a session that wrote no
# database, is read instead (ROUTE_ECO_SPEF).
if {$mode eq "route"} {
  if {![env_var_exists_and_non_empty ROUTE_ECO_SPEF] || ![file exists $::env(ROUTE_ECO_SPEF)]} {
    utl::error FLW 989 "route_eco: route mode needs ROUTE_ECO_SPEF, the swap mode's SPEF of this wiring"
  }
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(ROUTE_ECO_SPEF)
  }
} else {
  extract_and_read $::env(RESULTS_DIR)/6_1_eco.spef
}
report_corners before

# ----------------------------------------------------------------------------
# 3a. Port register branches
# ----------------------------------------------------------------------------

# cts_repair.tcl gives the west (ingress) and east (egress) port registers a
# branch of their own with delay stages at the trunk's centre
# (clk_port_SIDE_delay_K), counted on the placement's wire estimates. The
# extracted layout can put the branch's mean far from the registers' mean
# (107 ps late on the west side in the first pass once its clock nets were
# extracted), which both the port budgets and hold at the port registers
# feel. Stages are taken off the end of the chain, or added, one at a time
# while the worst offset over the corners falls; their nets are routed again.
source [file join [file dirname [info script]] edge_ports.tcl]

proc corner_arrival {pin corner} {
  get_property $pin arrival_max_rise
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach clock [dict keys $times] {
    if {[dict exists $times $clock $corner]} {
      return [sta::time_sta_ui [dict get $times $clock $corner]]
    }
  }
  utl::error FLW 978 "no clock arrival at [get_full_name $pin] at the $corner corner"
}

proc pins_mean {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [corner_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set register_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock_pin [$inst findITerm CLK]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
      && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    lappend register_pins [sta::find_pin [$inst getName]/CLK]
  }
}

proc side_offsets {pins} {
  set offsets {}
  foreach corner $::env(CORNERS) {
    dict set offsets $corner [expr {[pins_mean $pins $corner] - [pins_mean $::register_pins $corner]}]
  }
  return $offsets
}

proc worst_offset {offsets} {
  set worst 0.0
  dict for {corner value} $offsets {
    set worst [expr {max($worst, abs($value))}]
  }
  return $worst
}

proc chain_stages {block side} {
  set stages {}
  foreach inst [$block getInsts] {
    if {[regexp "^clk_port_${side}_delay_(\\d+)\$" [$inst getName] -> k]} {
      dict set stages $k $inst
    }
  }
  return [lmap k [lsort -integer [dict keys $stages]] {dict get $stages $k}]
}

proc input_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Takes the last stage out: its loads move to its input net
proc drop_stage {block inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads  [input_iterms $output]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  dict set ::extra_nets [$input getName] 1
}

# Adds a stage after the last one (or at the chain's start net)
proc add_stage {block side last} {
  set output [[$last findITerm Y] getNet]
  set loads  [input_iterms $output]
  set k [expr {[llength [chain_stages $block $side]]}]
  set name "clk_port_${side}_delay_$k"
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [[$last getMaster] getName]] $name]
  lassign [$last getLocation] x y
  $inst setLocation $x [expr {$y + int(2 * [$block getDbUnitsPerMicron])}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $output
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  dict set ::extra_nets [$output getName] 1
  dict set ::extra_nets [$net getName] 1
}

# In swap mode the branch's cells (delay stages first, then the repeaters,
# entry, column root and leaves) go to the next faster threshold one at a
# time while the worst offset over the corners falls; no wire changes.
proc next_vt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> base vt]} {
    return ""
  }
  set next [dict get {R L L SL SL {}} $vt]
  if {$next eq ""} {
    return ""
  }
  return $base$next
}

proc branch_cells {block side} {
  set delays {}
  set others {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "clk_port_${side}_delay_*" $name]} {
      lappend delays $inst
    } elseif {[string match "clk_port_${side}_*" $name]} {
      lappend others $inst
    }
  }
  return [concat [lsort -command {apply {{a b} {string compare [$b getName] [$a getName]}}} $delays] $others]
}

set extra_nets {}
set swapped {}
if {$mode eq "swap"} {
  dict for {side registers} [edge_groups $block 8] {
    set pins [lmap name [dict keys $registers] {sta::find_pin $name/CLK}]
    set offsets [side_offsets $pins]
    set worst [worst_offset $offsets]
    utl::info FLW 979 [format "route_eco: %s port registers: %d, offsets %s ps" $side [llength $pins] \
      [join [lmap corner $::env(CORNERS) {format "%s %.1f" $corner [dict get $offsets $corner]}] ", "]]
    if {[dict get $offsets [lindex $::env(CORNERS) 0]] <= 0} {
      continue
    }
    set count 0
    foreach round {1 2} {
      foreach inst [branch_cells $block $side] {
        set old [[$inst getMaster] getName]
        set new [next_vt_master $inst]
        if {$new eq ""} {
          continue
        }
        replace_cell [get_cells [$inst getName]] $new
        set trial [side_offsets $pins]
        if {[worst_offset $trial] < $worst} {
          set offsets $trial
          set worst [worst_offset $trial]
          incr count
          lappend swapped [$inst getName]
        } else {
          replace_cell [get_cells [$inst getName]] $old
        }
      }
    }
    utl::info FLW 979 [format "route_eco: %s port registers: %d branch cells swapped, offsets %s ps" \
      $side $count [join [lmap corner $::env(CORNERS) {format "%s %.1f" $corner [dict get $offsets $corner]}] ", "]]
  }

  # 3c. Ingress macro branch. cts_repair.tcl sets the register files' clock
  # pins ROUTE_ECO_MACRO_LEAD ps (their view's hold time) before the
  # registers' mean, on placement estimates. On the extracted layout of the
  # mended RTL the register tree came out up to 218 ps earlier than on the
  # global route's estimate and the macro branch about 60 ps, which left the
  # macro pins some 25 ps after the mean and their inputs up to 83 ps short
  # of hold at FF (runs/mended_route.rst 2). The branch's cells (delay
  # stages, entry, repeaters, then the clock gates) go to the next faster
  # threshold one at a time while the worst distance from the lead over the
  # corners falls.
  if {[env_var_exists_and_non_empty ROUTE_ECO_MACRO_LEAD]} {
    set lead $::env(ROUTE_ECO_MACRO_LEAD)
    set macro_pins {}
    set gates {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
      }
      foreach pin_name {rclk wclk} {
        set iterm [$inst findITerm $pin_name]
        lappend macro_pins [sta::find_pin [$inst getName]/$pin_name]
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            dict set gates [[$driver getInst] getName] [$driver getInst]
          }
        }
      }
    }
    if {[llength $macro_pins] == 0 || [dict size $gates] == 0} {
      utl::error FLW 990 "route_eco: no register file clock pins or clock gates found"
    }
    proc macro_distance {offsets lead} {
      set worst 0.0
      dict for {corner value} $offsets {
        set worst [expr {max($worst, abs($value + $lead))}]
      }
      return $worst
    }
    set offsets [side_offsets $macro_pins]
    set worst [macro_distance $offsets $lead]
    utl::info FLW 991 [format "route_eco: register file clock pins: %d, offsets %s ps, aim -%.1f ps" \
      [llength $macro_pins] [join [lmap corner $::env(CORNERS) {format "%s %.1f" $corner [dict get $offsets $corner]}] ", "] $lead]
    set cells {}
    foreach inst [$block getInsts] {
      if {[string match "clk_macro_delay_*" [$inst getName]]} {
        lappend cells $inst
      }
    }
    set cells [lsort -command {apply {{a b} {string compare [$b getName] [$a getName]}}} $cells]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string match "clk_macro_*" $name] && ![string match "clk_macro_delay_*" $name]} {
        lappend cells $inst
      }
    }
    lappend cells {*}[dict values $gates]
    set count 0
    foreach round {1 2} {
      foreach inst $cells {
        set old [[$inst getMaster] getName]
        set new [next_vt_master $inst]
        if {$new eq ""} {
          continue
        }
        replace_cell [get_cells [$inst getName]] $new
        set trial [side_offsets $macro_pins]
        if {[macro_distance $trial $lead] < $worst} {
          set offsets $trial
          set worst [macro_distance $trial $lead]
          incr count
          lappend swapped [$inst getName]
        } else {
          replace_cell [get_cells [$inst getName]] $old
        }
      }
    }
    utl::info FLW 991 [format "route_eco: register file clock pins: %d branch cells swapped, offsets %s ps" \
      $count [join [lmap corner $::env(CORNERS) {format "%s %.1f" $corner [dict get $offsets $corner]}] ", "]]
  }
}
if {$mode eq "route"} {
dict for {side registers} [edge_groups $block 8] {
  set pins [lmap name [dict keys $registers] {sta::find_pin $name/CLK}]
  set offsets [side_offsets $pins]
  set worst [worst_offset $offsets]
  utl::info FLW 979 [format "route_eco: %s port registers: %d, %d delay stages, offsets %s ps" $side \
    [llength $pins] [llength [chain_stages $block $side]] \
    [join [lmap corner $::env(CORNERS) {format "%s %.1f" $corner [dict get $offsets $corner]}] ", "]]
  for {set step 0} {$step < 16} {incr step} {
    set stages [chain_stages $block $side]
    if {[llength $stages] == 0} {
      break
    }
    set late [expr {[dict get $offsets [lindex $::env(CORNERS) 0]] > 0}]
    if {$late} {
      # Trial on a copy is not possible in place: drop, and add back if worse
      set last [lindex $stages end]
      set master [[$last getMaster] getName]
      lassign [$last getLocation] lx ly
      drop_stage $block $last
    } else {
      add_stage $block $side [lindex $stages end]
    }
    set trial [side_offsets $pins]
    if {[worst_offset $trial] >= $worst} {
      # Worse: undo the step and stop
      set stages [chain_stages $block $side]
      if {$late} {
        if {[llength $stages] > 0} {
          add_stage $block $side [lindex $stages end]
        } else {
          utl::warn FLW 980 "route_eco: $side branch's last stage dropped and not restored"
        }
      } else {
        drop_stage $block [lindex $stages end]
      }
      break
    }
    set offsets $trial
    set worst [worst_offset $offsets]
  }
  set offsets [side_offsets $pins]
  utl::info FLW 979 [format "route_eco: %s port registers: %d delay stages now, offsets %s ps" $side \
    [llength [chain_stages $block $side]] \
    [join [lmap corner $::env(CORNERS) {format "%s %.1f" $corner [dict get $offsets $corner]}] ", "]]
}
}

# The port budgets follow the registers' mean arrival: read them again
source $::env(ROUTE_ECO_SDC)
report_corners branches

if {$mode eq "swap"} {
  utl::info FLW 983 "route_eco: [llength $swapped] branch cells swapped; no repair or routing in swap mode"
  # Extraction drops the router's patches from the wires, so this session's
  # database is not written: its edits go to a script that eco_apply.tcl
  # replays on the database as routed (names, V6 arrays, masters).
  set f [open $::env(RESULTS_DIR)/6_1_eco_edits.tcl w]
  puts $f "# 6_1_eco_edits.tcl: written by flow/mastic_dpr/route_eco.tcl (swap mode), replayed by eco_apply.tcl"
  foreach {old new} $renames {
    puts $f [list rename_net $old $new]
  }
  foreach name [lsort -unique $swapped] {
    puts $f [list swap_master $name [[[$block findInst $name] getMaster] getName]]
  }
  close $f
  utl::info FLW 984 "route_eco: [expr {[llength $renames] / 2}] renames and [llength [lsort -unique $swapped]] swaps written to 6_1_eco_edits.tcl"
  exit
  exit
}

# Cells as they stand, to find what the repairs add, move or resize
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
log_cmd global_route -start_incremental

# ----------------------------------------------------------------------------
# 3b. Register clock pins' slew
# ----------------------------------------------------------------------------

# repair_design leaves clock nets alone. A register clock pin whose slew
# over the loaded corners (the slow one sets it) is above
# ROUTE_ECO_CLOCK_SLEW ps gets a clock buffer of its own beside it, on the
# same clock net. The first pass left one such pin far from its leaf
# buffer (u_core_reset_sync.u_stage1, 77 um away: 89.6 ps at SS, 76.7 ps
# at TT against the specification's 60 ps at TT); the next worst read 42.9
# ps at SS. The bar is the specification's TT figure, applied at the slow
# corner, which is the stricter reading.
set clock_buffers 0
if {[env_var_exists_and_non_empty ROUTE_ECO_CLOCK_SLEW]} {
  set buffer_master [[ord::get_db] findMaster $::env(ROUTE_ECO_CLOCK_BUFFER)]
  if {$buffer_master eq "NULL"} {
    utl::error FLW 993 "route_eco: clock buffer $::env(ROUTE_ECO_CLOCK_BUFFER) not found"
  }
  set slow_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set iterm [$inst findITerm CLK]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
        || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slew [get_property [sta::find_pin [$inst getName]/CLK] slew_max]
    if {$slew > $::env(ROUTE_ECO_CLOCK_SLEW)} {
      lappend slow_pins [list $inst $slew]
    }
  }
  foreach entry $slow_pins {
    lassign $entry inst slew
    set name [$inst getName]/CLK
    set iterm [$inst findITerm CLK]
    set old_net [$iterm getNet]
    set buffer_name "clk_pin_buf_[incr clock_buffers]"
    set net [odb::dbNet_create $block "${buffer_name}_net"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $old_net
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    dict set ::extra_nets [$old_net getName] 1
    dict set ::extra_nets [$net getName] 1
    utl::info FLW 994 [format "route_eco: %s slew %.1f ps, buffered by %s" $name $slew $buffer_name]
  }
}
utl::info FLW 995 "route_eco: $clock_buffers register clock pins buffered for slew"

log_cmd repair_design
# Times are in the SDC's unit, ps
log_cmd repair_timing -setup -skip_gate_cloning
log_cmd repair_timing -hold -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN) -max_buffer_percent 10
log_cmd detailed_placement
report_corners repaired

# ----------------------------------------------------------------------------
# 4. Routing
# ----------------------------------------------------------------------------

set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
utl::info FLW 975 "route_eco: $changed cells added, moved or resized; [dict size $touched] nets touched"

set destroyed 0
foreach name [lsort -unique [concat [dict keys $touched] [dict keys $cut_nets] [dict keys $report_nets] \
                               [dict keys $extra_nets]]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 976 "route_eco: wires of $destroyed nets destroyed for routing again"

log_cmd global_route -end_incremental

# With ROUTE_ECO_REROUTE=all every signal net loses its wires, and the
# detailed router routes the whole top again on the global router's guides.
# With the untouched nets' wires kept, the first route-mode trial that kept
# the router's patches stopped in the third pass of detailed routing with
# DRT-1231 (no access point on the scan-enable pin of a flop in
# g_lane[0].u_queue, a net that the ECO did not touch), after 1 h 40 min;
# the router computes access points afresh only for pins that it routes
# from the start.
if {[env_var_equals ROUTE_ECO_REROUTE all]} {
  set all 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr all
    }
  }
  utl::info FLW 990 "route_eco: ROUTE_ECO_REROUTE=all, wires of $all more nets destroyed"
}

# The database before detailed routing, so that a stopped detailed route
# can be started again from it
log_cmd write_db $::env(RESULTS_DIR)/6_1_eco_pre_drt.odb
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt \
  -droute_end_iter $::env(ROUTE_ECO_DRT_ITERS) -verbose 1

if {[env_var_exists_and_non_empty FILL_CELLS]} {
  log_cmd filler_placement $::env(FILL_CELLS)
}
global_connect

# ----------------------------------------------------------------------------
# 5. Extraction for the threshold-swap ECO
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches from the wires
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
extract_and_read $::env(RESULTS_DIR)/6_1_eco_routed.spef
report_corners routed
