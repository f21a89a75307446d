# ------------------------------------------------------------------
# scan_stitch.tcl
# Top scan chains stitched after the first placement
# ------------------------------------------------------------------

# The flow's first placement has just run without pins, which is all
# the stitching needs. The pins follow the chains' ends when they are
# placed in the next step.
source [file join $::env(TOP_FLOW_DIR) .. scan stitch_chains.tcl]
