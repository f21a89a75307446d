# ------------------------------------------------------------------
# dont_use.tcl
# Cells barred from synthesis and layout
# ------------------------------------------------------------------

set dont_use {}
set synthesis_dont_use {}

# ------------------- both synthesis and layout --------------------

# Flops without a scan twin
# The scan step replaces every flop with SDFH or SDFL, which have only QN.
# DFFHQx4 and DFFLQx4 have a Q output, so they could not be swapped in place.
lappend dont_use DFFHQx4_ASAP7_75t_*
lappend dont_use DFFLQx4_ASAP7_75t_*

# Asynchronous set and reset
# All resets are synchronous, and this flop has no scan twin either.
lappend dont_use DFFASRHQNx1_ASAP7_75t_*

# RVT
# RVT Liberty is loaded only so that the timer knows the port driver
# BUFx4_ASAP7_75t_R. Logic is built in LVT, with SLVT where timing needs it.
lappend dont_use *_ASAP7_75t_R

# ------------------------- synthesis only -------------------------

# Scan flops
# Synthesis maps plain QN flops, and the layout's scan step swaps them for
# SDFH after the floorplan. A scan flop chosen by synthesis as a mux flop
# would leave its scan pins taken.
lappend synthesis_dont_use SDFH*_ASAP7_75t_*
lappend synthesis_dont_use SDFL*_ASAP7_75t_*

# Delay cells
# Synthesis would take them as the smallest buffers. They are left to hold
# repair in layout.
lappend synthesis_dont_use HB*_ASAP7_75t_*
