# ============================================================================
# partition_views.tcl : run-time copies of the partition's Liberty views
# ============================================================================

# Usage: tclsh partition_views.tcl IN_DIR OUT_DIR
#
# A view written before the partition's clock tree has an ideal clock net, so
# its clock pin carries the whole sink capacitance (about 2.5 pF), which no
# top buffer drives in under a nanosecond. Such a view is recognised by its
# zero shortest clock tree path. In its copy the clock pin takes the input
# capacitance of the BUFx12 root buffer that the partition's own tree puts
# there. A view of a built tree is copied unchanged.

set buffer_input_ff 1.121

lassign $argv in_dir out_dir
if {$in_dir eq "" || $out_dir eq ""} {
  puts stderr "usage: tclsh partition_views.tcl IN_DIR OUT_DIR"
  exit 2
}
file mkdir $out_dir

set views [glob -nocomplain -directory $in_dir dpr_partition_*.lib]
if {[llength $views] == 0} {
  puts stderr "partition_views: no dpr_partition_*.lib in $in_dir"
  exit 1
}

foreach view $views {
  set target [file join $out_dir [file tail $view]]
  set in [open $view r]
  set text [read $in]
  close $in

  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    puts stderr "partition_views: no clock pin in $view"
    exit 1
  }
  set body [string range $text $start [expr {$start + 4000}]]
  set ideal [regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("0\.0+"\)} $body]

  if {$ideal} {
    regexp -indices {capacitance\s*:\s*[0-9.]+;} $body cap
    set first [expr {$start + [lindex $cap 0]}]
    set last  [expr {$start + [lindex $cap 1]}]
    set text  [string replace $text $first $last "capacitance : $buffer_input_ff;"]
  }

  # An unchanged copy keeps its time stamp, so that the flow does not start
  # again from synthesis.
  if {[file exists $target]} {
    set in [open $target r]
    set old [read $in]
    close $in
    if {$old eq $text} {
      continue
    }
  }
  set out [open $target.tmp w]
  puts -nonewline $out $text
  close $out
  file rename -force $target.tmp $target
  puts "partition_views: $target ([expr {$ideal ? {ideal clock pin given a root buffer's load} : {copied}}])"
}
