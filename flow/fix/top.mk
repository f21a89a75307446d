# ------------------------------------------------------------------
# top.mk
# Functional ECO of the routed top
# ------------------------------------------------------------------

.PHONY: top-fix top-fix-final top-fix-sources top-fix-abstract top-fix-equiv

TOP_FIX_OUT          := $(TOP_FIX_DIR)
TOP_FIX_OUT_REAL     := $(BUILD_REAL)/cpart_fix
TOP_FIX_WORK         := $(TOP_FIX_OUT_REAL)/flow
TOP_FIX_RESULTS      := $(TOP_FIX_WORK)/results/asap7/cpart/base
TOP_FIX_LOGS         := $(TOP_FIX_OUT)/logs
TOP_FIX_THREADS      ?= 8

# The kit update ECO's top is the start, read by content only as for
# the tile. The tiles are the tile of the functional ECO.
TOP_FIX_START        := $(TOP_ECO_OUT)/6_final
TOP_FIX_START_FILES  := $(TOP_FIX_START).odb $(TOP_FIX_START).def $(TOP_ECO_RESULTS)/6_final.sdc
TOP_FIX_TILE_VIEWS   := $(TILE_FIX_ABSTRACT)/cpart_tile.lef \
                        $(foreach corner,SS FF TT,$(TILE_FIX_ABSTRACT)/cpart_tile_$(corner).lib)
TOP_FIX_TILE_GDS     := $(TILE_FIX_OUT)/6_final.gds

# Setup margin of the repair in ps, at the slow corner, as for the kit
# update ECO of the top. Sign-off read the slew of a few long port nets
# up to 9% above the flow's extraction, so the repair keeps 15% of slew
# in hand.
TOP_FIX_SETUP_MARGIN := 5
TOP_FIX_DESIGN_ARGS  := -slew_margin 15 -cap_margin 10

# The stock flow with the top's settings, this build folder, the tile of
# the functional ECO and the kit update's wire RC
top_fix_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
                 WORK_HOME=$(TOP_FIX_WORK) TOP_BUILD=$(TOP_FIX_OUT_REAL) NUM_CORES=$(TOP_FIX_THREADS) \
                 TILE_ABSTRACT=$(abspath $(TILE_FIX_ABSTRACT)) TILE_GDS=$(abspath $(TOP_FIX_TILE_GDS)) \
                 LAYER_PARASITICS_FILE=$(abspath $(KIT_DIR))/setRC.tcl \
                 RCX_RULES=$(abspath $(KIT_DIR))/rcx_patterns.rules $(1)

# Script, output, flow variables, environment; the output shows success
top_fix_run = rm -f $(2) && $(4) $(call top_fix_flow,run RUN_SCRIPT=$(abspath $(1)) \
                RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) $(3)) > $(TOP_FIX_LOGS)/$(notdir $(2)).log 2>&1; \
              test -s $(2) || { tail -20 $(TOP_FIX_LOGS)/$(notdir $(2)).log; exit 1; }

define top_fix_stamp
	@set -e; mkdir -p $(@D) $(TOP_FIX_LOGS); \
	{ sha256sum $(1); $(2); } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# ------------------------------- ECO ------------------------------

TOP_FIX_INPUTS := $(TOP_FIX_DIR)/synth.v $(TOP_FIX_START_FILES) $(KIT_FILES) $(DONT_USE) \
                  $(TOP_FIX_TILE_VIEWS) $(TOP_FIX_TILE_GDS) \
                  scripts/fix_patch.py scripts/fix_frozen.py $(FIX_FLOW)/fix_eco.tcl $(ECO_FLOW)/swap_banned.tcl \
                  $(ECO_FLOW)/top_report.tcl $(TOP_FLOW)/config.mk $(TOP_FLOW)/supply_rc.tcl \
                  $(TOP_FLOW)/stage_report.tcl tools/eco.mk

$(TOP_FIX_OUT)/fix.stamp: FORCE $(TOP_FIX_DIR)/synth.v $(TILE_FIX_ABSTRACT)/cpart_tile.lef
	$(call top_fix_stamp,$(TOP_FIX_INPUTS), \
	    echo '$(PNR_VERSION) $(TOP_FIX_THREADS) $(FIX_PREFIX) $(TOP_FIX_SETUP_MARGIN) $(TOP_FIX_DESIGN_ARGS) $(TOP_ECO_HOLD_ARGS)')

# As for the tile: patch, edit, legalize, repair and reroute a copy of
# the start database, then the stock finishing steps, with the GDS of
# the tile of the functional ECO merged in.
$(TOP_FIX_OUT)/6_final.def: $(TOP_FIX_OUT)/fix.stamp
	rm -rf $(TOP_FIX_WORK) $(TOP_FIX_OUT)/6_final.* $(TOP_FIX_OUT)/reports $(TOP_FIX_OUT)/patch.txt
	mkdir -p $(TOP_FIX_RESULTS) $(TOP_FIX_LOGS) $(TOP_FIX_OUT)/reports
	$(call fix_patch,$(TOP_FIX_DIR)/synth.v,$(TOP_FIX_START).def,$(TOP_FIX_OUT)/patch.txt, \
	    $(TOP_FIX_OUT)/reports/patch.txt) --lef $(TILE_FIX_ABSTRACT)/cpart_tile.lef \
	    > $(TOP_FIX_LOGS)/patch.log 2>&1 || { tail -5 $(TOP_FIX_LOGS)/patch.log; exit 1; }
	cp $(TOP_FIX_START).odb $(TOP_FIX_RESULTS)/fix_start.odb
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_FIX_RESULTS)/fix_start.sdc
	$(call top_fix_run,$(FIX_FLOW)/fix_eco.tcl,$(TOP_FIX_RESULTS)/5_route.odb,, \
	    FIX_PREFIX=$(FIX_PREFIX) FIX_PATCH=$(TOP_FIX_OUT_REAL)/patch.txt FIX_SETUP_MARGIN=$(TOP_FIX_SETUP_MARGIN) \
	    FIX_DESIGN_ARGS='$(TOP_FIX_DESIGN_ARGS)' FIX_HOLD_ARGS='$(TOP_ECO_HOLD_ARGS)' \
	    FIX_BANNED=$(abspath $(KIT_DIR))/banned_cells.txt FIX_SWAP_SCRIPT=$(abspath $(ECO_FLOW))/swap_banned.tcl \
	    ECO_CELL_MAP=$(abspath $(KIT_DIR))/cell_map.tsv \
	    FIX_RCX_RULES=$(abspath $(KIT_DIR))/rcx_patterns.rules)
	cp $(TOP_FIX_RESULTS)/fix_start.sdc $(TOP_FIX_RESULTS)/5_route.sdc
	$(call top_fix_flow,do-finish) > $(TOP_FIX_LOGS)/finish.log 2>&1 \
	    || { tail -20 $(TOP_FIX_LOGS)/finish.log; exit 1; }
	$(call top_fix_flow,do-gds) > $(TOP_FIX_LOGS)/gds.log 2>&1 \
	    || { tail -20 $(TOP_FIX_LOGS)/gds.log; exit 1; }
	$(call top_fix_run,$(ECO_FLOW)/top_report.tcl,$(TOP_FIX_OUT)/reports/eco_final_timing.rpt)
	cp $(TOP_FIX_RESULTS)/6_final.odb $(TOP_FIX_RESULTS)/6_final.v $(TOP_FIX_RESULTS)/6_final.spef \
	    $(TOP_FIX_RESULTS)/6_final.gds $(TOP_FIX_OUT)/
	$(PYTHON) scripts/fix_frozen.py --start $(TOP_FIX_START).def --final $(TOP_FIX_RESULTS)/6_final.def \
	    --prefix $(FIX_PREFIX) --patch $(TOP_FIX_OUT)/patch.txt --name cpart_fix_frozen.toml \
	    --out $(TOP_FIX_OUT)/cpart_fix_frozen.toml > $(TOP_FIX_OUT)/reports/frozen.txt
	cp $(TOP_FIX_RESULTS)/6_final.def $@

$(TOP_FIX_OUT)/6_final.odb $(TOP_FIX_OUT)/6_final.gds $(TOP_FIX_OUT)/6_final.v \
$(TOP_FIX_OUT)/6_final.spef $(TOP_FIX_OUT)/cpart_fix_frozen.toml: $(TOP_FIX_OUT)/6_final.def

# The committed copy of the exceptions must match the built one
top-fix-final: $(TOP_FIX_OUT)/6_final.def
	@sed -n '2,5p' $(TOP_FIX_OUT)/reports/eco_final_timing.rpt
	@cmp $(TOP_FIX_OUT)/cpart_fix_frozen.toml signoff/cpart_fix_frozen.toml \
	    || { echo "signoff/cpart_fix_frozen.toml differs from $(TOP_FIX_OUT)/cpart_fix_frozen.toml"; exit 1; }

top-fix: top-fix-final

# --------------------------- feed points --------------------------

# As for the kit update ECO: the points come from the ECO's own grid,
# which must equal the frozen one.
TOP_FIX_SOURCES := $(TOP_FIX_WORK)/results/asap7/cpart/sources

$(TOP_FIX_OUT)/cpart_sources.toml: $(TOP_FIX_OUT)/6_final.def $(TOP_FLOW)/power_sources.tcl
	rm -rf $(TOP_FIX_SOURCES) && mkdir -p $(TOP_FIX_SOURCES)
	cp $(TOP_FIX_RESULTS)/6_final.odb $(TOP_FIX_SOURCES)/2_floorplan.odb
	cp $(TOP_FIX_RESULTS)/6_final.sdc $(TOP_FIX_SOURCES)/2_floorplan.sdc
	$(call top_fix_run,$(TOP_FLOW)/power_sources.tcl,$@,FLOW_VARIANT=sources BUMP_PITCH=$(TOP_BUMP_PITCH) \
	    TOP_SOURCES=$(TOP_FIX_OUT_REAL)/cpart_sources.toml \
	    TILE_SOURCES=$(TOP_FIX_OUT_REAL)/cpart_tile_sources.toml)
	cmp $@ signoff/cpart_sources.toml

top-fix-sources: $(TOP_FIX_OUT)/cpart_sources.toml

# ----------------------------- views ------------------------------

# As for the other tops: one session a corner, from the final SDC
# without its driving cells, on the SPEF extracted with the kit update's
# rules, and the tile's view of each corner for the eight tiles
TOP_FIX_ABSTRACT := $(TOP_FIX_OUT)/abstract

$(TOP_FIX_OUT)/abstract.stamp: FORCE $(TOP_FIX_OUT)/6_final.def
	$(call top_fix_stamp,$(TOP_FIX_OUT)/6_final.def $(TOP_FIX_OUT)/6_final.spef \
	    $(TOP_FLOW)/abstract.tcl $(TOP_FIX_TILE_VIEWS),true)

$(TOP_FIX_ABSTRACT)/cpart.lef: $(TOP_FIX_OUT)/abstract.stamp
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(TOP_FIX_RESULTS)/6_final.sdc > $(TOP_FIX_RESULTS)/6_final_views.sdc
	for corner in SS:slow FF:fast TT:typ; do \
	    name=$${corner%%:*}; orfs=$${corner##*:}; \
	    $(call top_fix_run,$(TOP_FLOW)/abstract.tcl,$(@D)/cpart_$$name.lib,CORNERS=$$orfs \
	        'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(abspath $(TILE_FIX_ABSTRACT))/cpart_tile_TT.lib', \
	        ABSTRACT_CORNER=$$name ABSTRACT_LIB=$(TOP_FIX_OUT_REAL)/abstract/cpart_$$name.lib \
	        ABSTRACT_LEF=$(TOP_FIX_OUT_REAL)/abstract/cpart.lef) || exit 1; \
	done
	test -s $@

top-fix-abstract: $(TOP_FIX_ABSTRACT)/cpart.lef

# --------------------------- equivalence --------------------------

# The ECO's netlist against the patched synthesis, register by register,
# in functional mode, with the tiles compared at their pins
TOP_FIX_EQUIV := $(TOP_FIX_OUT_REAL)/equiv

$(TOP_FIX_EQUIV)/inputs.stamp: FORCE $(TOP_FIX_OUT)/6_final.def
	$(call top_fix_stamp,$(TOP_FIX_DIR)/synth.v $(TOP_FIX_OUT)/6_final.v $(TILE_FIX_ABSTRACT)/cpart_tile_SS.lib \
	    $(FIX_EQUIV_TOP_JOB) tools/tools.mk tools/fix.mk scripts/remove_ports.py,echo '$(EQUIV_VERSION)')

$(TOP_FIX_EQUIV)/equivalent: $(TOP_FIX_EQUIV)/inputs.stamp
	rm -rf $(@D)/in $(@D)/job.yaml $(@D)/report.json $@
	mkdir -p $(@D)/in
	$(PYTHON) scripts/remove_ports.py $(TOP_FIX_DIR)/synth.v $(@D)/in/patched.v scan_out
	$(PYTHON) scripts/remove_ports.py $(TOP_FIX_OUT)/6_final.v $(@D)/in/eco.v scan_out
	cp $(TILE_FIX_ABSTRACT)/cpart_tile_SS.lib $(@D)/in/cpart_tile.lib
	$(call equiv_job,$(FIX_EQUIV_TOP_JOB),$(@D),$(NLDM))
	$(call equiv_run,$(@D)) > $(@D)/run.log 2>&1 || { tail -5 $(@D)/run.log; exit 1; }
	tail -1 $(@D)/run.log > $@

top-fix-equiv: $(TOP_FIX_EQUIV)/equivalent
	@cat $<
