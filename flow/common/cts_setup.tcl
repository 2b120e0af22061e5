# ============================================================================
# cts_setup.tcl : clock wire model before the tree is built
# ============================================================================

# The platform models clock wires at the resistance of the lower layers.
# Trunks are routed on M5, whose resistance is less than half of it, so the
# builder would otherwise insert far more buffers than the tree needs.
set_wire_rc -clock -layer M5
