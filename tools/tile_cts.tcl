# ------------------------------------------------------------------
# tile_cts.tcl
# Router settings of the tile ahead of its clock tree
# ------------------------------------------------------------------

# The tree is evened out again on the global routes, before the repair
# that follows them, as at the top. The setting is kept in the database.
set_signoff_parts -even_trees 1

# Hold repair of this stage and the next
source [file join [file dirname [info script]] hold_repair.tcl]
