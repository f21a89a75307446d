# ------------------------------------------------------------------
# cpart_tile.limits.toml
# Tile sign-off limits from the specification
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
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ------------------------ power and layers ------------------------

# The tile takes 1.0% of the 3% IR limit and the top 2.0%, because their drops add.
[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0

# ------------------------------ outline ----------------------------

# 145.908 um by 93.960 um, from the cells and SRAMs at 53% starting
# utilization, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max    = 13710
