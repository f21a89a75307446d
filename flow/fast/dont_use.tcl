# ------------------------------------------------------------------
# dont_use.tcl
# Cells barred from the 1.2 GHz grade
# ------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. dont_use.tcl]

# ---------------------- banned by the kit update ------------------

# Every xp33 cell, and the smallest XOR2 and XNOR2, in every Vt
lappend dont_use *xp33_ASAP7_75t_*
lappend dont_use XOR2xp5_ASAP7_75t_*
lappend dont_use XNOR2xp5_ASAP7_75t_*
