# ====================================================================
# cpart_tile_eco.toml
# Tile sign-off after the kit update ECO
# ====================================================================

include = ["signoff/cpart_tile.limits.toml", "signoff/cpart_tile_sources.toml"]
design  = "designs/cpart_tile.json"

# ----------------------------- files ------------------------------

# The ECO changes no logic, so the frozen synthesis stays the reference.
[files]
synth = "build/cpart_tile/synth.v"
def   = "build/cpart_tile_eco/6_final.def"
gds   = "build/cpart_tile_eco/6_final.gds"

# ---------------------------- corners -----------------------------

# Wire capacitance of the kit update, 12% up on M1 to M3 and 8% on M4
# to M7, in extraction rules derived from the installed kit at build
# time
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

# ----------------------------- frozen -----------------------------

# The top places eight copies of the tile from its abstract, so the
# outline, the pins and the SRAMs stay where the frozen tile has them.
# Standard cells may move: swapped cells that grew and cells of the
# timing repair are legalized among the others, which stay locked.
[frozen]
start  = "build/cpart_tile/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["*_", "rebuffer*"]
reason = "standard cells that the ECO swapped, resized, added or removed, and the cells that legalization moved to make room for them; the four SRAMs match no pattern and stay fixed"

# ---------------------------- sources -----------------------------

[[rebuilt]]
committed = "signoff/cpart_tile_sources.toml"
built     = "build/cpart/cpart_tile_sources.toml"
