# ============================================================================
# macro_liberty.tcl : macro Liberty copies without power data
# ============================================================================

# The macros are charged a fixed power at the workload, so their kit views
# must carry none of their own. Usage: tclsh macro_liberty.tcl OUT_DIR NAME...

set lib_dir  /opt/orfs/flow/platforms/asap7/lib/NLDM
if {[info exists ::env(FLOW_HOME)]} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
}

lassign $argv out_dir
set names [lrange $argv 1 end]
if {$out_dir eq "" || [llength $names] == 0} {
  puts stderr "usage: tclsh macro_liberty.tcl OUT_DIR NAME..."
  exit 2
}
file mkdir $out_dir

foreach name $names {
  set source $lib_dir/$name.lib
  set target $out_dir/$name.lib
  if {[file exists $target] && [file mtime $target] >= [file mtime $source]
      && [file mtime $target] >= [file mtime [info script]]} {
    continue
  }

  set in [open $source r]
  set lines [split [read $in] "\n"]
  close $in

  # Power groups and leakage
  set kept {}
  set depth 0
  set removed 0
  foreach line $lines {
    if {$depth > 0} {
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      continue
    }
    if {[regexp {^\s*(internal_power|leakage_power)\s*\(} $line]} {
      set depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      incr removed
      continue
    }
    if {[regexp {^\s*cell_leakage_power\s*:} $line]} {
      incr removed
      continue
    }
    lappend kept $line
  }
  if {$removed == 0} {
    puts stderr "macro_liberty: no power data found in $source"
    exit 1
  }

  set out [open $target.tmp w]
  puts -nonewline $out [join $kept "\n"]
  close $out
  file rename -force $target.tmp $target
  puts "macro_liberty: $target ($removed power groups removed)"
}
