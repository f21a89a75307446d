# ------------------------------------------------------------------
# tile.mk
# Kit update ECO of the routed tile
# ------------------------------------------------------------------

.PHONY: tile-eco tile-eco-abstract tile-eco-equiv

ECO_FLOW             := flow/eco
TILE_ECO_OUT         := $(BUILD)/cpart_tile_eco
TILE_ECO_OUT_REAL    := $(BUILD_REAL)/cpart_tile_eco
TILE_ECO_WORK        := $(TILE_ECO_OUT_REAL)/flow
TILE_ECO_RESULTS     := $(TILE_ECO_WORK)/results/asap7/cpart_tile/base
TILE_ECO_LOGS        := $(TILE_ECO_OUT)/logs
TILE_ECO_THREADS     ?= 8

# The frozen tile is read and never written: the ECO starts from a copy.
TILE_FROZEN          := $(TILE_RESULTS)/6_final
KIT_FILES            := $(addprefix $(KIT_DIR)/,banned_cells.txt cell_map.tsv setRC.tcl rcx_patterns.rules)

# The stock flow with the tile's settings, this build folder and the
# kit update's wire RC for estimates and extraction
tile_eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(abspath $(TILE_FLOW)/config.mk) \
                  WORK_HOME=$(TILE_ECO_WORK) TILE_BUILD=$(TILE_ECO_OUT_REAL) NUM_CORES=$(TILE_ECO_THREADS) \
                  LAYER_PARASITICS_FILE=$(abspath $(KIT_DIR))/setRC.tcl \
                  RCX_RULES=$(abspath $(KIT_DIR))/rcx_patterns.rules $(1)

# Script, output, flow variables, environment; the output shows success
tile_eco_run = rm -f $(2) && $(4) $(call tile_eco_flow,run RUN_SCRIPT=$(abspath $(1)) \
                 RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) $(3)) > $(TILE_ECO_LOGS)/$(notdir $(2)).log 2>&1; \
               test -s $(2) || { tail -20 $(TILE_ECO_LOGS)/$(notdir $(2)).log; exit 1; }

define tile_eco_stamp
	@set -e; mkdir -p $(@D) $(TILE_ECO_LOGS); \
	{ sha256sum $(1); $(2); } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# ------------------------------- ECO ------------------------------

TILE_ECO_INPUTS := $(TILE_FROZEN).odb $(TILE_FROZEN).sdc $(KIT_FILES) $(DONT_USE) \
                   $(ECO_FLOW)/tile_eco.tcl $(ECO_FLOW)/swap_banned.tcl $(TILE_FLOW)/config.mk \
                   $(TILE_FLOW)/stage_report.tcl tools/layout.mk $(TILE_ROUTE_HOOK)

$(TILE_ECO_OUT)/eco.stamp: FORCE $(TILE_OUT)/6_final.def $(KIT_DIR)/check.txt
	$(call tile_eco_stamp,$(TILE_ECO_INPUTS),echo '$(PNR_VERSION) $(TILE_ECO_THREADS)')

# Swap, legalize, repair and reroute on the copy, then the stock
# finishing steps: final database, DEF, netlist, extracted SPEF and the
# GDS streamed from the DEF.
$(TILE_ECO_OUT)/6_final.def: $(TILE_ECO_OUT)/eco.stamp
	rm -rf $(TILE_ECO_WORK) $(TILE_ECO_OUT)/6_final.* $(TILE_ECO_OUT)/reports
	mkdir -p $(TILE_ECO_RESULTS) $(TILE_ECO_LOGS) $(TILE_ECO_OUT)/reports
	cp $(TILE_FROZEN).odb $(TILE_ECO_RESULTS)/eco_frozen.odb
	cp $(TILE_FROZEN).sdc $(TILE_ECO_RESULTS)/eco_frozen.sdc
	$(call tile_eco_run,$(ECO_FLOW)/tile_eco.tcl,$(TILE_ECO_RESULTS)/5_route.odb, \
	    POST_DETAIL_ROUTE_TCL=$(abspath $(TILE_ROUTE_HOOK)), \
	    ECO_FLOW_DIR=$(abspath $(ECO_FLOW)) ECO_BANNED=$(abspath $(KIT_DIR))/banned_cells.txt \
	    ECO_CELL_MAP=$(abspath $(KIT_DIR))/cell_map.tsv \
	    ECO_RCX_RULES=$(abspath $(KIT_DIR))/rcx_patterns.rules)
	cp $(TILE_ECO_RESULTS)/eco_frozen.sdc $(TILE_ECO_RESULTS)/5_route.sdc
	$(call tile_eco_flow,do-finish) > $(TILE_ECO_LOGS)/finish.log 2>&1 \
	    || { tail -20 $(TILE_ECO_LOGS)/finish.log; exit 1; }
	$(call tile_eco_flow,do-gds) > $(TILE_ECO_LOGS)/gds.log 2>&1 \
	    || { tail -20 $(TILE_ECO_LOGS)/gds.log; exit 1; }
	$(call tile_eco_run,$(TILE_FLOW)/stage_report.tcl,$(TILE_ECO_OUT)/reports/final_timing.rpt,, \
	    REPORT_STAGE=6_final REPORT_FILE=$(TILE_ECO_OUT_REAL)/reports/final_timing.rpt)
	cp $(TILE_ECO_RESULTS)/6_final.odb $(TILE_ECO_RESULTS)/6_final.v $(TILE_ECO_RESULTS)/6_final.spef \
	    $(TILE_ECO_RESULTS)/6_final.gds $(TILE_ECO_OUT)/
	cp $(TILE_ECO_RESULTS)/6_final.def $@

$(TILE_ECO_OUT)/6_final.odb $(TILE_ECO_OUT)/6_final.gds $(TILE_ECO_OUT)/6_final.v \
$(TILE_ECO_OUT)/6_final.spef: $(TILE_ECO_OUT)/6_final.def

tile-eco: $(TILE_ECO_OUT)/6_final.def
	@sed -n '1,/^$$/p' $(TILE_ECO_OUT)/reports/final_timing.rpt

# ----------------------------- views ------------------------------

# As for the frozen tile: one session a corner, from the final SDC
# without its driving cells. The routed tile's SPEF, extracted with the
# kit update's rules, times every view.
TILE_ECO_ABSTRACT := $(TILE_ECO_OUT)/abstract

$(TILE_ECO_OUT)/abstract.stamp: FORCE $(TILE_ECO_OUT)/6_final.def
	$(call tile_eco_stamp,$(TILE_ECO_OUT)/6_final.def $(TILE_ECO_OUT)/6_final.spef \
	    $(TILE_FLOW)/abstract.tcl scripts/pin_order.py,true)

$(TILE_ECO_ABSTRACT)/cpart_tile.lef: $(TILE_ECO_OUT)/abstract.stamp
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(TILE_ECO_RESULTS)/6_final.sdc > $(TILE_ECO_RESULTS)/6_final_views.sdc
	for corner in SS:slow FF:fast TT:typ; do \
	    name=$${corner%%:*}; orfs=$${corner##*:}; \
	    $(call tile_eco_run,$(TILE_FLOW)/abstract.tcl,$(@D)/cpart_tile_$$name.lib,CORNERS=$$orfs, \
	        ABSTRACT_STAGE=6_final ABSTRACT_CORNER=$$name \
	        ABSTRACT_LIB=$(TILE_ECO_OUT_REAL)/abstract/cpart_tile_$$name.lib \
	        ABSTRACT_LEF=$(TILE_ECO_OUT_REAL)/abstract/cpart_tile.lef) || exit 1; \
	done
	test -s $@
	$(PYTHON) scripts/pin_order.py $@ > $(@D)/cpart_tile_pin_order.txt

tile-eco-abstract: $(TILE_ECO_ABSTRACT)/cpart_tile.lef

# --------------------------- equivalence --------------------------

# The ECO's netlist against the RTL, by the proof that the frozen tile
# passes, in a folder of the ECO's own
TILE_ECO_EQUIV := $(TILE_ECO_OUT_REAL)/equiv

$(TILE_ECO_EQUIV)/inputs.stamp: FORCE $(TILE_ECO_OUT)/6_final.def
	$(call tile_eco_stamp,$(RTL) $(TILE_ECO_OUT)/6_final.v $(EQUIV_JOB) tools/tools.mk \
	    scripts/remove_ports.py,echo '$(SYNTH_VERSION) $(EQUIV_VERSION) $(NUM_PARTITIONS)')

$(TILE_ECO_EQUIV)/equivalent: $(TILE_ECO_EQUIV)/inputs.stamp
	rm -rf $(@D)/in $(@D)/job.yaml $(@D)/report.json $@
	mkdir -p $(@D)/in
	$(call equiv_reference,cpart_tile,$(EQUIV_LIBS),$(@D)/in/ref.v,$(equiv_library) \
	    $(call equiv_parameter,$(NUM_PARTITIONS)),rtl/cpart_tile.sv) > $(@D)/reference.log 2>&1
	$(PYTHON) scripts/remove_ports.py $(TILE_ECO_OUT)/6_final.v $(@D)/in/net.v scan_out
	cp -r $(TILE_SYNTH_DIR)/stages $(@D)/in/stages
	$(call equiv_job,$(EQUIV_JOB),$(@D),$(NLDM))
	$(call equiv_run,$(@D)) > $(@D)/run.log 2>&1 || { tail -5 $(@D)/run.log; exit 1; }
	tail -1 $(@D)/run.log > $@

tile-eco-equiv: $(TILE_ECO_EQUIV)/equivalent
	@cat $<
