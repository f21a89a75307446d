# ------------------------------------------------------------------
# tapcell.tcl
# Well taps and row cuts around the SRAMs
# ------------------------------------------------------------------

# Row pieces beside a macro that are too short for a tap are dropped, so
# no cell can land out of the tap distance there. The SRAMs sit flush
# with the core edges and their channel rows are wider than that.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
