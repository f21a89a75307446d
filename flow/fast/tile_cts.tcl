# ------------------------------------------------------------------
# tile_cts.tcl
# Tree and repair settings of the 1.2 GHz tile
# ------------------------------------------------------------------

source $::env(FAST_CTS_HOOK)
source [file join [file dirname [info script]] hold_trunk.tcl]
