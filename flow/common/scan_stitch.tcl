# ============================================================================
# scan_stitch.tcl : stitch scan chains by location
# ============================================================================

# Each stripe of flops is walked down its western half and back up its
# eastern half, so that both ends of a chain lie near the north edge where
# the scan pins are.

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count $::env(SCAN_CHAINS)
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

set through_blocks {}
if {[info exists ::env(SCAN_THROUGH)]} {
  set through_blocks $::env(SCAN_THROUGH)
}

# Clock port of a sink, through buffers, inverters and clock gates
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
               [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Remove a driver cone that no longer drives anything
proc scan_remove_dangling {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inst [$driver getInst]
    set inputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        scan_remove_dangling $input
      }
    }
  }
}

# Net that a port is on, created if the port has none
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 911 "scan port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {iterm block} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set base [string map {/ _} [[$iterm getInst] getName]]
    set net [odb::dbNet_create $block "scan_${base}_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Scan flops by clock port
# ----------------------------------------------------------------------------

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [scan_clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    utl::error FLW 912 "no clock port found for scan flop [$inst getName]"
  }
  dict lappend flops_by_clock $port $inst
}

set clock_order {}
if {[info exists ::env(SCAN_CLOCKS)]} {
  set clock_order $::env(SCAN_CLOCKS)
}
foreach port [lsort [dict keys $flops_by_clock]] {
  if {[lsearch -exact $clock_order $port] < 0} {
    utl::error FLW 913 "scan flops on clock port $port, which SCAN_CLOCKS does not list"
  }
}

# ----------------------------------------------------------------------------
# Segments by location
# ----------------------------------------------------------------------------

# With SCAN_GROUP_BY_CLOCK_NET = 1, the flops of a stripe that share a clock
# net (those behind one clock gate, or the free ones on the port's net) are
# kept together: each group takes the place of its first member in the
# walk, and its members follow one another in the walk's order. A shift hop
# then lies under one gate's subtree, whose skew is small, and only the hops
# between groups cross from one branch of the tree to another.
set group_by_clock_net [expr {[info exists ::env(SCAN_GROUP_BY_CLOCK_NET)]
                              && $::env(SCAN_GROUP_BY_CLOCK_NET)}]

proc scan_group_by_clock_net {order} {
  set groups [dict create]
  foreach inst $order {
    set net [[$inst findITerm CLK] getNet]
    dict lappend groups [$net getName] $inst
  }
  set grouped {}
  foreach key [dict keys $groups] {
    lappend grouped {*}[dict get $groups $key]
  }
  return $grouped
}

set segments [dict create]
foreach port $clock_order {
  if {![dict exists $flops_by_clock $port]} {
    continue
  }
  set placed {}
  foreach inst [dict get $flops_by_clock $port] {
    lappend placed [list $inst {*}[scan_center $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set total  [llength $placed]
  for {set k 0} {$k < $chain_count} {incr k} {
    set first  [expr {$k * $total / $chain_count}]
    set last   [expr {($k + 1) * $total / $chain_count - 1}]
    set stripe [lrange $placed $first $last]
    set half   [expr {[llength $stripe] / 2}]
    set down   [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set up     [lsort -integer -increasing -index 2 [lrange $stripe $half end]]
    set order  {}
    foreach item [concat $down $up] {
      lappend order [lindex $item 0]
    }
    if {$group_by_clock_net} {
      set order [scan_group_by_clock_net $order]
    }
    dict set segments $port $k $order
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set report [open $::env(SCAN_REPORT) w]
puts $report "# chain index kind instance clock"
puts $report "# kind flop: SDFH, QN = not SI while scan_en is 1"
puts $report "# kind lockup: DLLx1, transparent while its clock is low, Q = D"
puts $report "# kind block: scan_in\[k\] to scan_out\[k\] of a hardened block"

set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
  set source_net [scan_port_net $block "$::env(SCAN_IN)\[$k\]"]
  set index 0
  set previous_clock ""
  set previous_clock_net "NULL"

  foreach port $clock_order {
    if {![dict exists $segments $port $k]} {
      continue
    }
    set order [dict get $segments $port $k]
    if {[llength $order] == 0} {
      continue
    }

    # Lockup latch on the launching clock
    if {$previous_clock ne "" && $previous_clock ne $port} {
      set name "scan_lockup_${k}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      lassign [scan_center [lindex $order 0]] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect $previous_clock_net
      [$latch findITerm D] connect $source_net
      set source_net [scan_output_net [$latch findITerm Q] $block]
      puts $report "$k $index lockup $name $previous_clock"
      incr index
      incr lockups
    }

    foreach inst $order {
      [$inst findITerm SI] connect $source_net
      set source_net [scan_output_net [$inst findITerm QN] $block]
      puts $report "$k $index flop [$inst getName] $port"
      incr index
    }
    set previous_clock $port
    set previous_clock_net [[lindex $order end] findITerm CLK]
    set previous_clock_net [$previous_clock_net getNet]
  }

  foreach name $through_blocks {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 914 "scan block $name not found"
    }
    set block_input [$inst findITerm "$::env(SCAN_IN)\[$k\]"]
    set tie_net [$block_input getNet]
    $block_input connect $source_net
    scan_remove_dangling $tie_net
    set source_net [scan_output_net [$inst findITerm "$::env(SCAN_OUT)\[$k\]"] $block]
    puts $report "$k $index block $name $::env(SCAN_IN)\[$k\]"
    incr index
  }

  # Chain end: the port leaves its tie-off and joins the last stage
  set out_port [$block findBTerm "$::env(SCAN_OUT)\[$k\]"]
  if {$out_port eq "NULL"} {
    utl::error FLW 915 "scan port $::env(SCAN_OUT)\[$k\] not found"
  }
  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $source_net
  scan_remove_dangling $old_net

  utl::info FLW 916 "scan chain $k: $index stages"
}
close $report

global_connect
utl::info FLW 917 "scan chains written to $::env(SCAN_REPORT), $lockups lockup latches"
