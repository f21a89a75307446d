# ====================================================================
# cpart_tile_fix.toml
# Tile sign-off after the functional ECO
# ====================================================================

include = ["signoff/cpart_tile.limits.toml", "signoff/cpart_tile_sources.toml",
           "signoff/cpart_tile_fix_frozen.toml"]
design  = "designs/cpart_tile_fix.json"

# ----------------------------- files ------------------------------

# The patched RTL, synthesized with the frozen script, is the reference.
[files]
synth = "build/cpart_tile_fix/synth.v"
def   = "build/cpart_tile_fix/6_final.def"
gds   = "build/cpart_tile_fix/6_final.gds"

# ---------------------------- corners -----------------------------

# The ECO starts from the kit update's database and keeps its
# extraction rules at every corner.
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

# ---------------------------- sources -----------------------------

# The [frozen] table lists the ECO's changes by name, so the ECO stage
# writes it and the committed copy must equal the built one.
[[rebuilt]]
committed = "signoff/cpart_tile_fix_frozen.toml"
built     = "build/cpart_tile_fix/cpart_tile_fix_frozen.toml"

[[rebuilt]]
committed = "signoff/cpart_tile_sources.toml"
built     = "build/cpart/cpart_tile_sources.toml"
