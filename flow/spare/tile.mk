# ------------------------------------------------------------------
# tile.mk
# Spare cells on the routed tile
# ------------------------------------------------------------------

.PHONY: tile-spare tile-spare-abstract spare-report

SPARE_FLOW             := flow/spare
TILE_SPARE_OUT         := $(BUILD)/cpart_tile_spare
TILE_SPARE_OUT_REAL    := $(BUILD_REAL)/cpart_tile_spare
TILE_SPARE_WORK        := $(TILE_SPARE_OUT_REAL)/flow
TILE_SPARE_RESULTS     := $(TILE_SPARE_WORK)/results/asap7/cpart_tile/base
TILE_SPARE_LOGS        := $(TILE_SPARE_OUT)/logs
TILE_SPARE_THREADS     ?= 8

# Spare area as a share of the placed standard-cell area, in percent
SPARE_SHARE            := 1.5

# The functional ECO's tile is the start. It is read by content only, so
# this stage never remakes a release stage: make tile-fix goes first.
TILE_SPARE_START       := $(TILE_FIX_OUT)/6_final
TILE_SPARE_START_FILES := $(TILE_SPARE_START).odb $(TILE_SPARE_START).def $(TILE_FIX_RESULTS)/6_final.sdc

SPARE_SCRIPTS := $(SPARE_FLOW)/spare_cells.tcl $(SPARE_FLOW)/route_nets.tcl $(SPARE_FLOW)/spare_wires.tcl \
                 scripts/spare_route.py scripts/spare_report.py

# The stock flow with the tile's settings, this build folder and the
# kit update's wire RC for estimates and extraction
tile_spare_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                    FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(abspath $(TILE_FLOW)/config.mk) \
                    WORK_HOME=$(TILE_SPARE_WORK) TILE_BUILD=$(TILE_SPARE_OUT_REAL) NUM_CORES=$(TILE_SPARE_THREADS) \
                    LAYER_PARASITICS_FILE=$(abspath $(KIT_DIR))/setRC.tcl \
                    RCX_RULES=$(abspath $(KIT_DIR))/rcx_patterns.rules $(1)

# Script, output, flow variables, environment; the output shows success
tile_spare_run = rm -f $(2) && $(4) $(call tile_spare_flow,run RUN_SCRIPT=$(abspath $(1)) \
                   RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) $(3)) > $(TILE_SPARE_LOGS)/$(notdir $(2)).log 2>&1; \
                 test -s $(2) || { tail -20 $(TILE_SPARE_LOGS)/$(notdir $(2)).log; exit 1; }

# Routing of listed nets with every other wire held: flow call, results
# folder, logs, DEF, net list, top layer, output DEF. The scratch DEF
# is routed, and the listed nets' wiring is spliced into the input.
spare_route = rm -f $(7) $(2)/route_scratch.def && \
              ROUTE_DEF=$(abspath $(4)) ROUTE_NETS=$(abspath $(5)) ROUTE_TOP_LAYER=$(6) \
              ROUTE_OUT=$(2)/route_scratch.def ROUTE_DRC=$(2)/route_drc.rpt \
                $(call $(1),run RUN_SCRIPT=$(abspath $(SPARE_FLOW))/route_nets.tcl RUN_LOG_NAME_STEM=route_nets) \
                > $(3)/route_nets.log 2>&1; \
              test -s $(2)/route_scratch.def || { tail -20 $(3)/route_nets.log; exit 1; }; \
              $(PYTHON) scripts/spare_route.py --nets $(5) --def $(4) --routed $(2)/route_scratch.def --out $(7) \
                --wires $(basename $(7)).wires

define tile_spare_stamp
	@set -e; mkdir -p $(@D) $(TILE_SPARE_LOGS); \
	{ sha256sum $(1); $(2); } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# ----------------------------- spares -----------------------------

TILE_SPARE_INPUTS := $(TILE_SPARE_START_FILES) $(KIT_FILES) $(SPARE_SCRIPTS) \
                     $(TILE_FLOW)/config.mk $(TILE_FLOW)/stage_report.tcl tools/layout.mk

$(TILE_SPARE_OUT)/spare.stamp: FORCE
	$(call tile_spare_stamp,$(TILE_SPARE_INPUTS),echo '$(PNR_VERSION) $(TILE_SPARE_THREADS) $(SPARE_SHARE)')

# Spares on a copy of the start database, their tie nets routed alone,
# then the stock finishing steps: final database, DEF, netlist,
# extracted SPEF and the GDS.
$(TILE_SPARE_OUT)/6_final.def: $(TILE_SPARE_OUT)/spare.stamp
	rm -rf $(TILE_SPARE_WORK) $(TILE_SPARE_OUT)/6_final.* $(TILE_SPARE_OUT)/reports $(TILE_SPARE_OUT)/spare_nets.txt
	mkdir -p $(TILE_SPARE_RESULTS) $(TILE_SPARE_LOGS) $(TILE_SPARE_OUT)/reports
	cp $(TILE_SPARE_START).odb $(TILE_SPARE_RESULTS)/spare_start.odb
	cp $(TILE_FIX_RESULTS)/6_final.sdc $(TILE_SPARE_RESULTS)/spare_start.sdc
	$(call tile_spare_run,$(SPARE_FLOW)/spare_cells.tcl,$(TILE_SPARE_RESULTS)/spare_placed.odb,, \
	    SPARE_SHARE=$(SPARE_SHARE) SPARE_FENCES= SPARE_AVOID= \
	    SPARE_BANNED=$(abspath $(KIT_DIR))/banned_cells.txt SPARE_NETS=$(TILE_SPARE_OUT_REAL)/spare_nets.txt)
	$(call spare_route,tile_spare_flow,$(TILE_SPARE_RESULTS),$(TILE_SPARE_LOGS),$(TILE_SPARE_RESULTS)/spare_placed.def, \
	    $(TILE_SPARE_OUT)/spare_nets.txt,$(TILE_SPARE_ROUTE_LAYER),$(TILE_SPARE_RESULTS)/spare_routed.def)
	$(call tile_spare_run,$(SPARE_FLOW)/spare_wires.tcl,$(TILE_SPARE_RESULTS)/5_route.odb,, \
	    SPARE_WIRES=$(TILE_SPARE_RESULTS)/spare_routed.wires SPARE_NETS=$(TILE_SPARE_OUT_REAL)/spare_nets.txt)
	cp $(TILE_SPARE_RESULTS)/spare_start.sdc $(TILE_SPARE_RESULTS)/5_route.sdc
	$(call tile_spare_flow,do-finish) > $(TILE_SPARE_LOGS)/finish.log 2>&1 \
	    || { tail -20 $(TILE_SPARE_LOGS)/finish.log; exit 1; }
	$(call tile_spare_flow,do-gds) > $(TILE_SPARE_LOGS)/gds.log 2>&1 \
	    || { tail -20 $(TILE_SPARE_LOGS)/gds.log; exit 1; }
	$(call tile_spare_run,$(TILE_FLOW)/stage_report.tcl,$(TILE_SPARE_OUT)/reports/final_timing.rpt,, \
	    REPORT_STAGE=6_final REPORT_FILE=$(TILE_SPARE_OUT_REAL)/reports/final_timing.rpt)
	$(PYTHON) scripts/spare_report.py --def $(TILE_SPARE_RESULTS)/6_final.def \
	    --banned $(KIT_DIR)/banned_cells.txt $(addprefix --lef ,$(SPARE_LEFS)) \
	    > $(TILE_SPARE_OUT)/reports/spare.txt || { cat $(TILE_SPARE_OUT)/reports/spare.txt; exit 1; }
	cp $(TILE_SPARE_RESULTS)/6_final.odb $(TILE_SPARE_RESULTS)/6_final.v $(TILE_SPARE_RESULTS)/6_final.spef \
	    $(TILE_SPARE_RESULTS)/6_final.gds $(TILE_SPARE_OUT)/
	cp $(TILE_SPARE_RESULTS)/6_final.def $@

$(TILE_SPARE_OUT)/6_final.odb $(TILE_SPARE_OUT)/6_final.gds $(TILE_SPARE_OUT)/6_final.v \
$(TILE_SPARE_OUT)/6_final.spef: $(TILE_SPARE_OUT)/6_final.def

# Tie nets of the tile stay below M5, so the top layers keep their
# tracks for the tile's long buses and clock.
TILE_SPARE_ROUTE_LAYER := M4

# Cell views that the report reads
SPARE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

tile-spare: $(TILE_SPARE_OUT)/6_final.def
	@sed -n '1,/^$$/p' $(TILE_SPARE_OUT)/reports/final_timing.rpt
	@sed -n '1,/^$$/p' $(TILE_SPARE_OUT)/reports/spare.txt

# ----------------------------- views ------------------------------

# As for the functional ECO: one session a corner, from the final SDC
# without its driving cells, timed on the SPEF extracted with the kit
# update's rules
TILE_SPARE_ABSTRACT := $(TILE_SPARE_OUT)/abstract

$(TILE_SPARE_OUT)/abstract.stamp: FORCE $(TILE_SPARE_OUT)/6_final.def
	$(call tile_spare_stamp,$(TILE_SPARE_OUT)/6_final.def $(TILE_SPARE_OUT)/6_final.spef \
	    $(TILE_FLOW)/abstract.tcl scripts/pin_order.py,true)

$(TILE_SPARE_ABSTRACT)/cpart_tile.lef: $(TILE_SPARE_OUT)/abstract.stamp
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(TILE_SPARE_RESULTS)/6_final.sdc > $(TILE_SPARE_RESULTS)/6_final_views.sdc
	for corner in SS:slow FF:fast TT:typ; do \
	    name=$${corner%%:*}; orfs=$${corner##*:}; \
	    $(call tile_spare_run,$(TILE_FLOW)/abstract.tcl,$(@D)/cpart_tile_$$name.lib,CORNERS=$$orfs, \
	        ABSTRACT_STAGE=6_final ABSTRACT_CORNER=$$name \
	        ABSTRACT_LIB=$(TILE_SPARE_OUT_REAL)/abstract/cpart_tile_$$name.lib \
	        ABSTRACT_LEF=$(TILE_SPARE_OUT_REAL)/abstract/cpart_tile.lef) || exit 1; \
	done
	test -s $@
	$(PYTHON) scripts/pin_order.py $@ > $(@D)/cpart_tile_pin_order.txt

# The top places the same outline and pins, so the abstract and the pin
# order must equal the functional ECO tile's byte for byte.
tile-spare-abstract: $(TILE_SPARE_ABSTRACT)/cpart_tile.lef
	cmp $(TILE_SPARE_ABSTRACT)/cpart_tile.lef $(TILE_FIX_ABSTRACT)/cpart_tile.lef
	cmp $(TILE_SPARE_ABSTRACT)/cpart_tile_pin_order.txt $(TILE_FIX_ABSTRACT)/cpart_tile_pin_order.txt
