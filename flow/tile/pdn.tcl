# ------------------------------------------------------------------
# pdn.tcl
# Tile power grid, M1 to M6
# ------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------

# The M6 straps are the tile's supply pins. The top joins them from its
# own M7 straps, which cross every one of them.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps are 0.216 um wide. The rows above the last M6 strap hang
# 3.4 um off it on M5 alone, and at 0.12 um they lost 6 to 9 mV there.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# V4 and V5 cuts stand 40 nm apart, clear of the deck's 33 nm. A V5 cut
# is a bar across the M6 strap, so its y pitch is the bar's length and
# one spacing.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.064 0.322}

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------

# The SRAM's supply pins are M4 bars across the whole macro, and M5
# straps over it take them up to the M6 straps. The grid's halo stays
# inside the row cut, so the last rail below the macro still meets the
# core straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.35
# One row of V4 cuts on each SRAM supply bar. The bars are 0.096 um high,
# and two rows draw an M4 pad of that height, which breaks M4.W.3 (no
# even multiple of the 0.024 um width) where the SRAM has no layout.
add_pdn_connect -grid sram -layers {M4 M5} -cut_pitch {0.064 0.072} -max_rows 1
add_pdn_connect -grid sram -layers {M5 M6} -cut_pitch {0.064 0.322}
