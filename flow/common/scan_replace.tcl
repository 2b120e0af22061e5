# ============================================================================
# scan_replace.tcl : swap plain flops for scan flops
# ============================================================================

# OpenROAD's scan_replace finds no scan twin in ASAP7, so each DFFHQNx<n> is
# rebuilt as SDFHx<n> of the same threshold flavor. Both cells have only QN
# and the same function, so the netlist keeps its meaning. Reset
# synchronizer stages are left alone and listed.

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_port eq "NULL"} {
  utl::error FLW 901 "scan enable port $::env(SCAN_ENABLE) not found"
}
set enable_net [$enable_port getNet]

# Candidates
set plain     {}
set excluded  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend excluded $name
  } else {
    lappend plain $inst
  }
}

# Replacement
set replaced 0
foreach inst $plain {
  set name   [$inst getName]
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavor
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "no SDFHx${drive}_ASAP7_75t_$flavor for $name"
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr replaced
}

# Supplies of the new cells
global_connect

# Flops left without scan
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master getType] ne "BLOCK"
      && ![string match SDFH* [$master getName]]} {
    lappend others "[$inst getName] [$master getName]"
  }
}

utl::info FLW 903 "scan replacement: $replaced flops, [llength $excluded] synchronizer stages kept"
set report [open $::env(REPORTS_DIR)/scan_excluded.txt w]
foreach line [lsort $others] {
  puts $report $line
}
close $report
