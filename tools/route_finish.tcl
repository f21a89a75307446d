# ------------------------------------------------------------------
# route_finish.tcl
# Last markers of the tile's detailed route
# ------------------------------------------------------------------

# Detailed routing can leave a few end-of-line markers in crowded pin
# access on M2 (two on u_pack nets in one run), which a second
# detailed_route does not open. finish_route mends them on the routed
# wires in about a second.
set left [finish_route]
puts "route_finish: $left markers left"
