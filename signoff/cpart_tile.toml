# ====================================================================
# cpart_tile.toml
# Tile sign-off configuration
# ====================================================================

include = "signoff/cpart_tile.limits.toml"
design  = "designs/cpart_tile.json"

# ----------------------------- macros -----------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]
