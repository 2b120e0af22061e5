# ============================================================================
# edge_ports.tcl : stream port registers found from their ports
# ============================================================================

# Registers are reached through at most two cells (a port buffer and the
# output gate behind tvalid, tlast and tready) before repair, more once hold
# buffers sit on the inputs, and on inputs only through data pins, so that
# scan_en and the scan chains add nothing.
proc edge_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found [$inst getName]
      }
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[edge_loads [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc edge_drivers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found [$inst getName]
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[edge_drivers [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Register name to the port that it serves
proc edge_port_registers {block patterns {depth 2}} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {![string match $pattern $name]} {
        continue
      }
      if {[$bterm getIoType] eq "INPUT"} {
        set registers [edge_loads $net $depth]
      } else {
        set registers [edge_drivers $net $depth]
      }
      foreach register $registers {
        if {![dict exists $found $register]} {
          dict set found $register $name
        }
      }
      break
    }
  }
  return $found
}

# Side to {register port} of the ingress (west) and egress (east) registers.
# A register that also serves a port of another group (the port reset
# synchronizer) belongs to neither.
proc edge_groups {block {depth 2}} {
  set west   [edge_port_registers $block {s_axis_*} $depth]
  set east   [edge_port_registers $block {m_axis_*} $depth]
  set others [edge_port_registers $block {s_axil_* irq} $depth]
  set groups {}
  foreach side {west east} other {east west} {
    set own [set $side]
    set kept {}
    dict for {name port} $own {
      if {![dict exists $others $name] && ![dict exists [set $other] $name]} {
        dict set kept $name $port
      }
    }
    dict set groups $side $kept
  }
  return $groups
}

