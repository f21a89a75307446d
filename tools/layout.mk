# ------------------------------------------------------------------
# layout.mk
# Router options of the tile layout
# ------------------------------------------------------------------

# ---------------------------- clock tree --------------------------

# The tree builder spends skew on data paths unless it is bounded. 25 ps
# keeps the port registers inside the 30 ps window about the mean clock
# arrival that sign-off allows.
TILE_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 25

# The top's tree takes the same bound, for its column input and line
# output registers at the two ends of the die.
TOP_CTS_ARGS  := -sink_clustering_enable -repair_clock_nets -max_skew 25

# ---------------------------- routing -----------------------------

# Sourced after the tile's detailed route, ahead of the antenna check
TILE_ROUTE_HOOK := tools/route_finish.tcl
