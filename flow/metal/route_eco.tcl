# ------------------------------------------------------------------
# route_eco.tcl
# Route the rewired nets with every other net held
# ------------------------------------------------------------------

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)

# Only the masks of M1 to M4 may change
set_routing_layers -signal M2-M4
set_global_routing_layer_adjustment M2-M4 0.3
global_route -guide_file $::env(ECO_WORK)/route.guide -verbose

detailed_route -output_drc $::env(ECO_WORK)/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1

# The report is judged at the splice, where held shapes are told apart
write_def $::env(ECO_ROUTED_DEF)
