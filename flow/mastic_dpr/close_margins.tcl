# ============================================================================
# close_margins.tcl : ECO-only hold margin at the partitions' inputs, for the
# repair round "close" (sourced by flow/mastic_dpr/repair_eco.tcl through
# REPAIR_ECO_EDITS, after the parasitics are read and before the repairs)
# ============================================================================
#
# The top reads each partition through its timing view, whose hold time at
# an input folds in the partition's own clock path. Flat timing
# (scripts/flat_timing.sh), which reads the partition's netlist and SPEF in
# its place, derates that clock path late by the SDC's 5% as part of the
# capture clock, and read the boundary up to 12.8 ps worse than the views
# (u_part0/rec_data[6]: +1.8 ps with the view, -12.8 ps flat; every flat
# hold miss ended on a partition input register).
#
# Raising the partition's hold checks by 10% (-early applies to hold
# checks, -late to setup) puts that input at -13.8 ps in the top's own
# timing, close to the flat figure; 5% put it at -6.0 ps. With it, 340
# partition inputs stand below the round's 5 ps hold margin, and the
# worst setup slack of any of them is +469 ps at SS (probe on the mended
# layout, runs/close_route.rst 1). The margin lives only in the repair
# session: the sign-off SDC and the views are unchanged.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */dpr_partition]
