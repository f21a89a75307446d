# ------------------------------------------------------------------
# top_cts.tcl
# Router settings of the top ahead of its clock tree
# ------------------------------------------------------------------

# The router's own cures of coupled nets buffer the resets, the tile
# inputs and every wire over a tile, which no limit asks for, and fill
# the spine. The setting is kept in the database, so it holds for every
# later stage.
set_signoff_parts -noise_cures 0 -even_trees 1

# Hold repair of this stage and the next
source [file join [file dirname [info script]] hold_repair.tcl]
