# ------------------------------------------------------------------
# eco.mk
# Router options of the kit update ECO
# ------------------------------------------------------------------

# ------------------------------ hold ------------------------------

# The top's ECO repairs hold only where an end misses the margin.
# laypnr otherwise pads every end that meets hold narrowly: on the
# routed top that was 2,260 buffers, one of them on a column input
# path that then missed setup by 3 ps.
TOP_ECO_HOLD_ARGS := -hold_missed_only

# The frozen top's own repair on its routed wires takes the same option
# for the few ends that the extraction shows short of hold.
TOP_ROUTED_HOLD_ARGS := -hold_missed_only
