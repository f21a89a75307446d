# ------------------------------------------------------------------
# top.mk
# Spare cells on the routed top
# ------------------------------------------------------------------

.PHONY: top-spare top-spare-abstract spare-report spare-paths

TOP_SPARE_OUT          := $(BUILD)/cpart_spare
TOP_SPARE_OUT_REAL     := $(BUILD_REAL)/cpart_spare
TOP_SPARE_WORK         := $(TOP_SPARE_OUT_REAL)/flow
TOP_SPARE_RESULTS      := $(TOP_SPARE_WORK)/results/asap7/cpart/base
TOP_SPARE_LOGS         := $(TOP_SPARE_OUT)/logs
TOP_SPARE_THREADS      ?= 8

# The functional ECO's top is the start, read by content only as for
# the tile. The tiles are the tile of the spare base.
TOP_SPARE_START        := $(TOP_FIX_OUT)/6_final
TOP_SPARE_START_FILES  := $(TOP_SPARE_START).odb $(TOP_SPARE_START).def $(TOP_FIX_RESULTS)/6_final.sdc
TOP_SPARE_TILE_VIEWS   := $(TILE_SPARE_ABSTRACT)/cpart_tile.lef \
                          $(foreach corner,SS FF TT,$(TILE_SPARE_ABSTRACT)/cpart_tile_$(corner).lib)
TOP_SPARE_TILE_GDS     := $(TILE_SPARE_OUT)/6_final.gds

# Clusters in the edge columns join the column's fence. None stands in
# the register port's fence, which closes its piece of the spine.
TOP_SPARE_FENCES       := column_input line_output
TOP_SPARE_AVOID        := register_port
TOP_SPARE_ROUTE_LAYER  := M4

# The stock flow with the top's settings, this build folder, the tile of
# the spare base and the kit update's wire RC
top_spare_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
                   WORK_HOME=$(TOP_SPARE_WORK) TOP_BUILD=$(TOP_SPARE_OUT_REAL) NUM_CORES=$(TOP_SPARE_THREADS) \
                   TILE_ABSTRACT=$(abspath $(TILE_SPARE_ABSTRACT)) TILE_GDS=$(abspath $(TOP_SPARE_TILE_GDS)) \
                   LAYER_PARASITICS_FILE=$(abspath $(KIT_DIR))/setRC.tcl \
                   RCX_RULES=$(abspath $(KIT_DIR))/rcx_patterns.rules $(1)

# Script, output, flow variables, environment; the output shows success
top_spare_run = rm -f $(2) && $(4) $(call top_spare_flow,run RUN_SCRIPT=$(abspath $(1)) \
                  RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) $(3)) > $(TOP_SPARE_LOGS)/$(notdir $(2)).log 2>&1; \
                test -s $(2) || { tail -20 $(TOP_SPARE_LOGS)/$(notdir $(2)).log; exit 1; }

define top_spare_stamp
	@set -e; mkdir -p $(@D) $(TOP_SPARE_LOGS); \
	{ sha256sum $(1); $(2); } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# ----------------------------- spares -----------------------------

TOP_SPARE_INPUTS := $(TOP_SPARE_START_FILES) $(KIT_FILES) $(SPARE_SCRIPTS) $(TOP_SPARE_TILE_VIEWS) \
                    $(TOP_SPARE_TILE_GDS) $(ECO_FLOW)/top_report.tcl $(TOP_FLOW)/config.mk \
                    $(TOP_FLOW)/stage_report.tcl tools/eco.mk

$(TOP_SPARE_OUT)/spare.stamp: FORCE $(TILE_SPARE_ABSTRACT)/cpart_tile.lef
	$(call top_spare_stamp,$(TOP_SPARE_INPUTS), \
	    echo '$(PNR_VERSION) $(TOP_SPARE_THREADS) $(SPARE_SHARE) $(TOP_SPARE_FENCES) $(TOP_SPARE_AVOID)')

# As for the tile: spares on a copy of the start database, their tie
# nets routed alone, then the stock finishing steps with the GDS of the
# tile of the spare base merged in.
$(TOP_SPARE_OUT)/6_final.def: $(TOP_SPARE_OUT)/spare.stamp
	rm -rf $(TOP_SPARE_WORK) $(TOP_SPARE_OUT)/6_final.* $(TOP_SPARE_OUT)/reports $(TOP_SPARE_OUT)/spare_nets.txt
	mkdir -p $(TOP_SPARE_RESULTS) $(TOP_SPARE_LOGS) $(TOP_SPARE_OUT)/reports
	cp $(TOP_SPARE_START).odb $(TOP_SPARE_RESULTS)/spare_start.odb
	cp $(TOP_FIX_RESULTS)/6_final.sdc $(TOP_SPARE_RESULTS)/spare_start.sdc
	$(call top_spare_run,$(SPARE_FLOW)/spare_cells.tcl,$(TOP_SPARE_RESULTS)/spare_placed.odb,, \
	    SPARE_SHARE=$(SPARE_SHARE) SPARE_FENCES='$(TOP_SPARE_FENCES)' SPARE_AVOID='$(TOP_SPARE_AVOID)' \
	    SPARE_BANNED=$(abspath $(KIT_DIR))/banned_cells.txt SPARE_NETS=$(TOP_SPARE_OUT_REAL)/spare_nets.txt)
	$(call spare_route,top_spare_flow,$(TOP_SPARE_RESULTS),$(TOP_SPARE_LOGS),$(TOP_SPARE_RESULTS)/spare_placed.def, \
	    $(TOP_SPARE_OUT)/spare_nets.txt,$(TOP_SPARE_ROUTE_LAYER),$(TOP_SPARE_RESULTS)/spare_routed.def)
	$(call top_spare_run,$(SPARE_FLOW)/spare_wires.tcl,$(TOP_SPARE_RESULTS)/5_route.odb,, \
	    SPARE_WIRES=$(TOP_SPARE_RESULTS)/spare_routed.wires SPARE_NETS=$(TOP_SPARE_OUT_REAL)/spare_nets.txt)
	cp $(TOP_SPARE_RESULTS)/spare_start.sdc $(TOP_SPARE_RESULTS)/5_route.sdc
	$(call top_spare_flow,do-finish) > $(TOP_SPARE_LOGS)/finish.log 2>&1 \
	    || { tail -20 $(TOP_SPARE_LOGS)/finish.log; exit 1; }
	$(call top_spare_flow,do-gds) > $(TOP_SPARE_LOGS)/gds.log 2>&1 \
	    || { tail -20 $(TOP_SPARE_LOGS)/gds.log; exit 1; }
	$(call top_spare_run,$(ECO_FLOW)/top_report.tcl,$(TOP_SPARE_OUT)/reports/eco_final_timing.rpt)
	mv $(TOP_SPARE_OUT)/reports/eco_final_timing.rpt $(TOP_SPARE_OUT)/reports/final_timing.rpt
	$(PYTHON) scripts/spare_report.py --def $(TOP_SPARE_RESULTS)/6_final.def --region spine \
	    --banned $(KIT_DIR)/banned_cells.txt $(addprefix --lef ,$(SPARE_LEFS)) \
	    > $(TOP_SPARE_OUT)/reports/spare.txt || { cat $(TOP_SPARE_OUT)/reports/spare.txt; exit 1; }
	cp $(TOP_SPARE_RESULTS)/6_final.odb $(TOP_SPARE_RESULTS)/6_final.v $(TOP_SPARE_RESULTS)/6_final.spef \
	    $(TOP_SPARE_RESULTS)/6_final.gds $(TOP_SPARE_OUT)/
	cp $(TOP_SPARE_RESULTS)/6_final.def $@

$(TOP_SPARE_OUT)/6_final.odb $(TOP_SPARE_OUT)/6_final.gds $(TOP_SPARE_OUT)/6_final.v \
$(TOP_SPARE_OUT)/6_final.spef: $(TOP_SPARE_OUT)/6_final.def

top-spare: $(TOP_SPARE_OUT)/6_final.def
	@sed -n '2,5p' $(TOP_SPARE_OUT)/reports/final_timing.rpt
	@sed -n '1,/^$$/p' $(TOP_SPARE_OUT)/reports/spare.txt

# ----------------------------- report -----------------------------

spare-report: $(TILE_SPARE_OUT)/6_final.def $(TOP_SPARE_OUT)/6_final.def
	@cat $(TILE_SPARE_OUT)/reports/spare.txt $(TOP_SPARE_OUT)/reports/spare.txt

# ----------------------------- views ------------------------------

# As for the other tops: one session a corner, from the final SDC
# without its driving cells, on the SPEF extracted with the kit update's
# rules, and the tile's view of each corner for the eight tiles
TOP_SPARE_ABSTRACT := $(TOP_SPARE_OUT)/abstract

$(TOP_SPARE_OUT)/abstract.stamp: FORCE $(TOP_SPARE_OUT)/6_final.def
	$(call top_spare_stamp,$(TOP_SPARE_OUT)/6_final.def $(TOP_SPARE_OUT)/6_final.spef \
	    $(TOP_FLOW)/abstract.tcl $(TOP_SPARE_TILE_VIEWS),true)

$(TOP_SPARE_ABSTRACT)/cpart.lef: $(TOP_SPARE_OUT)/abstract.stamp
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(TOP_SPARE_RESULTS)/6_final.sdc > $(TOP_SPARE_RESULTS)/6_final_views.sdc
	for corner in SS:slow FF:fast TT:typ; do \
	    name=$${corner%%:*}; orfs=$${corner##*:}; \
	    $(call top_spare_run,$(TOP_FLOW)/abstract.tcl,$(@D)/cpart_$$name.lib,CORNERS=$$orfs \
	        'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(abspath $(TILE_SPARE_ABSTRACT))/cpart_tile_TT.lib', \
	        ABSTRACT_CORNER=$$name ABSTRACT_LIB=$(TOP_SPARE_OUT_REAL)/abstract/cpart_$$name.lib \
	        ABSTRACT_LEF=$(TOP_SPARE_OUT_REAL)/abstract/cpart.lef) || exit 1; \
	done
	test -s $@

top-spare-abstract: $(TOP_SPARE_ABSTRACT)/cpart.lef

# --------------------------- near paths ---------------------------

# The endpoints of each spare base whose setup slack at SS is below the
# worst delay of one spare gate and its detour (Engine Specification,
# section 14.4), counted by module. A change on them is not repairable
# in metal.
SPARE_DELAY_PS := 112.5

spare-paths: $(TILE_SPARE_OUT)/6_final.def $(TOP_SPARE_OUT)/6_final.def
	$(call tile_spare_run,$(SPARE_FLOW)/near_paths.tcl,$(TILE_SPARE_OUT)/reports/near_paths.txt,, \
	    SPARE_DELAY_PS=$(SPARE_DELAY_PS) SPARE_PATHS=$(TILE_SPARE_OUT_REAL)/reports/near_paths.txt)
	$(call top_spare_run,$(SPARE_FLOW)/near_paths.tcl,$(TOP_SPARE_OUT)/reports/near_paths.txt,, \
	    SPARE_DELAY_PS=$(SPARE_DELAY_PS) SPARE_PATHS=$(TOP_SPARE_OUT_REAL)/reports/near_paths.txt)
	@for level in $(TILE_SPARE_OUT) $(TOP_SPARE_OUT); do \
	    echo "$$level: $$(grep -c '(MET)\|(VIOLATED)' $$level/reports/near_paths.txt) endpoints below $(SPARE_DELAY_PS) ps"; \
	    grep '(MET)\|(VIOLATED)' $$level/reports/near_paths.txt | sed 's/[.[/].*//' | sort | uniq -c | sort -rn | head -6; \
	done
