# ============================================================================
# unit_timing_sta.tcl : OpenSTA setup report of one mapped module
# ============================================================================

set top     $::env(UNIT_TOP)
set out_dir $::env(UNIT_OUT)

foreach lib [concat $::env(UNIT_LOGIC_LIBS) $::env(UNIT_MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $out_dir/netlist.v
link_design $top

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period $::env(UNIT_PERIOD_PS) [get_ports clk]
set clock_names {clk}

if {[llength [get_ports -quiet clk_ctl]]} {
  create_clock -name clk_ctl -period [expr {2 * $::env(UNIT_PERIOD_PS)}] [get_ports clk_ctl]
  lappend clock_names clk_ctl
}

set_clock_uncertainty -setup 28 [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The macro views are typical only, so they carry twice the usual derate.
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# ----------------------------------------------------------------------------
# Ports at zero external delay
# ----------------------------------------------------------------------------

set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clock_names} {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

set cell_count 0
set flop_count [llength [all_registers -cells]]
set macro_count 0
set area 0.0
set by_flavor [dict create L 0 R 0 SL 0]

foreach cell [get_cells *] {
  set lib_cell [get_property $cell liberty_cell]
  set name [get_property $lib_cell name]
  set area [expr {$area + [get_property $lib_cell area]}]
  incr cell_count
  if {[regexp {^fake} $name]} {
    incr macro_count
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    dict incr by_flavor $flavor
  }
}

puts ""
puts "Module        $top"
puts "Corner        SS, 0.63 V, 100 C, no wires"
puts "Clock         clk [format %.0f $::env(UNIT_PERIOD_PS)] ps, 28 ps uncertainty, 5% late derate"
puts "Cells         $cell_count ($flop_count sequential, $macro_count macros)"
puts "Area          [format %.1f $area] um2"
puts "Flavors       LVT [dict get $by_flavor L], RVT [dict get $by_flavor R], SLVT [dict get $by_flavor SL]"
if {$cell_count > $macro_count} {
  puts "SLVT share    [format %.1f [expr {100.0 * [dict get $by_flavor SL] / ($cell_count - $macro_count)}]]%"
}

# ----------------------------------------------------------------------------
# Setup paths
# ----------------------------------------------------------------------------

set registers [all_registers]

puts "\n==== Worst register to register path"
report_checks -path_delay max -from $registers -to $registers \
  -fields {fanout slew cap} -digits 1

puts "\n==== Worst register to register endpoints"
report_checks -path_delay max -from $registers -to $registers \
  -group_path_count 20 -endpoint_path_count 1 -format end -digits 1

puts "\n==== Summary"
report_worst_slack -max -digits 1
report_tns -digits 1

puts "\n==== Worst paths from inputs and to outputs"
report_checks -path_delay max -from $data_inputs -format end -group_path_count 5 -digits 1
report_checks -path_delay max -to [all_outputs] -format end -group_path_count 5 -digits 1

puts "\n==== Unconstrained or unclocked"
check_setup -verbose
