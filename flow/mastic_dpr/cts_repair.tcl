# ============================================================================
# cts_repair.tcl : clock tree fix-ups, root delays and repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

set corners $::env(CORNERS)
set slow     [lindex $corners 0]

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

proc new_clock_net {block name} {
  set net [odb::dbNet_create $block $name]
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

# Delay stages from a source net to the input of an entry buffer, named
# after key, replacing the stages of an earlier trial
proc set_entry_delay {block key entry stages x y source_net} {
  set dbu   [$block getDbUnitsPerMicron]
  set input [$entry findITerm A]
  foreach inst [$block getInsts] {
    if {[string match "${key}_delay_*" [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$output getITerms]] <= 1} {
        odb::dbNet_destroy $output
      }
    }
  }
  $input disconnect

  set net $source_net
  for {set k 0} {$k < $stages} {incr k} {
    set output [new_clock_net $block "${key}_delayed_$k"]
    new_buffer $block BUFx8_ASAP7_75t_R "${key}_delay_$k" \
      $x [expr {$y - int((4 + 2 * $k) * $dbu)}] $net $output
    set net $output
  }
  $input connect $net
  global_connect
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Tree nets of each clock port
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Trunk taps
# ----------------------------------------------------------------------------

# The trees under the four taps are built apart. The earlier taps get delay
# stages at their inputs, so that each quarter's registers reach the mean of
# the latest quarter.
# Registers below each tap, found by walking its tree
proc tap_registers {block tap_net} {
  set pins {}
  set queue [list [$block findNet $tap_net]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins "[$inst getName]/CLK"
        }
      } elseif {![$master isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

set tap_means {}
foreach tap $::clock_taps {
  dict set tap_pins $tap [tap_registers $block $tap]
  dict set tap_means $tap [mean_arrival [dict get $tap_pins $tap]]
}
set latest [tcl::mathfunc::max {*}[dict values $tap_means]]
foreach tap $::clock_taps {
  set entry  [$block findInst $tap]
  set source [[$entry findITerm A] getNet]
  lassign [item_center $entry] x y
  set offset [expr {[dict get $tap_means $tap] - $latest}]
  set stages 0
  if {$offset < -10.0} {
    set trial [expr {max(1, int(round(-$offset / 30.0)))}]
    set_entry_delay $block $tap $entry $trial $x $y $source
    set stage_delay [expr {([mean_arrival [dict get $tap_pins $tap]] - [dict get $tap_means $tap]) / double($trial)}]
    set stages [expr {$stage_delay > 0 ? max(0, int(round(-$offset / $stage_delay))) : $trial}]
    set_entry_delay $block $tap $entry $stages $x $y $source
  }
  utl::info FLW 959 [format "%s: %d registers, %.1f ps before the latest quarter, %d delay stages, %.1f ps after" \
    $tap [llength [dict get $tap_pins $tap]] $offset $stages [expr {[mean_arrival [dict get $tap_pins $tap]] - $latest}]]
}

# ----------------------------------------------------------------------------
# Port register branches
# ----------------------------------------------------------------------------

# The ingress and egress registers time the port budgets and must lie near
# the mean arrival. A column that its quarter's tree leaves more than 5% of
# the period away gets a branch of its own: leaf buffers under a column root, fed from
# the clock pin by repeaters about 100 um apart, with delay stages at the pin
# that bring the column's mean arrival to that of all registers.
source [file join [file dirname [info script]] edge_ports.tcl]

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

set branch_master BUFx16f_ASAP7_75t_R
set step          [expr {int(100 * $dbu)}]
set clk_port_net  [[$block findBTerm clk] getNet]
lassign [item_center [lindex [[$block findBTerm clk] getBPins] 0]] pin_x pin_y

# Column roots, each driving a spine of leaf buffers for 16 registers at a
# time. A second clock_tree_synthesis in this session stops in its
# characterization (CTS-0065), so the columns, one cell wide, are served by
# this fixed structure.
set leaf_size 16
set branch_pins {}
set all_pins [register_clock_pins $block]
set all_mean [mean_arrival $all_pins]
dict for {side registers} [edge_groups $block] {
  set offset [expr {[mean_arrival [lmap name [dict keys $registers] {string cat $name /CLK}]] - $all_mean}]
  if {abs($offset) <= 0.05 * 943.0} {
    utl::info FLW 956 [format "%s port registers: %d on the tree, %.1f ps from the mean" \
      $side [dict size $registers] $offset]
    continue
  }
  set placed {}
  set old_nets {}
  foreach name [dict keys $registers] {
    set inst [$block findInst $name]
    lappend old_nets [[$inst findITerm CLK] getNet]
    lappend placed [list $name {*}[item_center $inst]]
  }
  set placed [lsort -integer -index 2 $placed]
  dict set branch_pins $side [lmap item $placed {string cat [lindex $item 0] /CLK}]

  set x_sum 0
  set y_sum 0
  foreach item $placed {
    incr x_sum [lindex $item 1]
    incr y_sum [lindex $item 2]
  }
  set column($side) [list [expr {$x_sum / [llength $placed]}] [expr {$y_sum / [llength $placed]}]]

  set column_net [new_clock_net $block "clk_port_$side"]
  set root_net   [new_clock_net $block "clk_port_${side}_root"]
  new_buffer $block $branch_master "clk_port_${side}_root" {*}$column($side) $root_net $column_net

  for {set first 0} {$first < [llength $placed]} {incr first $leaf_size} {
    set group [lrange $placed $first [expr {$first + $leaf_size - 1}]]
    set x_sum 0
    set y_sum 0
    foreach item $group {
      incr x_sum [lindex $item 1]
      incr y_sum [lindex $item 2]
    }
    set index [expr {$first / $leaf_size}]
    set leaf_net [new_clock_net $block "clk_port_${side}_leaf_$index"]
    new_buffer $block BUFx8_ASAP7_75t_R "clk_port_${side}_leaf_$index" \
      [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}] $column_net $leaf_net
    foreach item $group {
      [[$block findInst [lindex $item 0]] findITerm CLK] connect $leaf_net
    }
  }
  remove_unloaded $block [lsort -unique $old_nets]
}
global_connect

dict for {side pins} $branch_pins {
  lassign $column($side) x_col y_col

  # Repeaters from the clock pin, down to the column's row and along it
  set points {}
  set length [expr {abs($pin_y - $y_col) + abs($pin_x - $x_col)}]
  set count  [expr {max(0, int(ceil($length / double($step))) - 1)}]
  for {set k 1} {$k <= $count} {incr k} {
    set travel [expr {$k * $length / double($count + 1)}]
    if {$travel <= abs($pin_y - $y_col)} {
      lappend points [list $pin_x [expr {$pin_y - $travel}]]
    } else {
      set along [expr {$travel - abs($pin_y - $y_col)}]
      lappend points [list [expr {$pin_x + ($x_col > $pin_x ? $along : -$along)}] $y_col]
    }
  }
  set net   [[[$block findInst "clk_port_${side}_root"] findITerm A] getNet]
  set entry [$block findInst "clk_port_${side}_root"]
  foreach point [lreverse $points] index [lsearch -all $points *] {
    set input [new_clock_net $block "clk_port_${side}_feed_$index"]
    set entry [new_buffer $block $branch_master "clk_port_${side}_repeater_$index" {*}$point $input $net]
    set net $input
  }
  set ::branch_entry($side) $entry
  set_entry_delay $block clk_port_$side $::branch_entry($side) 0 $pin_x $pin_y $clk_port_net
  odb::dbNet_destroy $net
  set repeaters($side) $count
}

# Delay stages at the pin, sized from a trial like the clk_ctl root delay
dict for {side pins} $branch_pins {
  set offset [expr {[mean_arrival $pins] - [mean_arrival $all_pins]}]
  set stages 0
  if {$offset < 0} {
    set trial [expr {max(1, int(round(-$offset / 30.0)))}]
    set_entry_delay $block clk_port_$side $::branch_entry($side) $trial $pin_x $pin_y $clk_port_net
    set trial_offset [expr {[mean_arrival $pins] - [mean_arrival $all_pins]}]
    set stage_delay  [expr {($trial_offset - $offset) / double($trial)}]
    set stages [expr {$stage_delay > 0 ? max(0, int(round(-$offset / $stage_delay))) : $trial}]
    set_entry_delay $block clk_port_$side $::branch_entry($side) $stages $pin_x $pin_y $clk_port_net
  }
  set after [expr {[mean_arrival $pins] - [mean_arrival $all_pins]}]
  utl::info FLW 956 [format "%s port registers: %d on their own branch, %d repeaters, %d delay stages, %.1f ps from the mean before, %.1f ps after" \
    $side [llength $pins] $repeaters($side) $stages $offset $after]
}

# ----------------------------------------------------------------------------
# Clock gates of the ingress macros
# ----------------------------------------------------------------------------

# A register file samples its inputs 50 ps after its clock edge (its view's
# hold time), behind a clock gate and a long macro clock net. Each gate is
# hung where the macro's clock pin sees the edge that much before the
# registers' mean, so that the write inputs need no long hold chains.
set macro_hold 50.0
set register_mean [mean_arrival [register_clock_pins $block]]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name port
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set macro_pin ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set chosen [attach_at_arrival $block $port [$inst findITerm $pin_name] $macro_pin \
    [expr {$register_mean - $macro_hold}]]
  utl::info FLW 952 [format "%s/%s on %s, %s at %.1f ps, target %.1f ps" $inst_name $pin_name \
    [$chosen getName] $macro_pin [pin_arrival $macro_pin] [expr {$register_mean - $macro_hold}]]
}

# ----------------------------------------------------------------------------
# Partition clock feeds
# ----------------------------------------------------------------------------

# A partition's registers sit a whole view insertion (about 390 ps at SS)
# below its clock pin, so the pin must be reached that much before the top's
# registers. No tree net within reach of a pin is that early, so each pin is
# fed from the clock port by its own chain of repeaters, laid along the
# strip and then down to the pin, and delay stages beside the pin bring it
# to its target.
proc feed_from_root {block port_name input timed_pin target} {
  set dbu     [$block getDbUnitsPerMicron]
  set db      [ord::get_db]
  set bterm   [$block findBTerm $port_name]
  set root    [$bterm getNet]
  set key     "[[$input getInst] getName]_feed"
  lassign [item_center [lindex [$bterm getBPins] 0]] x0 y0
  lassign [item_center [$input getInst]] x1 y1

  # Repeaters every 60 um, across at the port's height and then down
  set spacing [expr {int(60 * $dbu)}]
  set y_run   [expr {$y0 - int(8 * $dbu)}]
  set points  {}
  set steps   [expr {max(1, abs($x1 - $x0) / $spacing)}]
  for {set k 1} {$k <= $steps} {incr k} {
    lappend points [list [expr {$x0 + ($x1 - $x0) * $k / $steps}] $y_run]
  }
  set steps [expr {max(1, abs($y_run - $y1) / $spacing)}]
  for {set k 1} {$k < $steps} {incr k} {
    lappend points [list $x1 [expr {$y_run + ($y1 - $y_run) * $k / $steps}]]
  }

  set net $root
  set index 0
  foreach point $points {
    lassign $point x y
    set output [new_clock_net $block "${key}_$index"]
    new_buffer $block BUFx12_ASAP7_75t_R "${key}_repeater_$index" $x $y $net $output
    set net $output
    incr index
  }
  $input disconnect
  $input connect $net
  global_connect
  estimate_parasitics -placement

  # Delay stages until the pin is within half a stage of its target
  set stages 0
  set arrival [pin_arrival $timed_pin]
  while {$arrival < $target - 15.0 && $stages < 40} {
    set output [new_clock_net $block "${key}_delayed_$stages"]
    $input disconnect
    new_buffer $block BUFx4_ASAP7_75t_R "${key}_delay_$stages" \
      [expr {$x1 + int(4 * $dbu)}] [expr {$y1 + int((8 + 2 * $stages) * $dbu)}] $net $output
    $input connect $output
    set net $output
    incr stages
    estimate_parasitics -placement
    set arrival [pin_arrival $timed_pin]
  }
  utl::info FLW 960 [format "%s: %d repeaters and %d delay stages from %s, pin at %.1f ps" \
    $timed_pin $index $stages $port_name $arrival]
  return $net
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# The partition's own tree delay, as its Liberty view gives it, averaged
# over its shortest and longest paths. A view written with an ideal clock
# has no shortest path, and its arcs already count from the pin, so it
# counts as zero.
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

set clk_mean [mean_clock_arrival clk $slow]
set part_lib [lindex $::env(PARTITION_SLOW_LIB) 0]

# Driver cells by the largest load they may take
set driver_masters {BUFx4_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set driver_limits  {184 368 1474}

foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name port
  set inst [$block findInst $inst_name]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set insertion [view_insertion_delay $part_lib $pin_name]
  set target [expr {$clk_mean - $insertion}]
  set pin_cap [get_property [lindex [get_lib_pins */[[$inst getMaster] getName]/$pin_name] 0] capacitance]

  set master [lindex $driver_masters end]
  foreach name $driver_masters limit $driver_limits {
    if {$pin_cap <= $limit} {
      set master $name
      break
    }
  }

  lassign [item_center [$inst findITerm $pin_name]] x y
  set driver [odb::dbInst_create $block [$db findMaster $master] "clk_${inst_name}_driver"]
  $driver setLocation $x [expr {$y + int(6 * $dbu)}]
  $driver setPlacementStatus PLACED
  set pin_net [new_clock_net $block "clk_${inst_name}"]
  [$driver findITerm Y] connect $pin_net
  [$inst findITerm $pin_name] connect $pin_net

  set chosen [feed_from_root $block $port [$driver findITerm A] $inst_name/$pin_name $target]
  utl::info FLW 953 [format "%s/%s: %s from %s, view insertion %.1f ps, pin at %.1f ps, target %.1f ps" \
    $inst_name $pin_name $master [$chosen getName] $insertion [pin_arrival $inst_name/$pin_name] $target]
}

# ----------------------------------------------------------------------------
# clk_ctl root delay
# ----------------------------------------------------------------------------

# The tree builder balances each clock on its own, and the clk_ctl tree,
# with a twentieth of the sinks, is far shorter than the clk tree. A chain of
# clock buffers at the clk_ctl root, of the kind that the tree is built
# from, brings its mean arrival to clk's at every corner.
set chain_master [$db findMaster BUFx8_ASAP7_75t_R]
set ctl_port     [$block findBTerm clk_ctl]
set ctl_net      [$ctl_port getNet]
lassign [item_center [lindex [$ctl_port getBPins] 0]] ctl_x ctl_y
set ::root_chain {}

proc clock_offsets {corners} {
  set offsets {}
  foreach corner $corners {
    dict set offsets $corner [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival clk_ctl $corner]}]
  }
  return $offsets
}

proc set_root_chain {block master port_net stages x y} {
  set dbu [$block getDbUnitsPerMicron]
  if {[llength $::root_chain]} {
    set end_net [[[lindex $::root_chain end] findITerm Y] getNet]
    set loads {}
    foreach iterm [$end_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach buffer $::root_chain {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    foreach iterm $loads {
      $iterm connect $port_net
    }
    set ::root_chain {}
  }
  if {$stages == 0} {
    return
  }

  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set net $port_net
  for {set k 0} {$k < $stages} {incr k} {
    set buffer [odb::dbInst_create $block $master "clk_ctl_delay_$k"]
    $buffer setLocation $x [expr {$y - int((4 + 2 * $k) * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [new_clock_net $block "clk_ctl_delayed_$k"]
    [$buffer findITerm Y] connect $net
    lappend ::root_chain $buffer
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  global_connect
  estimate_parasitics -placement
}

# A trial chain gives each corner's delay per stage. The length is then the
# one whose worst offset over the corners is least.
set before [clock_offsets $corners]
set stages 0
if {[dict get $before $slow] > 0} {
  set trial [expr {max(1, int(round([dict get $before $slow] / 20.0)))}]
  set_root_chain $block $chain_master $ctl_net $trial $ctl_x $ctl_y
  set trial_offsets [clock_offsets $corners]

  set best_worst ""
  for {set count 0} {$count <= 2 * $trial + 4} {incr count} {
    set worst 0.0
    foreach corner $corners {
      set stage_delay [expr {([dict get $before $corner] - [dict get $trial_offsets $corner]) / double($trial)}]
      set left [expr {abs([dict get $before $corner] - $count * $stage_delay)}]
      set worst [expr {max($worst, $left)}]
    }
    if {$best_worst eq "" || $worst < $best_worst} {
      set best_worst $worst
      set stages $count
    }
  }
  set_root_chain $block $chain_master $ctl_net $stages $ctl_x $ctl_y
}
set after [clock_offsets $corners]

foreach corner $corners {
  utl::info FLW 954 [format "%s: clk mean %.1f ps, clk_ctl mean %.1f ps, offset %.1f ps before the %d-stage root delay" \
    $corner [mean_clock_arrival clk $corner] [mean_clock_arrival clk_ctl $corner] [dict get $before $corner] $stages]
  utl::info FLW 955 [format "%s: offset %.1f ps after it" $corner [dict get $after $corner]]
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
