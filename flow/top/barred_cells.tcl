# ------------------------------------------------------------------
# barred_cells.tcl
# Barred cells ahead of the floorplan's timing repair
# ------------------------------------------------------------------

# The floorplan step repairs timing before the flow bars any cell, and
# would otherwise swap most of the logic to RVT.
set_dont_use $::env(DONT_USE_CELLS)
