# ------------------------------------------------------------------
# scan_stitch.tcl
# First placement, then scan chains by location
# ------------------------------------------------------------------

# The pins are fixed in the floorplan, so the flow skips its own first
# placement. A plain one here gives the stitching its locations, and the
# timing-driven placement that follows sees the finished chains.
global_placement -density $::env(PLACE_DENSITY)

source [file join $::env(TILE_FLOW_DIR) .. scan stitch_chains.tcl]
