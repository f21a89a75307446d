# ------------------------------------------------------------------
# level_parasitics.tcl
# Placement parasitics of one level as SPEF
# ------------------------------------------------------------------

foreach lef $::env(LEVEL_LEFS) {
    read_lef $lef
}
foreach lib $::env(LEVEL_LIBS) {
    read_liberty $lib
}
read_def $::env(LEVEL_DEF)

source $::env(LEVEL_RC)

# Wires are estimated from where the cells stand until the level is
# routed and extracted.
estimate_parasitics -placement -spef_file $::env(LEVEL_SPEF)
