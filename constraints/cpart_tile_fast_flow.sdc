# ------------------------------------------------------------------
# cpart_tile_fast_flow.sdc
# Tile constraints of the 1.2 GHz grade for the layout flow
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] cpart_tile_fast_func.sdc]

# ------------------------------ mode ------------------------------

# The layout frees scan_en, so that the scan data paths are timed at the
# functional clock and get hold repair for shift as well. scan_en itself
# is constant in both sign-off modes, so its own paths are not timed.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
