# ============================================================================
# pdn.tcl : power grid of mastic_dpr
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# Rails serve the strip only, because the partitions cut every row beneath
# them. The partitions' abstracts block M1 to M6, so the rails climb straight
# to M7, whose straps also land on the partitions' M6 pins at under 20 um
# pitch. M8 and M9 carry no signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54   -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54   -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32  -pitch 16.2  -offset 4.05
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 12.5  -offset 3.0

# The M9 pairs repeat five times per 50 um bump pitch and sit 6.6 um and
# 3.4 um west of each bump column (x = 23.628 + 50k), so every 16 um pad
# covers two whole straps of its own net. At a 12.5 um pitch a VDD pad
# covered one VDD strap and a VSS pad two VSS straps.
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.0  -offset 4.868

add_pdn_connect -grid core -layers {M1 M2}
# The stack from the rails to M7 ends in a row of V6 cuts across the M7
# strap, 34 nm apart at pdngen's default pitch against the deck's 45 nm.
# A -cut_pitch here would change every via of the stack, so pdn_vias.tcl
# (POST_PDN_TCL) mends the V6 arrays alone.
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
# Default via arrays break the deck's cut spacing on V8.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Default via arrays between M6 and M7 break the V6 spacing rule.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells dpr_partition
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Ingress buffer macros
# ----------------------------------------------------------------------------

# Their supply rails are horizontal M4 across the macro, so M5 straps cross
# them 2 um clear of the pin edge. M5 and M7 both run north-south and never
# cross, so horizontal M6 straps, as in the partition's grid, join the M5
# straps to the core's M7. Without them the macros' supply pins are left
# unconnected; the flow's final power-grid check stopped on that
# (runs/first_pass.rst).
define_pdn_grid -name ingress -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid ingress -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 2.0
add_pdn_stripe -grid ingress -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid ingress -layers {M4 M5}
add_pdn_connect -grid ingress -layers {M5 M6}
add_pdn_connect -grid ingress -layers {M6 M7} -cut_pitch {0.34 0.08}
