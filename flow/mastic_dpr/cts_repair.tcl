# ============================================================================
# cts_repair.tcl : clock trunk, root delays and repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

set corners $::env(CORNERS)
set slow    [lindex $corners 0]

# Latest rising arrival over the loaded corners, which is the slow one's
proc pin_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 950 "pin $name not found"
  }
  return [get_property $pin arrival_max_rise]
}

proc item_center {item} {
  set box [$item getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net takes the name of the buffer that drives it with _net added: a
# Verilog netlist cannot give a wire and a cell one name, and the final
# netlist of the first routed top (runs/first_pass.rst) could not be read by
# Yosys, Icarus or Verilator for that reason.
proc new_clock_net {block name} {
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {block master name x y input output} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Rising arrival at one corner, midway between early and late
proc corner_arrival {name corner {clock clk}} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 950 "pin $name not found"
  }
  # Asking for the arrival brings the search up to the pin first
  get_property $pin arrival_max_rise
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock $corner]} {
    utl::error FLW 966 "no $clock arrival at $name at the $corner corner: $times"
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc corner_mean {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [corner_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Delay stages of one cell between a source net and a set of loads, named
# after key, replacing the stages of an earlier trial
proc set_delay_chain {block master key source loads stages x y} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[string match "${key}_delay_*" [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  set net $source
  for {set k 0} {$k < $stages} {incr k} {
    set output [new_clock_net $block "${key}_delay_$k"]
    new_buffer $block $master "${key}_delay_$k" \
      [expr {$x - int(3 * $dbu)}] [expr {$y + int((4 + 2 * $k) * $dbu)}] $net $output
    set net $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  global_connect
  estimate_parasitics -placement
}

# A chain of repeaters along the corner points, at most step um apart,
# named after key; returns the last net
proc repeater_chain {block master key points step input} {
  set dbu [$block getDbUnitsPerMicron]
  set net $input
  set index 0
  lassign [lindex $points 0] x0 y0
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count  [expr {max(1, int(ceil($length / double($step * $dbu))))}]
    for {set k 1} {$k <= $count} {incr k} {
      set output [new_clock_net $block "${key}_$index"]
      new_buffer $block $master "${key}_$index" \
        [expr {$x0 + ($x1 - $x0) * $k / double($count)}] \
        [expr {$y0 + ($y1 - $y0) * $k / double($count)}] $net $output
      set net $output
      incr index
    }
    set x0 $x1
    set y0 $y1
  }
  return $net
}

# Stage count whose worst offset over the corners is least, from the offsets
# {corner ps} with no stages and with two trial counts
proc best_stage_count {corners offset0 count_a offset_a count_b offset_b} {
  set best ""
  for {set count 0} {$count <= 40} {incr count} {
    set worst 0.0
    foreach corner $corners {
      set stage [expr {([dict get $offset_b $corner] - [dict get $offset_a $corner]) / double($count_b - $count_a)}]
      set value [expr {$count == 0 ? [dict get $offset0 $corner]
                       : [dict get $offset_a $corner] + ($count - $count_a) * $stage}]
      set worst [expr {max($worst, abs($value))}]
    }
    if {$best eq "" || $worst < $best} {
      set best  $worst
      set found $count
    }
  }
  return $found
}

# {net driver_output} for the port net and every buffer output below it,
# down to the clock gates, whose branches stay with their own enables.
proc tree_nets {block port} {
  set nets {}
  set queue [list [[$block findBTerm $port] getNet] {}]
  while {[llength $queue]} {
    set queue [lassign $queue net driver]
    lappend nets [list $net $driver]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet] $output
      }
    }
  }
  return $nets
}

# Hang an input pin on the tree net, driven within 150 um of it, whose
# arrival plus the last measured delay to the timed pin best meets the
# target. Each try is measured, and the best one is kept.
proc attach_at_arrival {block port input timed_pin target} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [item_center [$input getInst]] x y
  set stage_delay 30.0
  set tried {}
  for {set pass 0} {$pass < 6} {incr pass} {
    set best ""
    set best_score 0
    foreach item [tree_nets $block $port] {
      lassign $item net source
      if {$source eq "" || [string match clk_*_driver [[$source getInst] getName]]
          || [$source getInst] eq [$input getInst] || [dict exists $tried $net]} {
        continue
      }
      lassign [item_center [$source getInst]] dx dy
      if {(abs($dx - $x) + abs($dy - $y)) / double($dbu) > 150.0} {
        continue
      }
      set arrival [pin_arrival "[[$source getInst] getName]/Y"]
      set score [expr {abs($arrival + $stage_delay - $target)}]
      if {$best eq "" || $score < $best_score} {
        set best $net
        set best_score $score
        set best_arrival $arrival
      }
    }
    if {$best eq ""} {
      break
    }
    $input connect $best
    estimate_parasitics -placement
    set pin_time [pin_arrival $timed_pin]
    dict set tried $best [expr {abs($pin_time - $target)}]
    set stage_delay [expr {$pin_time - $best_arrival}]
  }
  if {[dict size $tried] == 0} {
    utl::error FLW 957 "no clock tree net within 150 um of $timed_pin"
  }
  set chosen [lindex [lsort -real -stride 2 -index 1 $tried] 0]
  $input connect $chosen
  estimate_parasitics -placement
  return $chosen
}

proc register_clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
        && [$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
      lappend pins "[$inst getName]/CLK"
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Leaf buffers left without loads, and their nets
proc remove_unloaded {block nets} {
  foreach net $nets {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        set driver [$iterm getInst]
      }
    }
    if {$loads == 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      remove_unloaded $block [list $upstream]
    }
  }
}

proc view_insertion_delay {lib_file pin} {
  set in [open $lib_file r]
  set text [read $in]
  close $in
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  set body [string range $text $start [expr {$start + 4000}]]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type\s*:\s*TYPE;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $body -> value]} {
      return 0.0
    }
    dict set values $type $value
  }
  if {[dict get $values min_clock_tree_path] <= 0.0} {
    return 0.0
  }
  return [expr {([dict get $values min_clock_tree_path] + [dict get $values max_clock_tree_path]) / 2.0}]
}

# ----------------------------------------------------------------------------
# Partition trunk
# ----------------------------------------------------------------------------

# A partition's registers sit a whole view insertion (about 390 ps at SS and
# 224 ps at FF) below its clock pin. The four pins are reached by one
# balanced trunk: from the clock pin down to a run just above the
# partitions, across to the centre of the four pins, then split twice, each
# branch as long as its twin. The register tree built from the port is moved
# onto the trunk's centre, so the trunk down to it is common to both, and
# delay stages on the earlier side align the two at both corners.
set trunk_master BUFx16f_ASAP7_75t_R
set trunk_step   70
set delay_master BUFx8_ASAP7_75t_R

set clk_bterm    [$block findBTerm clk]
set clk_port_net [$clk_bterm getNet]
lassign [item_center [lindex [$clk_bterm getBPins] 0]] pin_x pin_y
set pin_y [expr {$pin_y - int(2 * $dbu)}]

set register_roots {}
foreach iterm [$clk_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_roots $iterm
  }
}

set partitions {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name port
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] isBlock]} {
    set box [[$inst findITerm $pin_name] getBBox]
    lappend partitions [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax] $inst_name $pin_name]
  }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != 4} {
  utl::error FLW 965 "expected four partition clock pins, found [llength $partitions]"
}
lassign [lmap item $partitions {lindex $item 0}] x0 x1 x2 x3
set y_run    [expr {[lindex $partitions 0 1] + int(4 * $dbu)}]
set x_centre [expr {($x0 + $x3) / 2}]
set x_halves [list [expr {($x0 + $x1) / 2}] [expr {($x2 + $x3) / 2}]]

set root_net [new_clock_net $block clk_trunk_root]
new_buffer $block $trunk_master clk_trunk_root $pin_x $pin_y $clk_port_net $root_net
set centre_net [repeater_chain $block $trunk_master clk_trunk_feed \
  [list [list $pin_x $pin_y] [list $pin_x $y_run] [list $x_centre $y_run]] $trunk_step $root_net]

set split_net [new_clock_net $block clk_trunk_split]
set split [new_buffer $block $trunk_master clk_trunk_split $x_centre [expr {$y_run + int(2 * $dbu)}] \
  $centre_net $split_net]
foreach half {0 1} {
  set x_half   [lindex $x_halves $half]
  set half_net [repeater_chain $block $trunk_master clk_trunk_half_$half \
    [list [list $x_centre $y_run] [list $x_half $y_run]] $trunk_step $split_net]
  foreach side {0 1} {
    lassign [lindex $partitions [expr {2 * $half + $side}]] x_pin y_pin inst_name pin_name
    set leaf_net [repeater_chain $block $trunk_master clk_trunk_leaf_[expr {2 * $half + $side}] \
      [list [list $x_half $y_run] [list $x_pin $y_run]] $trunk_step $half_net]
    set pin_net [new_clock_net $block "clk_${inst_name}"]
    new_buffer $block $trunk_master "clk_${inst_name}_driver" $x_pin [expr {$y_run + int(2 * $dbu)}] \
      $leaf_net $pin_net
    [[$block findInst $inst_name] findITerm $pin_name] connect $pin_net
  }
}
foreach iterm $register_roots {
  $iterm disconnect
  $iterm connect $centre_net
}
global_connect
estimate_parasitics -placement

set insertion {}
foreach corner $corners lib [list [lindex $::env(PARTITION_SLOW_LIB) 0] [lindex $::env(PARTITION_FAST_LIB) 0]] {
  dict set insertion $corner [view_insertion_delay $lib clk]
}
# A run on views of the partition's clock-tree stage, whose insertion reads
# higher than the routed partition's, may name the routed insertion of an
# earlier build of the same partition ("slow PS fast PS"). The views'
# own figures are printed beside it, and the routed views, read again at
# global route, show the resulting offsets.
if {[info exists ::env(PARTITION_INSERTION)] && $::env(PARTITION_INSERTION) ne ""} {
  foreach corner $corners {
    utl::info FLW 967 [format "%s: partition insertion %.1f ps named, %.1f ps in the view" \
      $corner [dict get $::env(PARTITION_INSERTION) $corner] [dict get $insertion $corner]]
  }
  set insertion $::env(PARTITION_INSERTION)
}
set partition_pins [lmap item $partitions {string cat [lindex $item 2] / [lindex $item 3]}]

# Registers' mean less the partitions' registers, at each corner
proc partition_offsets {corners pins insertion} {
  set offsets {}
  foreach corner $corners {
    dict set offsets $corner [expr {[mean_clock_arrival clk $corner] - [corner_mean $pins $corner]
                                    - [dict get $insertion $corner]}]
  }
  return $offsets
}

set offset0 [partition_offsets $corners $partition_pins $insertion]
if {[dict get $offset0 $slow] < 0} {
  set key   clk_registers
  set loads $register_roots
} else {
  set key   clk_trunk
  set loads [list [$split findITerm A]]
}
set_delay_chain $block $delay_master $key $centre_net $loads 2 $x_centre $y_run
set offset2 [partition_offsets $corners $partition_pins $insertion]
set_delay_chain $block $delay_master $key $centre_net $loads 6 $x_centre $y_run
set offset6 [partition_offsets $corners $partition_pins $insertion]
set stages [best_stage_count $corners $offset0 2 $offset2 6 $offset6]
set_delay_chain $block $delay_master $key $centre_net $loads $stages $x_centre $y_run

set offsets [partition_offsets $corners $partition_pins $insertion]
foreach corner $corners {
  utl::info FLW 953 [format "%s: registers' mean %.1f ps, partition pins %s ps, view insertion %.1f ps, offset %.1f ps with %d stages on %s" \
    $corner [mean_clock_arrival clk $corner] [join [lmap pin $partition_pins {format %.1f [corner_arrival $pin $corner]}] ", "] \
    [dict get $insertion $corner] [dict get $offsets $corner] $stages $key]
}

# ----------------------------------------------------------------------------
# Port register columns
# ----------------------------------------------------------------------------

# The ingress and egress registers time the port budgets and must lie within
# 5% of the period of the registers' mean at every corner. The tree's tips
# fall short of the strip's ends, so a column with a register outside 35 ps
# of the mean gets a branch of its own from the trunk's centre: repeaters
# along the run and up to the column, a column root, and leaf buffers for 16
# registers at a time. Delay stages at the centre, sized at both corners,
# bring the column's mean to that of all registers.
source [file join [file dirname [info script]] edge_ports.tcl]

proc column_offsets {corners pins} {
  set offsets {}
  foreach corner $corners {
    dict set offsets $corner [expr {[corner_mean $pins $corner] - [mean_clock_arrival clk $corner]}]
  }
  return $offsets
}

proc macro_gates {block} {
  set gates {}
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name port
    set inst [$block findInst $inst_name]
    if {![[$inst getMaster] isBlock]} {
      lappend gates [list $inst $pin_name]
    }
  }
  return $gates
}

set leaf_size 16
dict for {side registers} [edge_groups $block 8] {
  set pins  [lmap name [dict keys $registers] {string cat $name /CLK}]
  set worst 0.0
  foreach corner $corners {
    set mean [mean_clock_arrival clk $corner]
    foreach pin $pins {
      set worst [expr {max($worst, abs([corner_arrival $pin $corner] - $mean))}]
    }
  }
  if {$worst <= 35.0} {
    utl::info FLW 956 [format "%s port registers: %d on the tree, worst %.1f ps from the mean" \
      $side [llength $pins] $worst]
    continue
  }

  set placed  {}
  set old_nets {}
  foreach name [dict keys $registers] {
    set inst [$block findInst $name]
    lappend old_nets [[$inst findITerm CLK] getNet]
    lappend placed [list $name {*}[item_center $inst]]
  }
  set placed [lsort -integer -index 2 $placed]
  set x_col [expr {[tcl::mathop::+ {*}[lmap item $placed {lindex $item 1}]] / [llength $placed]}]
  set y_col [expr {[tcl::mathop::+ {*}[lmap item $placed {lindex $item 2}]] / [llength $placed]}]

  set entry_net  [new_clock_net $block "clk_port_${side}_entry"]
  set entry      [new_buffer $block $trunk_master "clk_port_${side}_entry" $x_centre \
                    [expr {$y_run + int(2 * $dbu)}] $centre_net $entry_net]
  set feed_net   [repeater_chain $block $trunk_master "clk_port_${side}_repeater" \
                    [list [list $x_centre $y_run] [list $x_col $y_run] [list $x_col $y_col]] \
                    $trunk_step $entry_net]
  set column_net [new_clock_net $block "clk_port_$side"]
  new_buffer $block $trunk_master "clk_port_${side}_root" $x_col $y_col $feed_net $column_net

  for {set first 0} {$first < [llength $placed]} {incr first $leaf_size} {
    set group [lrange $placed $first [expr {$first + $leaf_size - 1}]]
    set x_leaf [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y_leaf [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    set index [expr {$first / $leaf_size}]
    set leaf_net [new_clock_net $block "clk_port_${side}_leaf_$index"]
    new_buffer $block BUFx8_ASAP7_75t_R "clk_port_${side}_leaf_$index" $x_leaf $y_leaf $column_net $leaf_net
    foreach item $group {
      set clock_pin [[$block findInst [lindex $item 0]] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $leaf_net
    }
  }
  remove_unloaded $block [lsort -unique $old_nets]
  global_connect
  estimate_parasitics -placement

  set loads   [list [$entry findITerm A]]
  set offset0 [column_offsets $corners $pins]
  set_delay_chain $block $delay_master "clk_port_$side" $centre_net $loads 4 $x_centre $y_run
  set offset4 [column_offsets $corners $pins]
  set_delay_chain $block $delay_master "clk_port_$side" $centre_net $loads 12 $x_centre $y_run
  set offset12 [column_offsets $corners $pins]
  set stages [best_stage_count $corners $offset0 4 $offset4 12 $offset12]
  set_delay_chain $block $delay_master "clk_port_$side" $centre_net $loads $stages $x_centre $y_run

  set worst 0.0
  foreach corner $corners {
    set mean [mean_clock_arrival clk $corner]
    foreach pin $pins {
      set worst [expr {max($worst, abs([corner_arrival $pin $corner] - $mean))}]
    }
  }
  utl::info FLW 956 [format "%s port registers: %d on their own branch, %d delay stages, offsets %s ps, worst %.1f ps from the mean" \
    $side [llength $pins] $stages [join [lmap corner $corners {format "%s %.1f" $corner [dict get [column_offsets $corners $pins] $corner]}] ", "] $worst]
}

# ----------------------------------------------------------------------------
# Clock gates of the ingress macros
# ----------------------------------------------------------------------------

# A register file samples its inputs 50 ps after its clock edge (its view's
# hold time), so its clock pins should see the edge that much before the
# registers' mean. The gates drive two 25 fF pins each, and an ICGx2 took
# 195 ps at SS to do so; they are sized up to ICGx5. They hang on a branch
# of their own from the trunk's centre, with delay stages there sized at
# both corners.
set macro_hold 50.0
set gate_master [$db findMaster ICGx5_ASAP7_75t_R]
set gates   [macro_gates $block]
set x_sum 0
set y_sum 0
set macro_pins {}
foreach gate $gates {
  lassign $gate inst pin_name
  $inst swapMaster $gate_master
  lassign [item_center $inst] x y
  incr x_sum $x
  incr y_sum $y
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set x_gates [expr {$x_sum / [llength $gates]}]
set y_gates [expr {$y_sum / [llength $gates]}]
set entry_net [new_clock_net $block clk_macro_entry]
set entry     [new_buffer $block $trunk_master clk_macro_entry $x_centre \
                 [expr {$y_run + int(2 * $dbu)}] $centre_net $entry_net]
set feed_net  [repeater_chain $block $trunk_master clk_macro_repeater \
                 [list [list $x_centre $y_run] [list $x_gates $y_run] [list $x_gates $y_gates]] \
                 $trunk_step $entry_net]
foreach gate $gates {
  lassign $gate inst pin_name
  [$inst findITerm $pin_name] connect $feed_net
}
global_connect
estimate_parasitics -placement

proc macro_offsets {corners pins hold} {
  set offsets {}
  foreach corner $corners {
    dict set offsets $corner [expr {[corner_mean $pins $corner] - [mean_clock_arrival clk $corner] + $hold}]
  }
  return $offsets
}
set loads   [list [$entry findITerm A]]
set offset0 [macro_offsets $corners $macro_pins $macro_hold]
set_delay_chain $block $delay_master clk_macro $centre_net $loads 4 $x_centre $y_run
set offset4 [macro_offsets $corners $macro_pins $macro_hold]
set_delay_chain $block $delay_master clk_macro $centre_net $loads 12 $x_centre $y_run
set offset12 [macro_offsets $corners $macro_pins $macro_hold]
set stages [best_stage_count $corners $offset0 4 $offset4 12 $offset12]
set_delay_chain $block $delay_master clk_macro $centre_net $loads $stages $x_centre $y_run
foreach corner $corners {
  set mean [mean_clock_arrival clk $corner]
  utl::info FLW 952 [format "%s: macro clock pins %s ps from the registers' mean, with %d delay stages" $corner \
    [join [lmap pin $macro_pins {format %.1f [expr {[corner_arrival $pin $corner] - $mean}]}] ", "] $stages]
}

# ----------------------------------------------------------------------------
# clk_ctl trunk and root delay
# ----------------------------------------------------------------------------

# The tree builder balances each clock on its own, and the clk_ctl tree,
# with a twentieth of the sinks, is far shorter than the clk tree. Its root
# is moved to the end of a trunk of the same cells and spacing as the clk
# trunk, laid 6 um above it, so that the two scale alike over the corners.
# The rest of the offset is the difference of the two trees, and delay
# stages at the end of the trunk, sized at both corners, take it up.
set ctl_bterm [$block findBTerm clk_ctl]
set ctl_net   [$ctl_bterm getNet]
lassign [item_center [lindex [$ctl_bterm getBPins] 0]] ctl_x ctl_y
set ctl_y [expr {$ctl_y - int(2 * $dbu)}]

proc clock_offsets {corners} {
  set offsets {}
  foreach corner $corners {
    dict set offsets $corner [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival clk_ctl $corner]}]
  }
  return $offsets
}

set ctl_roots {}
foreach iterm [$ctl_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend ctl_roots $iterm
  }
}
set before [clock_offsets $corners]

set ctl_y_run [expr {$y_run + int(6 * $dbu)}]
set ctl_root_net [new_clock_net $block clk_ctl_trunk_root]
new_buffer $block $trunk_master clk_ctl_trunk_root $ctl_x $ctl_y $ctl_net $ctl_root_net
set ctl_end_net [repeater_chain $block $trunk_master clk_ctl_trunk_feed \
  [list [list $ctl_x $ctl_y] [list $ctl_x $ctl_y_run] [list $x_centre $ctl_y_run]] $trunk_step $ctl_root_net]
foreach iterm $ctl_roots {
  $iterm disconnect
  $iterm connect $ctl_end_net
}
global_connect
estimate_parasitics -placement

set offset0 [clock_offsets $corners]
set_delay_chain $block $delay_master clk_ctl $ctl_end_net $ctl_roots 4 $x_centre $ctl_y_run
set offset4 [clock_offsets $corners]
set_delay_chain $block $delay_master clk_ctl $ctl_end_net $ctl_roots 12 $x_centre $ctl_y_run
set offset12 [clock_offsets $corners]
set stages [best_stage_count $corners $offset0 4 $offset4 12 $offset12]
set_delay_chain $block $delay_master clk_ctl $ctl_end_net $ctl_roots $stages $x_centre $ctl_y_run
set after [clock_offsets $corners]

foreach corner $corners {
  utl::info FLW 954 [format "%s: clk mean %.1f ps, clk_ctl mean %.1f ps, offset %.1f ps at the port, %.1f ps with the trunk" \
    $corner [mean_clock_arrival clk $corner] [mean_clock_arrival clk_ctl $corner] [dict get $before $corner] [dict get $offset0 $corner]]
  utl::info FLW 955 [format "%s: offset %.1f ps with %d delay stages" $corner [dict get $after $corner] $stages]
}

# ----------------------------------------------------------------------------
# Legalization and repair
# ----------------------------------------------------------------------------

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect

source [file join [file dirname [info script]] .. common cts_repair.tcl]
