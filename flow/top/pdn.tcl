# ------------------------------------------------------------------
# pdn.tcl
# Top power grid, M7 over the tiles and an M8 and M9 mesh
# ------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------- core grid -----------------------------

# The chip's bumps land on M9, so the M9 straps are the top's supply
# pins. M8 and M9 repeat every 50/9 um for each rail, which puts a
# crossing of each rail within 2.8 um in x and in y of any bump on a
# 50 um lattice.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The spine and the edge columns carry dense register banks on the thin
# M1 and M2 rails, which reach M7 directly. Their M7 straps stand every
# 5 um for each rail, twice as close as over the tiles. At 10 um a
# dense cluster midway between two VSS straps dropped 11 mV along its
# rails alone.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.956 -pitch 5.0 -offset 2.0 \
  -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.178 -pitch 5.556 -offset 2.5 \
  -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.178 -pitch 5.556 -offset 2.5 \
  -starts_with POWER

# Default via arrays above M6 break the cut spacing of the deck
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------- tile grid -----------------------------

# One M7 strap per rail every 10 um, at the same offset from each tile's
# west edge, so that every instance is fed at the same points of its M6
# supply pins. The tile's own sign-off takes its feed at those points.
# The top's drop analysis draws each tile's current from the middle of
# its M6 pins, so a VDD and a VSS strap flank the tile's centre line
# (72.954 um) 0.8 um to either side. With one strap per rail every 20 um
# and the middle 9 um from the nearest VDD strap, 16 of the 23 mV drop
# lay along M6.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells cpart_tile -grid_over_boundary

add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 1.056 -pitch 10.0 -offset 2.154 \
  -starts_with POWER

add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8} -cut_pitch 0.078
