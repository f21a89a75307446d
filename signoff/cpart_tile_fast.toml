# ====================================================================
# cpart_tile_fast.toml
# Tile sign-off of the 1.2 GHz grade
# ====================================================================

include = ["signoff/cpart_tile_fast.limits.toml", "signoff/cpart_tile_sources.toml"]
design  = "designs/cpart_tile_fast.json"

# ----------------------------- files ------------------------------

[files]
synth = "build/cpart_tile_fast/synth.v"
def   = "build/cpart_tile_fast/6_final.def"
gds   = "build/cpart_tile_fast/6_final.gds"

# ---------------------------- corners -----------------------------

# The grade is built on the updated kit, with its extraction rules at
# every corner.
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
model = ["build/fast/tb/fakeram_256x64.sv"]

# ------------------------------ modes -----------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cpart_tile_fast_func.sdc"]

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
reason = "the layout swaps every flop for a scan flop and stitches the chains, first by location and again in clock tree order, and spare flops are in no chain"

# ----------------------------- frozen -----------------------------

# The grade is a drop-in for release 1.3's tile: outline, ports, pin
# shapes and pin order are held to its spare base.
[frozen]
start = "build/cpart_tile_spare/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ---------------------------- sources -----------------------------

[[rebuilt]]
committed = "signoff/cpart_tile_sources.toml"
built     = "build/cpart_fast/cpart_tile_sources.toml"
