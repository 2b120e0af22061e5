# ============================================================================
# dpr_partition.shift.sdc : scan shift constraints of the partition
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The clock port carries the 100 MHz test clock.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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

# The banks have a typical view only, so they are derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Boundary ports
# ----------------------------------------------------------------------------

# The functional ports keep their functional budgets against the test clock.
set core [at_mean_arrival clk]
set outside 471

# Configuration
set_input_delay {*}$core -max $outside [get_ports {cfg_we cfg_addr[*] cfg_data[*]}]

# Records and updates
set_input_delay  {*}$core -max $outside [get_ports {rec_valid rec_last rec_data[*]}]
set_output_delay {*}$core -max $outside [get_ports {upd_out_valid upd_out_last upd_out_data[*]}]
set_input_delay  {*}$core -max $outside [get_ports {upd_in_valid upd_in_last upd_in_data[*]}]
set_output_delay {*}$core -max $outside [get_ports upd_in_credit]

# Drain
set_input_delay  {*}$core -max $outside [get_ports drain_start]
set_output_delay {*}$core -max $outside [get_ports {marker_done pix_valid pix_data[*]}]

# Halo
set_output_delay {*}$core -max $outside [get_ports {halo_w_valid halo_w_data[*] halo_e_valid halo_e_data[*]}]
set_input_delay  {*}$core -max $outside [get_ports {
  halo_from_w_valid halo_from_w_data[*] halo_from_e_valid halo_from_e_data[*]
}]

# BIST and status
set_input_delay  {*}$core -max $outside [get_ports bist_req]
set_output_delay {*}$core -max $outside [get_ports {bist_done bist_fail[*] idle}]

# Synchronous reset from the top's distribution registers
set_input_delay {*}$core -max $outside [get_ports rst_n]

# Hold against a launch at the mean arrival
set_input_delay  {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -min 0 [all_outputs]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains pass from partition to partition through the top without a flop,
# so the test period is split evenly between the two sides.
set scan_in  [get_ports {scan_en scan_in[*]}]
set scan_out [get_ports scan_out[*]]

set_input_delay  {*}$core -max 5000 $scan_in
set_output_delay {*}$core -max 5000 $scan_out
