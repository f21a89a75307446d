# ------------------------------------------------------------------
# cpart_tile_fast.limits.toml
# Tile sign-off limits of the 1.2 GHz speed grade
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 48000                     # ceiling, twice the 24,000-cell estimate

# ---------------------------- corners -----------------------------

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# ----------------------------- clocks -----------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ------------------------ power and layers ------------------------

# The tile takes 0.8% of the 3% IR limit and the top 2.2%, because their drops add.
[limits]
ir_drop_pct = 0.8

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0

# ------------------------------ outline ----------------------------

# 145.908 um by 93.960 um, the outline of the 1.1 GHz design, so that
# the speed grade is a drop-in
[[goal]]
figure = "die_area_um2"
max    = 13710
