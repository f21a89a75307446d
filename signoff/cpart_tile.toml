# ====================================================================
# cpart_tile.toml
# Tile sign-off configuration
# ====================================================================

include = ["signoff/cpart_tile.limits.toml", "signoff/cpart_tile_sources.toml"]
design  = "designs/cpart_tile.json"

# ----------------------------- files ------------------------------

[files]
synth = "build/cpart_tile/synth.v"
def   = "build/cpart_tile/6_final.def"
gds   = "build/cpart_tile/6_final.gds"

# ----------------------------- macros -----------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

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
reason = "the layout swaps every flop for a scan flop and stitches the chains, first by location and again in clock tree order"

# ---------------------------- sources -----------------------------

[[rebuilt]]
committed = "signoff/cpart_tile_sources.toml"
built     = "build/cpart/cpart_tile_sources.toml"
