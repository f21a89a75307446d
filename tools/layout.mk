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

# The 1.2 GHz top's tree is built of SLVT buffers from a strong root.
# Left to choose, the builder put a delay cell at the root (Run 031).
# Every port path pays the derates on the whole insertion delay, and at
# 833 ps the column inputs' window between setup and hold is too narrow
# for the 1.1 GHz tree's delay.
FAST_CLOCK_BUFFERS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL \
                      BUFx24_ASAP7_75t_SL
TOP_FAST_CTS_ARGS  := $(TOP_CTS_ARGS) -root_buf BUFx24_ASAP7_75t_SL -buf_list {$(FAST_CLOCK_BUFFERS)}

# The 1.2 GHz tile's tree takes the same buffers. Its insertion delay
# sets the top's, as the top clocks its registers with the tiles'.
TILE_FAST_CTS_ARGS := $(TILE_CTS_ARGS) -root_buf BUFx24_ASAP7_75t_SL -buf_list {$(FAST_CLOCK_BUFFERS)}
