# ------------------------------------------------------------------
# place_spares.tcl
# Spare clusters after detailed placement
# ------------------------------------------------------------------

# The stage reads the installed kit's wire RC, so the update's is read
# again for the report.
source $::env(LAYER_PARASITICS_FILE)

# The spare script keeps its state in global variables
uplevel #0 [list source $::env(SPARE_SCRIPT)]

estimate_parasitics -placement
source $::env(FAST_PLACE_REPORT)
