# ============================================================================
# final_report.tcl : resistance of the power-only layers
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the final drop
# analysis on the grid's top straps. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
