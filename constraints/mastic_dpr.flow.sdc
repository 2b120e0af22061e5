# ============================================================================
# mastic_dpr.flow.sdc : implementation constraints of the top
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 943  -waveform {0 471.5} [get_ports clk]
create_clock -name clk_ctl -period 1886 -waveform {0 943}   [get_ports clk_ctl]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# clk_ctl is divided from clk outside the block and may reach its pin up to
# 30 ps away from the matching clk edge, so that offset is added both ways.
set_clock_uncertainty -from clk     -to clk_ctl -setup 58
set_clock_uncertainty -from clk     -to clk_ctl -hold  38
set_clock_uncertainty -from clk_ctl -to clk     -setup 58
set_clock_uncertainty -from clk_ctl -to clk     -hold  38

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en is left free, as in the sign-off shift mode, so that placement and
# repair see the shift paths and give them hold buffers.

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

# Shift paths are timed here at the core clock, so the scan ports keep the
# 30% share of the period that their 3 ns shift budget gives them.
set scan_in  [get_ports {scan_en scan_in[*]}]
set scan_out [get_ports scan_out[*]]

set_input_delay  {*}$core -max 283 $scan_in
set_input_delay  {*}$core -min 0   $scan_in
set_output_delay {*}$core -max 283 $scan_out
set_output_delay {*}$core -min 0   $scan_out

# scan_en reaches every scan flop and clock gate, and it only changes under
# the 10 ns test clock. In functional operation it is held at 0. Its setup
# is therefore given ten cycles of the capturing clock here, at least one
# test clock period, while hold keeps the single-cycle check. Both count in
# capture cycles, since clk_ctl flops capture it too. The sign-off shift
# mode times these paths at the test clock against the port's 3 ns budget,
# so this exception stays in the flow.
set_multicycle_path -setup -end 10 -from [get_ports scan_en]
set_multicycle_path -hold  -end 9  -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous inputs that enter two-flop synchronizers, so
# they have no clocked budget. Each is bounded to one cycle of its own clock,
# and hold is cut because the synchronizer absorbs any arrival.
set_max_delay 943  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 1886 -ignore_clock_latency -from [get_ports ctl_rst_n]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
