# ------------------------------------------------------------------
# cpart_fast.limits.toml
# Engine top sign-off limits of the 1.2 GHz speed grade
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 32000                     # ceiling, twice the top's own 16,000-cell estimate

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
name           = "reg_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ----------------------------- ports ------------------------------

# Column input
[[timing.port]]
name      = ["col_*"]
modes     = ["func"]
input_ns  = [0.0, 0.591]
output_ns = [0.0, 0.591]

# Line output
[[timing.port]]
name      = ["line_*"]
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]

# Register port, on reg_clk
[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Core reset, held at half of the 1.1 GHz period, because the chip's
# reset net does not shrink with the period
[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.4545]

# Scan ports, and every port in shift
[[timing.port]]
name       = "*"
modes      = ["func", "shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Drive and load
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ------------------------ power and layers ------------------------

# The top takes 2.2% of the 3% IR limit and each tile 0.8%, because their drops add.
[limits]
ir_drop_pct = 2.2

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# The SRAMs are inside the hardened tile, whose limits give their 3 mW,
# so each tile counts here at the power of its own run.

# ---------------------------- throughput ---------------------------

# Eight values per cycle, measured by the sustained workload run
[[goal]]
figure = "bench_values_per_cycle"
min    = 7.6

# ------------------------------ outline ----------------------------

# The die of the 1.1 GHz design: four tiles of 145.908 um by 93.960 um in
# a row with three 10.044 um channels, the 50.22 um spine and the two edge
# columns, so that the speed grade is a drop-in
[[goal]]
figure = "die_area_um2"
max    = 154914
