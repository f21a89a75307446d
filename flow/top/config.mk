# ------------------------------------------------------------------
# config.mk
# Layout settings for the cpart top
# ------------------------------------------------------------------

export TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR         := $(abspath $(TOP_FLOW_DIR)/../..)
export TOP_BUILD    ?= $(PROJECT_DIR)/build/cpart
TILE_ABSTRACT       ?= $(PROJECT_DIR)/build/cpart_tile/abstract

# ---------------------------- design ------------------------------

export DESIGN_NAME         = cpart
export DESIGN_NICKNAME     = cpart
export PLATFORM            = asap7
# RVT is read for the ports' driving cell in the SDC and barred from use
export ASAP7_USE_VT        = LVT RVT SLVT

export SYNTH_NETLIST_FILES ?= $(TOP_BUILD)/synth.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/cpart_func.sdc

# The tile is a hardened block. Its SRAMs are inside its abstract,
# so no fakeram view is read here.
TILE_LEF                   = $(TILE_ABSTRACT)/cpart_tile.lef
export ADDITIONAL_LEFS     = $(TILE_LEF)
export CORNERS             = slow fast
TILE_TIMING               ?= $(TILE_ABSTRACT)
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(TILE_TIMING)/cpart_tile_SS.lib
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(TILE_TIMING)/cpart_tile_FF.lib

DONT_USE_FILE ?= $(PROJECT_DIR)/flow/dont_use.tcl
ifeq ($(wildcard $(DONT_USE_FILE)),)
  $(error $(DONT_USE_FILE) is missing)
endif
override export DONT_USE_CELLS := $(shell echo 'source $(DONT_USE_FILE); puts $$dont_use' | tclsh)

# --------------------------- floorplan ----------------------------

# Sizes of the plan's floorplan section, in microns. The die is built
# around the tile outline read from the abstract, so a new abstract
# moves the die with it. The channel keeps each tile's west edge, and
# so its pins, on the 0.048 um M5 grid. The edge reach is how far the
# column fences and the pins of the west and east edges extend past the
# spine.
export TOP_WEST_COLUMN     = 15.12
export TOP_EAST_COLUMN     = 20.16
export TOP_CHANNEL         = 10.044
export TOP_SPINE           = 50.22
export TOP_EDGE_REACH      = 25.0

TILE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(TILE_LEF) 2>/dev/null)
ifneq ($(words $(TILE_SIZE)),2)
  $(error no SIZE in $(TILE_LEF))
endif

# The core stops one row short of the die edge so that the grid's
# straps and vias stay inside the die. The tiles stand on the core edge.
TOP_MARGIN     := 0.27
TOP_DIE_WIDTH  := $(shell awk 'BEGIN { printf "%.3f", $(TOP_WEST_COLUMN) + 4 * $(word 1,$(TILE_SIZE)) \
                    + 3 * $(TOP_CHANNEL) + $(TOP_EAST_COLUMN) }')
TOP_DIE_HEIGHT := $(shell awk 'BEGIN { printf "%.3f", 2 * $(word 2,$(TILE_SIZE)) + $(TOP_SPINE) \
                    + 2 * $(TOP_MARGIN) }')
TOP_CORE_EAST  := $(shell awk 'BEGIN { printf "%.3f", $(TOP_DIE_WIDTH) - $(TOP_MARGIN) }')
TOP_CORE_NORTH := $(shell awk 'BEGIN { printf "%.3f", $(TOP_DIE_HEIGHT) - $(TOP_MARGIN) }')

export DIE_AREA            = 0 0 $(TOP_DIE_WIDTH) $(TOP_DIE_HEIGHT)
export CORE_AREA           = $(TOP_MARGIN) $(TOP_MARGIN) $(TOP_CORE_EAST) $(TOP_CORE_NORTH)
export PLACE_SITE          = asap7sc7p5t

export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/barred_cells.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl

# Signal pins stand where release 1.0 has them, from a table written
# from its final DEF. With every pin placed, the flow skips the first
# placement that serves its pin placement. The pin placement still runs,
# as the placement stage drops FOOTPRINT_TCL, so the table is read again
# before the timed placement.
export FOOTPRINT_TCL       = $(TOP_FLOW_DIR)/pin_places.tcl
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/pin_places.tcl
export TOP_PIN_PLACES      = $(TOP_FLOW_DIR)/pin_places.txt

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ---------------------------- scan --------------------------------

# Seven chains on clk and one on reg_clk. The tiles' 32 chains pass
# through the tile instances as the RTL connects them.
export SCAN_CHAINS         = 32:clk 33:clk 34:clk 35:clk 36:clk 37:clk 38:clk 39:reg_clk
export SCAN_REPORT         = $(TOP_BUILD)/scan_chains.txt
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl

# --------------------------- placement ----------------------------

# Port buffers are LVT like the logic, not the smallest delay cell
export BUFFER_PORTS_ARGS      = -buffer_cell BUFx2_ASAP7_75t_L

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60
export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW_DIR)/place_report.tcl

# --------------------------- clock tree ---------------------------

# The tree builder reads each tile's insertion delay from its timing
# view and starts the tile's branch that much earlier, so the flops on
# both sides of a tile boundary see the same edge. The make call gives
# it the tile's clock view as TILE_TIMING, whose insertion delay is the
# tile's mean register latency and not its latest. Its options come from
# the make call, with a skew bound that keeps the port registers near
# the mean arrival that the port budgets count from.
export PRE_CTS_TCL            = $(PROJECT_DIR)/tools/top_cts.tcl

# Timing repair waits for the port delays to be set again against the
# built tree, so it runs in the hook after the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_repair.tcl
export TOP_SDC_FILE           = $(PROJECT_DIR)/constraints/cpart_func.sdc

# Margins in ps, at the slow corner for setup and the fast one for hold
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 8
export TNS_END_PERCENT        = 100

# ----------------------------- routing ----------------------------

# Signals and clocks keep to MIN_ROUTING_LAYER to MAX_ROUTING_LAYER of
# the floorplan (M2 to M7), under the M8 and M9 supply mesh. Global
# routing repairs timing once more on its own parasitics.
export SKIP_INCREMENTAL_REPAIR = 0
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW_DIR)/route_report.tcl

# --------------------------- finishing ----------------------------

# The tile's GDS is merged into the top's, in place of its abstract.
# The SRAM inside it has no layout in the kit and stays an empty cell,
# as in the tile's own GDS.
TILE_GDS                     ?= $(PROJECT_DIR)/build/cpart_tile/6_final.gds
export ADDITIONAL_GDS         = $(wildcard $(TILE_GDS))
export GDS_ALLOW_EMPTY        = fakeram_256x64$(if $(wildcard $(TILE_GDS)),,|cpart_tile)

# The platform gives M8 and M9 no resistance, which stops the flow's
# own drop analysis.
export PRE_FINAL_REPORT_TCL   = $(TOP_FLOW_DIR)/supply_rc.tcl
