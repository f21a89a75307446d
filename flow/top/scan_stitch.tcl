# ------------------------------------------------------------------
# scan_stitch.tcl
# Top scan chains stitched after the first placement
# ------------------------------------------------------------------

# The pins are placed in the floorplan, so the flow skips its own first
# placement. A plain one here gives the stitching its locations.
global_placement -density $::env(PLACE_DENSITY)

source [file join $::env(TOP_FLOW_DIR) .. scan stitch_chains.tcl]
