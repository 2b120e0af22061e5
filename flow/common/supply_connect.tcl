# ============================================================================
# supply_connect.tcl : join placed cells' supply pins to the grid
# ============================================================================

# Repair and legalization add buffers whose supply pins stay on no net until
# the flow's final report; connect them here so that every placed database
# passes the supply check.
global_connect
