# ------------------------------------------------------------------
# tile_config.mk
# Layout settings of the 1.2 GHz tile
# ------------------------------------------------------------------

FAST_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ---------------------------- design ------------------------------

# The settings of the 1.1 GHz tile, read first, with these changes
export SDC_FILE      = $(abspath $(FAST_FLOW_DIR)/../../constraints/cpart_tile_fast_func.sdc)
export DONT_USE_FILE = $(FAST_FLOW_DIR)/dont_use.tcl

include $(FAST_FLOW_DIR)/../tile/config.mk

# The kit update's wire RC for every estimate and its extraction rules,
# from the first placement on
KIT_BUILD                    = $(PROJECT_DIR)/build/kit_update
export LAYER_PARASITICS_FILE = $(KIT_BUILD)/setRC.tcl
export RCX_RULES             = $(KIT_BUILD)/rcx_patterns.rules

# --------------------------- placement ----------------------------

# Spare clusters go into the placed rows before the tree and are fixed
# there. Their share aims at the middle of 1% to 2% of the placed area,
# which the tree and the repairs then dilute a little.
export POST_DETAIL_PLACE_TCL = $(FAST_FLOW_DIR)/place_spares.tcl
export FAST_PLACE_REPORT     = $(TILE_FLOW_DIR)/place_report.tcl
export SPARE_IN_FLOW         = 1
export SPARE_SCRIPT          = $(PROJECT_DIR)/flow/spare/spare_cells.tcl
export SPARE_SHARE           = 1.5
export SPARE_FENCES          =
export SPARE_AVOID           =
export SPARE_BANNED          = $(KIT_BUILD)/banned_cells.txt
export SPARE_NETS            = $(TILE_BUILD)/spare_nets.txt

# --------------------------- clock tree ---------------------------

# The page_valid trunk is held while hold is repaired, so hold cells go
# on its branches, and setup is repaired over every path that misses.
export TILE_FLOW_SDC          = $(PROJECT_DIR)/constraints/cpart_tile_fast_flow.sdc
export TILE_CTS_HOOK          = $(FAST_FLOW_DIR)/tile_cts.tcl
export FAST_CTS_HOOK          = $(PROJECT_DIR)/tools/tile_cts.tcl
export HOLD_TRUNK_PORTS       = page_valid
export TNS_END_PERCENT        = 100
