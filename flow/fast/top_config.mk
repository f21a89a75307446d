# ------------------------------------------------------------------
# top_config.mk
# Layout settings of the 1.2 GHz top
# ------------------------------------------------------------------

FAST_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ---------------------------- design ------------------------------

# The settings of the 1.1 GHz top, read first, with these changes. The
# make call gives the grade's tile views as TILE_ABSTRACT.
export SDC_FILE      = $(abspath $(FAST_FLOW_DIR)/../../constraints/cpart_fast_func.sdc)
export DONT_USE_FILE = $(FAST_FLOW_DIR)/dont_use.tcl
TILE_GDS            ?= $(abspath $(FAST_FLOW_DIR)/../../build/cpart_tile_fast/6_final.gds)

include $(FAST_FLOW_DIR)/../top/config.mk

# The kit update's wire RC for every estimate and its extraction rules,
# from the first placement on
KIT_BUILD                    = $(PROJECT_DIR)/build/kit_update
export LAYER_PARASITICS_FILE = $(KIT_BUILD)/setRC.tcl
export RCX_RULES             = $(KIT_BUILD)/rcx_patterns.rules

# --------------------------- placement ----------------------------

# Spare clusters of release 1.3's regions: the spine and the two edge
# column fences, joined to their fence group, and none in the register
# port's region, a channel or over a tile
export POST_DETAIL_PLACE_TCL = $(FAST_FLOW_DIR)/place_spares.tcl
export FAST_PLACE_REPORT     = $(TOP_FLOW_DIR)/place_report.tcl
export SPARE_IN_FLOW         = 1
export SPARE_SCRIPT          = $(PROJECT_DIR)/flow/spare/spare_cells.tcl
export SPARE_SHARE           = 1.5
export SPARE_FENCES          = column_input line_output
export SPARE_AVOID           = register_port
export SPARE_BANNED          = $(KIT_BUILD)/banned_cells.txt
export SPARE_NETS            = $(TOP_BUILD)/spare_nets.txt

# --------------------------- clock tree ---------------------------

export TOP_SDC_FILE           = $(PROJECT_DIR)/constraints/cpart_fast_func.sdc
export PRE_CTS_TCL            = $(FAST_FLOW_DIR)/top_cts.tcl
export POST_CTS_TCL           = $(FAST_FLOW_DIR)/top_post_cts.tcl
export FAST_CTS_REPAIR        = $(TOP_FLOW_DIR)/cts_repair.tcl
export FAST_EARLY_GATES       = u_col_in.u_pin_gate.u_icg
export FAST_SLVT_FLOPS        = u_col_in.pin_beat_q* u_col_in.pin_valid_q* u_col_in.beat_event* u_col_in.page_event*
export FAST_CTS_HOOK          = $(PROJECT_DIR)/tools/top_cts.tcl
export TOP_CLOCK_LAYER        = M5

# ----------------------------- routing ----------------------------

export MIN_CLK_ROUTING_LAYER  = M5
