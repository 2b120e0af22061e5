# ============================================================================
# tidy_edits.tcl : edits of the top's repair round "tidy"
# ============================================================================

# Sourced by repair_eco.tcl (REPAIR_ECO_EDITS) after the parasitics are
# read and the fillers removed, before the repairs. REPAIR_ECO_MARKERS is
# the close round's detailed-route marker report.

source [file join [file dirname [info script]] close_margins.tcl]

# ----------------------------------------------------------------------------
# Slew margin
# ----------------------------------------------------------------------------

# The sign-off extraction has read a pin at 339 ps that the flow's
# extraction put at or under the 320 ps limit, so the resize pass of this
# round works to 300 ps. The limit holds in this session only.
set_max_transition 300 [current_design]

# ----------------------------------------------------------------------------
# Cells beside supply via stacks
# ----------------------------------------------------------------------------

# At a spacing marker between a supply via stack's pad and a signal wire,
# the wire is the access to a cell pin whose shape lies beside the stack
# (a register's scan-enable strip under the rail, in every case seen). The
# cell is moved along its row, to the nearest free place within 20 um in
# which its pin clears the stack's column; its nets are then routed again
# as the round's changed cells. A cell with no such place is left in place
# and listed, for round "clear".

if {![env_var_exists_and_non_empty REPAIR_ECO_MARKERS]} {
  utl::error FLW 800 "tidy_edits: REPAIR_ECO_MARKERS is not set"
}
move_off_stacks [ord::get_db_block] [read_markers $::env(REPAIR_ECO_MARKERS)] 20
