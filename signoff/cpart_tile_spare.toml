# ====================================================================
# cpart_tile_spare.toml
# Tile sign-off of the spare base
# ====================================================================

include = ["signoff/cpart_tile.limits.toml", "signoff/cpart_tile_sources.toml"]
design  = "designs/cpart_tile_fix.json"

# ----------------------------- files ------------------------------

# The spares add no function, so the functional ECO's synthesis of the
# patched RTL stays the reference.
[files]
synth = "build/cpart_tile_fix/synth.v"
def   = "build/cpart_tile_spare/6_final.def"
gds   = "build/cpart_tile_spare/6_final.gds"

# ---------------------------- corners -----------------------------

# The spare stage keeps the kit update's extraction rules at every corner.
[[corner]]
name = "SS"
rcx  = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "build/kit_update/rcx_patterns.rules"

# ----------------------------- macros -----------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["build/fix/tb/fakeram_256x64.sv"]

# ------------------------------ modes -----------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cpart_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cpart_tile_shift.sdc"]

# -------------------------- port budgets --------------------------

# The tile side of each boundary path takes 40% of the period.
[[timing.port]]
name       = "*"
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5

# ------------------------------ scan ------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps every flop for a scan flop and stitches the chains, and the ECO links each new register into the nearest chain of its clock"

# ----------------------------- frozen -----------------------------

# Spares go into free sites and only their tie nets are routed, so every
# start cell, port and pin stays where the functional ECO left it.
[frozen]
start = "build/cpart_tile_fix/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Exactly the 42 tie nets, one for each cluster, are routed. A goal's
# value is a formula of other figures, so the count is held by both
# bounds.
[[goal]]
figure = "nets_rerouted"
min    = 42
max    = 42

# ---------------------------- sources -----------------------------

[[rebuilt]]
committed = "signoff/cpart_tile_sources.toml"
built     = "build/cpart/cpart_tile_sources.toml"
