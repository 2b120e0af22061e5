# ============================================================================
# dpr_partition.flow.sdc : implementation constraints of the partition
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 943 -waveform {0 471.5} [get_ports clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en is left free, as in the sign-off shift mode, so that placement and
# repair see the shift paths and give them hold buffers.

# ----------------------------------------------------------------------------
# Load and derates
# ----------------------------------------------------------------------------

# The inputs have no driving cell, unlike in the sign-off modes, because the
# timing views are written from these constraints and write_timing_model
# would count a driver into every arc.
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

# Every port meets a flop on both sides of the edge, so the period is split
# evenly between the top and the partition.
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

# Shift paths are timed here at the core clock, with the same even split as
# the other ports.
set_input_delay  {*}$core -max $outside [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max $outside [get_ports scan_out[*]]

# scan_en reaches every scan flop and clock gate, and it only changes under
# the 10 ns test clock. In functional operation it is held at 0. Its setup
# is therefore given ten cycles of the capturing clock here, at least one
# test clock period, while hold keeps the single-cycle check. The sign-off
# shift mode times these paths at the test clock against the port's 5 ns
# budget, so this exception stays in the flow.
set_multicycle_path -setup -end 10 -from [get_ports scan_en]
set_multicycle_path -hold  -end 9  -from [get_ports scan_en]
