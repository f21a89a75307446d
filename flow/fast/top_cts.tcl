# ------------------------------------------------------------------
# top_cts.tcl
# Clock wire estimate of the 1.2 GHz top
# ------------------------------------------------------------------

# The tree is routed on M5 and above, which have under half the
# resistance that the platform assumes for clock wires.
set_wire_rc -clock -layer $::env(TOP_CLOCK_LAYER)

source $::env(FAST_CTS_HOOK)
