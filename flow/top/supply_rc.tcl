# ------------------------------------------------------------------
# supply_rc.tcl
# Resistance of the supply-only layers M8 and M9
# ------------------------------------------------------------------

# Values of the kit's extraction rules at the least width, in kohm/um
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3
