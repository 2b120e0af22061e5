# ============================================================================
# cts_setup.tcl : macro clock pins held out of the tree
# ============================================================================

source [file join [file dirname [info script]] .. common cts_setup.tcl]

# The tree builder puts hardened blocks, and the clock gates that drive
# macros, on a macro tree of their own and balances it by the insertion
# delay in the blocks' views. A view of the placed partition has an ideal
# clock, so that figure is meaningless there. These pins are taken off the
# clock nets here and hung on the built register tree in cts_repair.tcl, at
# the arrival that each one needs.

set block [ord::get_db_block]
set ::macro_clock_pins {}

foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set macro_load 0
      if {[$master isBlock]} {
        set macro_load 1
      } elseif {[string match ICG* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach load [[$output getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
              set macro_load 1
            }
          }
        }
      }
      if {$macro_load} {
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
      }
    }
  }
}

utl::info FLW 951 "[llength $::macro_clock_pins] macro clock pins held out of the tree"

# ----------------------------------------------------------------------------
# clk trunk
# ----------------------------------------------------------------------------

# One H-tree over the 4.5:1 strip leaves its outer tips short of the ends, and
# sinks there were fed through 300 um leaf wires. A balanced trunk instead
# runs from the clock pin to the middle of the strip, splits twice along it,
# and ends in one tap over each partition. The registers of each quarter are
# moved onto its tap, and the tree builder then builds a tree under each tap.
set dbu         [$block getDbUnitsPerMicron]
set core        [$block getCoreArea]
set strip_south [[[$block findInst u_part0] getBBox] yMax]
set y_mid       [expr {($strip_south + [$core yMax]) / 2}]
set width       [$core dx]
set x_mid       [expr {[$core xMin] + $width / 2}]
set trunk_cell  [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set port_net    [[$block findBTerm clk] getNet]
set pin_box     [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x       [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y       [$pin_box yMin]

proc trunk_buffer {block master name x y input} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Sinks by quarter, taken off the port net
set quarter_sinks {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set quarter [expr {min(3, max(0, int(4.0 * ($x - [$core xMin]) / $width)))}]
  dict lappend quarter_sinks $quarter $iterm
}
foreach quarter [dict keys $quarter_sinks] {
  foreach iterm [dict get $quarter_sinks $quarter] {
    $iterm disconnect
  }
}

# Feed from the pin to the middle of the strip, about every 100 um
set feed_length [expr {abs($pin_x - $x_mid) + abs($pin_y - $y_mid)}]
set feed_count  [expr {max(1, int(ceil($feed_length / (100.0 * $dbu))))}]
set net $port_net
for {set k 1} {$k <= $feed_count} {incr k} {
  set travel [expr {$k * $feed_length / double($feed_count)}]
  if {$travel <= abs($pin_y - $y_mid)} {
    set x $pin_x
    set y [expr {$pin_y - $travel}]
  } else {
    set x [expr {$pin_x + ($x_mid > $pin_x ? 1 : -1) * ($travel - abs($pin_y - $y_mid))}]
    set y $y_mid
  }
  set net [trunk_buffer $block $trunk_cell "clk_trunk_feed_$k" $x $y $net]
}

# Two halves, then four taps, each branch as long as its twin
set taps {}
foreach half {0 1} {
  set x_half [expr {[$core xMin] + (2 * $half + 1) * $width / 4}]
  set half_net [trunk_buffer $block $trunk_cell "clk_trunk_half_$half" $x_half $y_mid $net]
  foreach side {0 1} {
    set quarter [expr {2 * $half + $side}]
    set x_tap [expr {[$core xMin] + (2 * $quarter + 1) * $width / 8}]
    set tap_net [trunk_buffer $block $trunk_cell "clk_trunk_tap_$quarter" $x_tap $y_mid $half_net]
    if {[dict exists $quarter_sinks $quarter]} {
      foreach iterm [dict get $quarter_sinks $quarter] {
        $iterm connect $tap_net
      }
    }
    lappend taps [$tap_net getName]
  }
}
set ::clock_taps $taps
global_connect

# The trunk nets drive two buffers each, which the tree builder would take for
# sinks and buffer again, at about 100 ps a level.
set trunk_nets {}
foreach net [$block getNets] {
  if {[regexp {^clk_trunk_(feed|half)_} [$net getName]]} {
    lappend trunk_nets [$net getName]
  }
}
set_cts_config -skip_nets $trunk_nets
utl::info FLW 958 "clk trunk: $feed_count feed buffers, taps [join $taps {, }] with [join [lmap q {0 1 2 3} {llength [dict get $quarter_sinks $q]}] {, }] sinks"
