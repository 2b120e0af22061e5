# ============================================================================
# cts_setup.tcl : macro clock pins held out of the tree
# ============================================================================

source [file join [file dirname [info script]] .. common cts_setup.tcl]

# The tree builder puts hardened blocks, and the clock gates that drive
# macros, on a macro tree of their own, which clocked a top's SRAM 150 ps
# before its flops. These pins are taken off the clock nets here and served
# by the balanced trunk and branches of cts_repair.tcl, each at the arrival
# that it needs.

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
