# ------------------------------------------------------------------
# top_post_cts.tcl
# Column input clocking, then the top's repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] early_gates.tcl]
source [file join [file dirname [info script]] port_flops.tcl]
source $::env(FAST_CTS_REPAIR)
