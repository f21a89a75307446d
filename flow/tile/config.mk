# ------------------------------------------------------------------
# config.mk
# Layout settings for the cpart_tile block
# ------------------------------------------------------------------

export TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR   := $(abspath $(TILE_FLOW_DIR)/../..)
export TILE_BUILD ?= $(PROJECT_DIR)/build/cpart_tile

# ---------------------------- design ------------------------------

export DESIGN_NAME         = cpart_tile
export DESIGN_NICKNAME     = cpart_tile
export PLATFORM            = asap7
export ASAP7_USE_VT        = LVT SLVT

export SYNTH_NETLIST_FILES ?= $(TILE_BUILD)/synth.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/cpart_tile_func.sdc

export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The SRAM has one typical view, so it is read at both corners and
# derated in the SDC.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES       = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform's list bars the scan flops and clock gates, and the
# synthesized netlist already holds both, so the project's own list
# replaces it. DFFHQx4 stays barred because it has no scan twin.
DONT_USE_FILE ?= $(PROJECT_DIR)/flow/dont_use.tcl
ifeq ($(wildcard $(DONT_USE_FILE)),)
  $(error $(DONT_USE_FILE) is missing)
endif
override export DONT_USE_CELLS := $(shell echo 'source $(DONT_USE_FILE); puts $$dont_use' | tclsh)

# --------------------------- floorplan ----------------------------

# Outline from the synthesis at 24 partitions (Run 006). Standard cells
# take 3,408 um2 as synthesized and about 4,049 um2 once the 8,787 flops
# are scan flops (0.073 um2 each, Run 004), the four SRAMs 2,809 um2 and
# the taps 52 um2, so 53% needs a core of (4,049 + 2,809 + 52) / 0.53 =
# 13,038 um2. At about 1.6:1 that rounds to 2,662 sites by 336 rows
# (143.75 x 90.72 um, 53.0%). The pin edge keeps 2.16 um free for the
# pins' escapes and the other edges 1.08 um. A row count that is a
# multiple of 8 puts the core's north edge on the 0.048 um grid, so the
# SRAMs, flush with it, have every pin on an M4 track. A site count of
# 6 modulo 8 keeps the tile's width plus the top's 10.044 um channel on
# that grid too, so every copy's pins stay on track.
export DIE_AREA            = 0 0 145.908 93.96
export CORE_AREA           = 1.08 2.16 144.828 92.88
export PLACE_SITE          = asap7sc7p5t

export POST_FLOORPLAN_TCL  = $(TILE_FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X   = 2.0
export MACRO_ROWS_HALO_Y   = 2.0
export TAPCELL_TCL         = $(TILE_FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(TILE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(TILE_FLOW_DIR)/pdn_vias.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# Logic channel between the two SRAMs of a pair, in microns. With the
# halos its rows are 16 um wide, clear of the 14 um under which a row
# beside a macro gets no tap.
export TILE_SRAM_CHANNEL   = 20.0

# ---------------------------- scan --------------------------------

export SCAN_CHAINS         = 0:clk 1:clk 2:clk 3:clk
export SCAN_REPORT         = $(TILE_BUILD)/scan_chains.txt
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl

# --------------------------- placement ----------------------------

# Port buffers are LVT like the logic. The smallest buffer, which the
# flow takes by default, is an SLVT delay cell.
export BUFFER_PORTS_ARGS      = -buffer_cell BUFx2_ASAP7_75t_L

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60
export POST_DETAIL_PLACE_TCL  = $(TILE_FLOW_DIR)/place_report.tcl

# --------------------------- clock tree ---------------------------

# The SRAM clock pins join the register tree after it is built, and the
# port budgets are taken again from the tree before repair.
export PRE_CTS_TCL            = $(TILE_FLOW_DIR)/cts_prepare.tcl
export TILE_CTS_HOOK          = $(PROJECT_DIR)/tools/tile_cts.tcl
export POST_CTS_TCL           = $(TILE_FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_FLOW_SDC          = $(PROJECT_DIR)/constraints/cpart_tile_flow.sdc
export TILE_CLOCK_LAYER       = M5

# Hold is repaired at the fast corner with 10 ps in hand, which covers
# the few picoseconds that the tile loses when timed flat in the top.
export HOLD_SLACK_MARGIN      = 10

# ---------------------------- routing -----------------------------

export MIN_CLK_ROUTING_LAYER  = M4
export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_DIR)/tools/hold_repair.tcl

# ----------------------------- finish -----------------------------

# The SRAM has no layout in the kit, so the GDS holds it as an empty cell.
export GDS_ALLOW_EMPTY        = fakeram_256x64
