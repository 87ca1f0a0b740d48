# ============================================================================
# connect_supplies.tcl : supply pins of cells added after the grid
# ============================================================================

# Buffers and resized cells from placement come without supply connections,
# and the flow itself connects them only at the end.
global_connect
