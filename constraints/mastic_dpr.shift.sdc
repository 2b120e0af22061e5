# ============================================================================
# mastic_dpr.shift.sdc : scan shift constraints of the top
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clock ports carry the 100 MHz test clock.
create_clock -name clk     -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name clk_ctl -period 10000 -waveform {0 5000} [get_ports clk_ctl]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The two clock pins may still be 30 ps apart, so that offset is added both
# ways as in functional mode.
set_clock_uncertainty -from clk     -to clk_ctl -setup 58
set_clock_uncertainty -from clk     -to clk_ctl -hold  38
set_clock_uncertainty -from clk_ctl -to clk     -setup 58
set_clock_uncertainty -from clk_ctl -to clk     -hold  38

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en is left free, so that its paths to every scan-enable pin and clock
# gate test enable are timed at the test clock, for its changes between shift
# and capture as well as for shifting. The clock gates are open while it is 1.

# ----------------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The ingress macros have a typical view only, so they are derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Ingress stream, west edge
# ----------------------------------------------------------------------------

# The functional ports keep their functional budgets against the test clock.
set core [at_mean_arrival clk]

set ingress_in  [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]
set ingress_out [get_ports s_axis_tready]

set_input_delay  {*}$core -max 400 $ingress_in
set_input_delay  {*}$core -min 0   $ingress_in
set_output_delay {*}$core -max 400 $ingress_out
set_output_delay {*}$core -min 0   $ingress_out

# ----------------------------------------------------------------------------
# Egress stream, east edge
# ----------------------------------------------------------------------------

set egress_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]

set_output_delay {*}$core -max 450 $egress_out
set_output_delay {*}$core -min 0   $egress_out

# ----------------------------------------------------------------------------
# Register port and interrupt, north edge
# ----------------------------------------------------------------------------

set control [at_mean_arrival clk_ctl]

set register_in [get_ports {
  s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready
}]
set register_out [get_ports {
  s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
  s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] irq
}]

set_input_delay  {*}$control -max 950 $register_in
set_input_delay  {*}$control -min 0   $register_in
set_output_delay {*}$control -max 950 $register_out
set_output_delay {*}$control -min 0   $register_out

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set scan_in  [get_ports {scan_en scan_in[*]}]
set scan_out [get_ports scan_out[*]]

set_input_delay  {*}$core -max 3000 $scan_in
set_input_delay  {*}$core -min 0    $scan_in
set_output_delay {*}$core -max 3000 $scan_out
set_output_delay {*}$core -min 0    $scan_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous inputs that enter two-flop synchronizers, so
# they have no clocked budget. Each is bounded to one cycle of its own clock,
# and hold is cut because the synchronizer absorbs any arrival.
set_max_delay 943  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 1886 -ignore_clock_latency -from [get_ports ctl_rst_n]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
