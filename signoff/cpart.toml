# ====================================================================
# cpart.toml
# Engine top sign-off configuration
# ====================================================================

include = "signoff/cpart.limits.toml"
design  = "design.json"

# ----------------------------- macros -----------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]
