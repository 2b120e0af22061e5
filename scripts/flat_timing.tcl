# ============================================================================
# flat_timing.tcl : one mode and corner of the flat block
# ============================================================================

set out       $::env(FLAT_OUT)
set instances $::env(FLAT_INSTANCES)

proc result {key value} {
  puts "RESULT $key $value"
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mastic_dpr

foreach name $instances {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "dpr_partition"} {
    error "$name is not a dpr_partition instance of the linked top"
  }
}
result instances [llength [get_cells -hierarchical *]]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each partition copy reads the same SPEF under its own path.
read_spef $::env(FLAT_TOP_SPEF)
foreach name $instances {
  read_spef -path $name $::env(FLAT_PART_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's SDC propagates the clocks only on a built tree.
set ::clock_tree_built $::env(FLAT_TREE)

# Port budgets. The top's SDC sets them against the register nearest the
# mean clock arrival of the top's layout (at_mean_arrival, from signoff's
# sdc.tcl). On the top's layout each partition is a hardened block whose
# registers are not the top's. Read flat, the partitions' 34,556 registers
# move that mean by about 140 ps at SS and put the reference pin inside a
# partition, so that the ports are timed against another interface than
# the top's: this script read hold -27.3 ps at SS on m_axis_tlast that way
# (runs/top_repair_eco.rst 5). While the SDC is read, the registers of the
# partition instances are therefore left out of the mean, and the
# reference pins chosen are printed (REFERENCE lines).
proc in_partition {pin_name} {
  foreach name $::instances {
    if {[string first "$name/" $pin_name] == 0} {
      return 1
    }
  }
  return 0
}

proc top_latencies {{skip {}}} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies_flat $skip] {
    dict for {pin corners} $pins {
      if {![in_partition [get_full_name $pin]]} {
        dict set found $clock $pin $corners
      }
    }
  }
  return $found
}

rename ::source ::flat_builtin_source
proc ::source {args} {
  set code [catch {uplevel 1 [list ::flat_builtin_source {*}$args]} result options]
  if {$code == 0 && [file tail [lindex $args end]] eq "sdc.tcl"
      && [info commands ::clock_arrival::latencies] ne ""
      && [info commands ::clock_arrival::latencies_flat] eq ""} {
    rename ::clock_arrival::latencies ::clock_arrival::latencies_flat
    interp alias {} ::clock_arrival::latencies {} ::top_latencies
    puts "PORT BUDGETS: registers of $::instances left out of the mean clock arrival"
  }
  return -options $options $result
}

puts "SDC BEGIN $::env(FLAT_SDC)"
read_sdc $::env(FLAT_SDC)

rename ::source {}
rename ::flat_builtin_source ::source
if {[info commands ::clock_arrival::latencies_flat] eq ""} {
  if {$::clock_tree_built} {
    error "the SDC did not source signoff's sdc.tcl, so its port budgets were not read as on the top's layout"
  }
} else {
  interp alias {} ::clock_arrival::latencies {}
  rename ::clock_arrival::latencies_flat ::clock_arrival::latencies
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin_name [lindex [split $key ,] 1]
  if {[in_partition $pin_name]} {
    error "port budgets of [lindex [split $key ,] 0] refer to $pin_name inside a partition"
  }
  puts "REFERENCE $key"
}

# The top's SDC sees the banks only inside the partitions, where the
# partition's own SDC derates their typical-only view by 10%. The flat run
# applies the same derate.
set banks [get_lib_cells -quiet */fakeram_256x64]
if {![llength $banks]} {
  error "no fakeram_256x64 Liberty cell is loaded"
}
set_timing_derate -early 0.90 -cell_delay $banks
set_timing_derate -late  1.10 -cell_delay $banks
puts "SDC END"

# Signoff also times recovery and removal on the asynchronous clears.
set sta_recovery_removal_checks_enabled 1

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

report_checks -path_delay max -format full_clock_expanded -digits 1 > $out/setup_worst.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $out/hold_worst.rpt
report_checks -path_delay max -group_path_count 50 -format end -digits 1 > $out/setup_ends.rpt
report_checks -path_delay min -group_path_count 50 -format end -digits 1 > $out/hold_ends.rpt

result setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
result setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
result hold_wns_ps  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
result hold_tns_ps  [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# ----------------------------------------------------------------------------
# Unconstrained endpoints and unclocked registers
# ----------------------------------------------------------------------------

check_setup -verbose -unconstrained_endpoints -no_clock -loops > $out/check_setup.rpt
set unconstrained 0
set bounded 0
set unclocked 0
set loops 0
set section ""
set stream [open $out/check_setup.rpt]
while {[gets $stream line] >= 0} {
  if {[regexp {^Warning: There (are|is) \d+ unconstrained endpoint} $line]} {
    set section unconstrained
  } elseif {[regexp {^Warning: There (are|is) \d+ unclocked register} $line]} {
    set section unclocked
  } elseif {[regexp {^Warning: There (are|is) \d+ combinational loop} $line]} {
    set section loops
  } elseif {[regexp {^Warning} $line]} {
    set section other
  } elseif {[regexp {^\s+(\S+)} $line -> name] && $section ne ""} {
    if {$section eq "unconstrained"} {
      # The reset synchronizers' inputs are bounded by set_max_delay with
      # hold cut, which check_setup lists as unconstrained. An endpoint with
      # a setup requirement is counted apart.
      set pin [get_pins -quiet $name]
      if {![llength $pin]} { set pin [get_ports -quiet $name] }
      if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} {
        incr bounded
        puts "BOUNDED $name"
      } else {
        incr unconstrained
        puts "UNCONSTRAINED $name"
      }
    }
    if {$section eq "unclocked"} { incr unclocked }
    if {$section eq "loops"}     { incr loops }
  }
}
close $stream
result unconstrained_endpoints $unconstrained
result bounded_endpoints $bounded
result unclocked_registers $unclocked
result loops $loops

# ----------------------------------------------------------------------------
# Parasitic annotation
# ----------------------------------------------------------------------------

# Only a driver with a load needs parasitics. Unused inputs of the top,
# which drive nothing, are listed by the reader too and are left out here.
proc has_load {name} {
  if {[llength [get_ports -quiet $name]]} {
    # A port's net carries the port's name in the flow's netlists.
    set net [get_nets -quiet $name]
  } else {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { return 1 }
    set net [get_nets -quiet -of_objects $pin]
  }
  if {![llength $net]} { return 0 }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}
}

report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set unannotated 0
set unloaded 0
set listing 0
set headers 0
set stream [open $out/annotation.rpt]
while {[gets $stream line] >= 0} {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
    set listing 1
    incr headers
  } elseif {$listing && [regexp {^\s+(\S+)} $line -> name]} {
    if {[has_load $name]} {
      incr unannotated
      puts "UNANNOTATED $name"
    } else {
      incr unloaded
    }
  }
}
close $stream
if {$headers != 2} {
  error "report_parasitic_annotation gave no driver counts, see $out/annotation.rpt"
}
result unannotated_nets $unannotated
result unloaded_drivers $unloaded

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------

# Mean, earliest and latest arrival of each clock at its registers, with the
# core clock split into the top's own registers and the partitions'.
proc partition_of {pin_name} {
  foreach name $::instances {
    if {[string first "$name/" $pin_name] == 0} {
      return $name
    }
  }
  return top
}

# Before the tree the clocks are ideal, and a clock pin's arrival means
# nothing, so none is reported.
set arrivals {}
if {$::clock_tree_built} {
  set arrivals [::clock_arrival::latencies]
}
foreach clock {clk clk_ctl} {
  foreach group {top partitions all} {
    set times($clock,$group) {}
  }
  if {![dict exists $arrivals $clock]} continue
  dict for {pin corners} [dict get $arrivals $clock] {
    dict for {name seconds} $corners {
      set ps [sta::time_sta_ui $seconds]
      lappend times($clock,all) $ps
      if {[partition_of [get_full_name $pin]] eq "top"} {
        lappend times($clock,top) $ps
      } else {
        lappend times($clock,partitions) $ps
      }
    }
  }
}

foreach clock {clk clk_ctl} {
  foreach group {top partitions all} {
    set values $times($clock,$group)
    if {![llength $values]} continue
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    result arrival_${clock}_${group} [format "%d %.1f %.1f %.1f" [llength $values] $mean $low $high]
  }
}

result done 1
