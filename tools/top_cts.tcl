# ------------------------------------------------------------------
# top_cts.tcl
# Router settings of the top ahead of its clock tree
# ------------------------------------------------------------------

# The router's own cures of coupled nets buffer the resets, the tile
# inputs and every wire over a tile, which no limit asks for, and fill
# the spine. The setting is kept in the database, so it holds for every
# later stage.
set_signoff_parts -noise_cures 0 -even_trees 1

# The top's hold repair keeps laypnr's padding of ends that meet the
# margin narrowly. Its column inputs lie between setup and hold, and
# without the padding the kit update's wires took several of them under
# the hold margin, so that the ECO's hold buffers then missed setup by
# up to 8 ps there.
