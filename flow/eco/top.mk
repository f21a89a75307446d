# ------------------------------------------------------------------
# top.mk
# Kit update ECO of the routed top
# ------------------------------------------------------------------

.PHONY: top-eco-final top-eco-abstract top-eco-sources top-eco-equiv

TOP_ECO_OUT          := $(BUILD)/cpart_eco
TOP_ECO_OUT_REAL     := $(BUILD_REAL)/cpart_eco
TOP_ECO_WORK         := $(TOP_ECO_OUT_REAL)/flow
TOP_ECO_RESULTS      := $(TOP_ECO_WORK)/results/asap7/cpart/base
TOP_ECO_LOGS         := $(TOP_ECO_OUT)/logs
TOP_ECO_THREADS      ?= 8

# The frozen top is read and never written: the ECO starts from a copy.
# The tiles are the ECO tile, by its views and its GDS.
TOP_FROZEN           := $(TOP_RESULTS)/6_final
TOP_ECO_TILE_VIEWS   := $(TILE_ECO_ABSTRACT)/cpart_tile.lef \
                        $(foreach corner,SS FF TT,$(TILE_ECO_ABSTRACT)/cpart_tile_$(corner).lib)
TOP_ECO_TILE_GDS     := $(TILE_ECO_OUT)/6_final.gds

# Setup margin of the repair in ps, at the slow corner. The final
# extraction read up to 3.6 ps less than the repair's estimates.
TOP_ECO_SETUP_MARGIN := 5

-include tools/eco.mk

# The stock flow with the top's settings, this build folder, the ECO
# tile and the kit update's wire RC for estimates and extraction
top_eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
                 WORK_HOME=$(TOP_ECO_WORK) TOP_BUILD=$(TOP_ECO_OUT_REAL) NUM_CORES=$(TOP_ECO_THREADS) \
                 TILE_ABSTRACT=$(abspath $(TILE_ECO_ABSTRACT)) TILE_GDS=$(abspath $(TOP_ECO_TILE_GDS)) \
                 LAYER_PARASITICS_FILE=$(abspath $(KIT_DIR))/setRC.tcl \
                 RCX_RULES=$(abspath $(KIT_DIR))/rcx_patterns.rules $(1)

# Script, output, flow variables, environment; the output shows success
top_eco_run = rm -f $(2) && $(4) $(call top_eco_flow,run RUN_SCRIPT=$(abspath $(1)) \
                RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) $(3)) > $(TOP_ECO_LOGS)/$(notdir $(2)).log 2>&1; \
              test -s $(2) || { tail -20 $(TOP_ECO_LOGS)/$(notdir $(2)).log; exit 1; }

define top_eco_stamp
	@set -e; mkdir -p $(@D) $(TOP_ECO_LOGS); \
	{ sha256sum $(1); $(2); } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# ------------------------------- ECO ------------------------------

TOP_ECO_INPUTS := $(TOP_FROZEN).odb $(TOP_FROZEN).sdc $(KIT_FILES) $(DONT_USE) \
                  $(TOP_ECO_TILE_VIEWS) $(TOP_ECO_TILE_GDS) \
                  $(ECO_FLOW)/top_eco.tcl $(ECO_FLOW)/swap_banned.tcl $(ECO_FLOW)/top_report.tcl \
                  $(TOP_FLOW)/config.mk $(TOP_FLOW)/supply_rc.tcl $(TOP_FLOW)/stage_report.tcl \
                  tools/eco.mk

$(TOP_ECO_OUT)/eco.stamp: FORCE $(TOP_OUT)/6_final.def $(KIT_DIR)/check.txt \
                          $(TILE_ECO_ABSTRACT)/cpart_tile.lef
	$(call top_eco_stamp,$(TOP_ECO_INPUTS), \
	    echo '$(PNR_VERSION) $(TOP_ECO_THREADS) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_ARGS)')

# Swap, legalize, repair and reroute on the copy, then the stock
# finishing steps: final database, DEF, netlist, SPEF extracted with the
# kit update's rules, and the GDS with the ECO tile's GDS merged in.
$(TOP_ECO_OUT)/6_final.def: $(TOP_ECO_OUT)/eco.stamp
	rm -rf $(TOP_ECO_WORK) $(TOP_ECO_OUT)/6_final.* $(TOP_ECO_OUT)/reports
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS) $(TOP_ECO_OUT)/reports
	cp $(TOP_FROZEN).odb $(TOP_ECO_RESULTS)/eco_frozen.odb
	cp $(TOP_FROZEN).sdc $(TOP_ECO_RESULTS)/eco_frozen.sdc
	$(call top_eco_run,$(ECO_FLOW)/top_eco.tcl,$(TOP_ECO_RESULTS)/5_route.odb,, \
	    ECO_FLOW_DIR=$(abspath $(ECO_FLOW)) ECO_BANNED=$(abspath $(KIT_DIR))/banned_cells.txt \
	    ECO_CELL_MAP=$(abspath $(KIT_DIR))/cell_map.tsv \
	    ECO_RCX_RULES=$(abspath $(KIT_DIR))/rcx_patterns.rules \
	    ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_ARGS='$(TOP_ECO_HOLD_ARGS)')
	cp $(TOP_ECO_RESULTS)/eco_frozen.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	$(call top_eco_flow,do-finish) > $(TOP_ECO_LOGS)/finish.log 2>&1 \
	    || { tail -20 $(TOP_ECO_LOGS)/finish.log; exit 1; }
	$(call top_eco_flow,do-gds) > $(TOP_ECO_LOGS)/gds.log 2>&1 \
	    || { tail -20 $(TOP_ECO_LOGS)/gds.log; exit 1; }
	$(call top_eco_run,$(ECO_FLOW)/top_report.tcl,$(TOP_ECO_OUT)/reports/eco_final_timing.rpt)
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.v $(TOP_ECO_RESULTS)/6_final.spef \
	    $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_OUT)/
	cp $(TOP_ECO_RESULTS)/6_final.def $@

$(TOP_ECO_OUT)/6_final.odb $(TOP_ECO_OUT)/6_final.gds $(TOP_ECO_OUT)/6_final.v \
$(TOP_ECO_OUT)/6_final.spef: $(TOP_ECO_OUT)/6_final.def

top-eco-final: $(TOP_ECO_OUT)/6_final.def
	@sed -n '2,5p' $(TOP_ECO_OUT)/reports/eco_final_timing.rpt

# --------------------------- feed points --------------------------

# The feed points script reads a floorplan stage. A flow variant of its
# own holds the ECO's routed database in that place, so the points come
# from the ECO's grid, which must equal the frozen one.
TOP_ECO_SOURCES := $(TOP_ECO_WORK)/results/asap7/cpart/sources

$(TOP_ECO_OUT)/cpart_sources.toml: $(TOP_ECO_OUT)/6_final.def $(TOP_FLOW)/power_sources.tcl
	rm -rf $(TOP_ECO_SOURCES) && mkdir -p $(TOP_ECO_SOURCES)
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_SOURCES)/2_floorplan.odb
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_ECO_SOURCES)/2_floorplan.sdc
	$(call top_eco_run,$(TOP_FLOW)/power_sources.tcl,$@,FLOW_VARIANT=sources BUMP_PITCH=$(TOP_BUMP_PITCH) \
	    TOP_SOURCES=$(TOP_ECO_OUT_REAL)/cpart_sources.toml \
	    TILE_SOURCES=$(TOP_ECO_OUT_REAL)/cpart_tile_sources.toml)
	cmp $@ signoff/cpart_sources.toml

top-eco-sources: $(TOP_ECO_OUT)/cpart_sources.toml

# ----------------------------- views ------------------------------

# As for the frozen top: one session a corner, from the final SDC
# without its driving cells, timed on the SPEF extracted with the kit
# update's rules. The ECO tile's view of each corner stands for the
# eight tiles.
TOP_ECO_ABSTRACT := $(TOP_ECO_OUT)/abstract

$(TOP_ECO_OUT)/abstract.stamp: FORCE $(TOP_ECO_OUT)/6_final.def
	$(call top_eco_stamp,$(TOP_ECO_OUT)/6_final.def $(TOP_ECO_OUT)/6_final.spef \
	    $(TOP_FLOW)/abstract.tcl $(TOP_ECO_TILE_VIEWS),true)

$(TOP_ECO_ABSTRACT)/cpart.lef: $(TOP_ECO_OUT)/abstract.stamp
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(TOP_ECO_RESULTS)/6_final.sdc > $(TOP_ECO_RESULTS)/6_final_views.sdc
	for corner in SS:slow FF:fast TT:typ; do \
	    name=$${corner%%:*}; orfs=$${corner##*:}; \
	    $(call top_eco_run,$(TOP_FLOW)/abstract.tcl,$(@D)/cpart_$$name.lib,CORNERS=$$orfs \
	        'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(abspath $(TILE_ECO_ABSTRACT))/cpart_tile_TT.lib', \
	        ABSTRACT_CORNER=$$name ABSTRACT_LIB=$(TOP_ECO_OUT_REAL)/abstract/cpart_$$name.lib \
	        ABSTRACT_LEF=$(TOP_ECO_OUT_REAL)/abstract/cpart.lef) || exit 1; \
	done
	test -s $@

top-eco-abstract: $(TOP_ECO_ABSTRACT)/cpart.lef

# --------------------------- equivalence --------------------------

# The ECO's netlist against the frozen top's, register by register,
# with the tiles compared at their pins. The proof runs in the real
# folder behind build/, with its inputs one folder below.
TOP_ECO_EQUIV := $(TOP_ECO_OUT_REAL)/equiv

$(TOP_ECO_EQUIV)/inputs.stamp: FORCE $(TOP_ECO_OUT)/6_final.def
	$(call top_eco_stamp,$(TOP_OUT)/6_final.v $(TOP_ECO_OUT)/6_final.v $(TILE_ECO_ABSTRACT)/cpart_tile_SS.lib \
	    $(EQUIV_TOP_JOB) tools/tools.mk,echo '$(EQUIV_VERSION)')

$(TOP_ECO_EQUIV)/equivalent: $(TOP_ECO_EQUIV)/inputs.stamp
	rm -rf $(@D)/in $(@D)/job.yaml $(@D)/report.json $@
	mkdir -p $(@D)/in
	cp $(TOP_OUT)/6_final.v $(@D)/in/frozen.v
	cp $(TOP_ECO_OUT)/6_final.v $(@D)/in/eco.v
	cp $(TILE_ECO_ABSTRACT)/cpart_tile_SS.lib $(@D)/in/cpart_tile.lib
	$(call equiv_job,$(EQUIV_TOP_JOB),$(@D),$(NLDM))
	$(call equiv_run,$(@D)) > $(@D)/run.log 2>&1 || { tail -5 $(@D)/run.log; exit 1; }
	tail -1 $(@D)/run.log > $@

top-eco-equiv: $(TOP_ECO_EQUIV)/equivalent
	@cat $<
