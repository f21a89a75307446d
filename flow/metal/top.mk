# ------------------------------------------------------------------
# top.mk
# Metal-only ECO of the top's spare base
# ------------------------------------------------------------------

.PHONY: top-metal top-metal-sources top-metal-equiv top-metal-abstract

-include tools/metal.mk

METAL_FLOW           := flow/metal
TOP_METAL_OUT        := $(TOP_METAL_DIR)
TOP_METAL_OUT_REAL   := $(BUILD_REAL)/cpart_metal
TOP_METAL_WORK       := $(TOP_METAL_OUT_REAL)/flow
TOP_METAL_RESULTS    := $(TOP_METAL_WORK)/results/asap7/cpart/base
TOP_METAL_LOGS       := $(TOP_METAL_OUT)/logs
TOP_METAL_SCRATCH    := $(TOP_METAL_OUT_REAL)/route
TOP_METAL_THREADS    ?= 8

# The top's spare base is the start, read by content only. Its tiles are
# the tile's spare base.
TOP_METAL_START       := $(BUILD)/cpart_spare/6_final
TOP_METAL_START_SDC   := $(BUILD_REAL)/cpart_spare/flow/results/asap7/cpart/base/6_final.sdc
TOP_METAL_START_FILES := $(TOP_METAL_START).odb $(TOP_METAL_START).def $(TOP_METAL_START).spef $(TOP_METAL_START_SDC)
TOP_METAL_TILE_OUT    := $(BUILD)/cpart_tile_spare
TOP_METAL_TILE_VIEWS  := $(TOP_METAL_TILE_OUT)/abstract/cpart_tile.lef \
                         $(foreach corner,SS FF TT,$(TOP_METAL_TILE_OUT)/abstract/cpart_tile_$(corner).lib)

# The connections to change
TOP_METAL_CHANGES    ?= $(METAL_FLOW)/changes.txt

# Pins whose nets the ECO changes, timed before and after
TOP_METAL_PINS := _26378_/A _26379_/B _36418_/C _36418_/A1 _26512_/B _26542_/B3 \
                  rebuffer7784/A fix12_15_eco/B

# Cell views of the rewiring script and of the router
TOP_METAL_CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_METAL_LEFS      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_METAL_CELL_LEFS) \
                       $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(abspath $(TOP_METAL_TILE_OUT))/abstract/cpart_tile.lef

# The stock flow with the top's settings, this build folder, the tile's
# spare base and the kit update's wire RC
top_metal_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
                   WORK_HOME=$(TOP_METAL_WORK) TOP_BUILD=$(TOP_METAL_OUT_REAL) NUM_CORES=$(TOP_METAL_THREADS) \
                   TILE_ABSTRACT=$(abspath $(TOP_METAL_TILE_OUT))/abstract \
                   TILE_GDS=$(abspath $(TOP_METAL_TILE_OUT))/6_final.gds \
                   LAYER_PARASITICS_FILE=$(abspath $(KIT_DIR))/setRC.tcl \
                   RCX_RULES=$(abspath $(KIT_DIR))/rcx_patterns.rules $(1)

# Script, output, flow variables, environment; the output shows success
top_metal_run = rm -f $(2) && $(4) $(call top_metal_flow,run RUN_SCRIPT=$(abspath $(1)) \
                  RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) $(3)) > $(TOP_METAL_LOGS)/$(notdir $(2)).log 2>&1; \
                test -s $(2) || { tail -20 $(TOP_METAL_LOGS)/$(notdir $(2)).log; exit 1; }

define top_metal_stamp
	@set -e; mkdir -p $(@D) $(TOP_METAL_LOGS); \
	{ sha256sum $(1); $(2); } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# ------------------------------- ECO ------------------------------

TOP_METAL_INPUTS := $(TOP_METAL_START_FILES) $(TOP_METAL_TILE_VIEWS) $(TOP_METAL_TILE_OUT)/6_final.gds $(KIT_FILES) \
                    $(TOP_METAL_CHANGES) $(METAL_FLOW)/route_eco.tcl $(METAL_FLOW)/metal_wires.tcl \
                    $(METAL_FLOW)/path_report.tcl scripts/metal_eco.py scripts/spare_route.py $(ECO_FLOW)/top_report.tcl \
                    $(TOP_FLOW)/config.mk $(TOP_FLOW)/stage_report.tcl tools/tools.mk

$(TOP_METAL_OUT)/metal.stamp: FORCE
	$(call top_metal_stamp,$(TOP_METAL_INPUTS),echo '$(PNR_VERSION) $(TOP_METAL_THREADS) $(TOP_METAL_PINS)')

# Rewire a copy of the start's DEF and route the changed nets on M2 to
# M4 with every other net held, then make the same changes in a copy of
# the start's database and give the changed nets the spliced wiring, and
# the stock finishing steps. Cells and fill stay as they are, and the
# final DEF must hold what the splice wrote.
$(TOP_METAL_OUT)/6_final.def: $(TOP_METAL_OUT)/metal.stamp
	rm -rf $(TOP_METAL_WORK) $(TOP_METAL_SCRATCH) $(TOP_METAL_OUT)/6_final.* $(TOP_METAL_OUT)/reports
	mkdir -p $(TOP_METAL_RESULTS) $(TOP_METAL_SCRATCH) $(TOP_METAL_LOGS) $(TOP_METAL_OUT)/reports
	$(PYTHON) scripts/metal_eco.py --def $(TOP_METAL_START).def --changes $(TOP_METAL_CHANGES) \
	    $(addprefix --lef ,$(TOP_METAL_CELL_LEFS)) --scratch $(TOP_METAL_SCRATCH)/scratch.def \
	    --edited $(TOP_METAL_SCRATCH)/edited.def --report $(TOP_METAL_OUT)/reports/changes.txt \
	    --moves $(TOP_METAL_SCRATCH)/moves.txt \
	    > $(TOP_METAL_LOGS)/rewire.log 2>&1 || { tail -5 $(TOP_METAL_LOGS)/rewire.log; exit 1; }
	ECO_LEFS="$(TOP_METAL_LEFS)" ECO_SCRATCH_DEF=$(TOP_METAL_SCRATCH)/scratch.def ECO_WORK=$(TOP_METAL_SCRATCH) \
	    ECO_ROUTED_DEF=$(TOP_METAL_SCRATCH)/routed.def $(call pnr_script,$(TOP_METAL_THREADS),$(METAL_FLOW)/route_eco.tcl) \
	    > $(TOP_METAL_LOGS)/route.log 2>&1 || { tail -20 $(TOP_METAL_LOGS)/route.log; exit 1; }
	$(PYTHON) scripts/metal_eco.py splice --edited $(TOP_METAL_SCRATCH)/edited.def \
	    --routed $(TOP_METAL_SCRATCH)/routed.def --drc $(TOP_METAL_SCRATCH)/route_drc.rpt \
	    --out $(TOP_METAL_SCRATCH)/metal.def --wires $(TOP_METAL_SCRATCH)/metal.wires \
	    > $(TOP_METAL_LOGS)/splice.log 2>&1 || { tail -5 $(TOP_METAL_LOGS)/splice.log; exit 1; }
	cp $(TOP_METAL_START).odb $(TOP_METAL_RESULTS)/metal_start.odb
	cp $(TOP_METAL_START_SDC) $(TOP_METAL_RESULTS)/metal_start.sdc
	$(call top_metal_run,$(METAL_FLOW)/metal_wires.tcl,$(TOP_METAL_RESULTS)/5_route.odb,, \
	    METAL_MOVES=$(TOP_METAL_SCRATCH)/moves.txt METAL_WIRES=$(TOP_METAL_SCRATCH)/metal.wires)
	cp $(TOP_METAL_START_SDC) $(TOP_METAL_RESULTS)/5_route.sdc
	$(call top_metal_flow,do-finish) > $(TOP_METAL_LOGS)/finish.log 2>&1 \
	    || { tail -20 $(TOP_METAL_LOGS)/finish.log; exit 1; }
	$(PYTHON) scripts/metal_eco.py compare $(TOP_METAL_SCRATCH)/metal.def $(TOP_METAL_RESULTS)/6_final.def \
	    > $(TOP_METAL_OUT)/reports/database.txt || { tail -5 $(TOP_METAL_OUT)/reports/database.txt; exit 1; }
	$(call top_metal_flow,do-gds) > $(TOP_METAL_LOGS)/gds.log 2>&1 \
	    || { tail -20 $(TOP_METAL_LOGS)/gds.log; exit 1; }
	$(call top_metal_run,$(ECO_FLOW)/top_report.tcl,$(TOP_METAL_OUT)/reports/eco_final_timing.rpt)
	cp $(TOP_METAL_START).odb $(TOP_METAL_RESULTS)/base.odb
	cp $(TOP_METAL_START).spef $(TOP_METAL_RESULTS)/base.spef
	cp $(TOP_METAL_START_SDC) $(TOP_METAL_RESULTS)/base.sdc
	for stage in base 6_final; do \
	    $(call top_metal_run,$(METAL_FLOW)/path_report.tcl,$(TOP_METAL_OUT)/reports/paths_$$stage.txt, \
	        METAL_STAGE=$$stage METAL_PINS='$(TOP_METAL_PINS)' \
	        METAL_REPORT=$(TOP_METAL_OUT_REAL)/reports/paths_$$stage.txt) || exit 1; \
	done
	cp $(TOP_METAL_RESULTS)/6_final.odb $(TOP_METAL_RESULTS)/6_final.v $(TOP_METAL_RESULTS)/6_final.spef \
	    $(TOP_METAL_RESULTS)/6_final.gds $(TOP_METAL_OUT)/
	cp $(TOP_METAL_RESULTS)/6_final.def $@

$(TOP_METAL_OUT)/6_final.odb $(TOP_METAL_OUT)/6_final.gds $(TOP_METAL_OUT)/6_final.v \
$(TOP_METAL_OUT)/6_final.spef: $(TOP_METAL_OUT)/6_final.def

top-metal: $(TOP_METAL_OUT)/6_final.def
	@sed -n '2,5p' $(TOP_METAL_OUT)/reports/eco_final_timing.rpt
	@head -20 $(TOP_METAL_OUT)/reports/paths_6_final.txt

# --------------------------- feed points --------------------------

# The grid is the spare base's, so the points must equal the frozen ones
TOP_METAL_SOURCES := $(TOP_METAL_WORK)/results/asap7/cpart/sources

$(TOP_METAL_OUT)/cpart_sources.toml: $(TOP_METAL_OUT)/6_final.def $(TOP_FLOW)/power_sources.tcl
	rm -rf $(TOP_METAL_SOURCES) && mkdir -p $(TOP_METAL_SOURCES)
	cp $(TOP_METAL_RESULTS)/6_final.odb $(TOP_METAL_SOURCES)/2_floorplan.odb
	cp $(TOP_METAL_RESULTS)/6_final.sdc $(TOP_METAL_SOURCES)/2_floorplan.sdc
	$(call top_metal_run,$(TOP_FLOW)/power_sources.tcl,$@,FLOW_VARIANT=sources BUMP_PITCH=$(TOP_BUMP_PITCH) \
	    TOP_SOURCES=$(TOP_METAL_OUT_REAL)/cpart_sources.toml \
	    TILE_SOURCES=$(TOP_METAL_OUT_REAL)/cpart_tile_sources.toml)
	cmp $@ signoff/cpart_sources.toml

top-metal-sources: $(TOP_METAL_OUT)/cpart_sources.toml

# --------------------------- equivalence --------------------------

# The ECO's netlist against the synthesis of the twice-patched RTL, and
# the same proof against release 1.2's synthesis, which must find a
# difference
TOP_METAL_EQUIV := $(TOP_METAL_OUT_REAL)/equiv

$(TOP_METAL_EQUIV)/inputs.stamp: FORCE $(TOP_METAL_OUT)/6_final.def
	$(call top_metal_stamp,$(TOP_METAL_DIR)/synth.v $(TOP_FIX_DIR)/synth.v $(TOP_METAL_OUT)/6_final.v \
	    $(TOP_METAL_TILE_OUT)/abstract/cpart_tile_SS.lib $(METAL_EQUIV_TOP_JOB) tools/tools.mk tools/metal.mk \
	    scripts/remove_ports.py,echo '$(EQUIV_VERSION)')

$(TOP_METAL_EQUIV)/equivalent: $(TOP_METAL_EQUIV)/inputs.stamp
	rm -rf $(@D)/proof $(@D)/release12 $@
	for proof in proof:$(TOP_METAL_DIR)/synth.v release12:$(TOP_FIX_DIR)/synth.v; do \
	    name=$${proof%%:*}; reference=$${proof##*:}; \
	    mkdir -p $(@D)/$$name/in; \
	    $(PYTHON) scripts/remove_ports.py $$reference $(@D)/$$name/in/patched.v scan_out || exit 1; \
	    $(PYTHON) scripts/remove_ports.py $(TOP_METAL_OUT)/6_final.v $(@D)/$$name/in/eco.v scan_out || exit 1; \
	    cp $(TOP_METAL_TILE_OUT)/abstract/cpart_tile_SS.lib $(@D)/$$name/in/cpart_tile.lib; \
	    $(call equiv_job,$(METAL_EQUIV_TOP_JOB),$(@D)/$$name,$(NLDM)); \
	done
	$(call equiv_run,$(@D)/proof) > $(@D)/proof/run.log 2>&1 || { tail -5 $(@D)/proof/run.log; exit 1; }
	$(call equiv_run,$(@D)/release12) > $(@D)/release12/run.log 2>&1; status=$$?; \
	    test $$status -eq $(EQUIV_DIFFERENT) || { echo "release 1.2 proof: exit $$status"; tail -5 $(@D)/release12/run.log; exit 1; }
	{ echo "twice-patched: $$(tail -1 $(@D)/proof/run.log)"; \
	  echo "release 1.2: $$(tail -1 $(@D)/release12/run.log)"; } > $@

top-metal-equiv: $(TOP_METAL_EQUIV)/equivalent
	@cat $<

# ----------------------------- views ------------------------------

# As for the other tops: one session a corner, from the final SDC
# without its driving cells, on the SPEF extracted with the kit update's
# rules, and the tile's view of each corner for the eight tiles
TOP_METAL_ABSTRACT := $(TOP_METAL_OUT)/abstract

$(TOP_METAL_OUT)/abstract.stamp: FORCE $(TOP_METAL_OUT)/6_final.def
	$(call top_metal_stamp,$(TOP_METAL_OUT)/6_final.def $(TOP_METAL_OUT)/6_final.spef \
	    $(TOP_FLOW)/abstract.tcl $(TOP_METAL_TILE_VIEWS),true)

$(TOP_METAL_ABSTRACT)/cpart.lef: $(TOP_METAL_OUT)/abstract.stamp
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(TOP_METAL_RESULTS)/6_final.sdc > $(TOP_METAL_RESULTS)/6_final_views.sdc
	for corner in SS:slow FF:fast TT:typ; do \
	    name=$${corner%%:*}; orfs=$${corner##*:}; \
	    $(call top_metal_run,$(TOP_FLOW)/abstract.tcl,$(@D)/cpart_$$name.lib,CORNERS=$$orfs \
	        'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(abspath $(TOP_METAL_TILE_OUT))/abstract/cpart_tile_TT.lib', \
	        ABSTRACT_CORNER=$$name ABSTRACT_LIB=$(TOP_METAL_OUT_REAL)/abstract/cpart_$$name.lib \
	        ABSTRACT_LEF=$(TOP_METAL_OUT_REAL)/abstract/cpart.lef) || exit 1; \
	done
	test -s $@

top-metal-abstract: $(TOP_METAL_ABSTRACT)/cpart.lef

# ---------------------------- floorplan ---------------------------

# The spare bases and the metal-only ECO keep release 1.2's outline,
# rows, tracks, pins and macros, and the tile's views byte for byte. The
# comparison runs every time. The top's pin orders are compared by
# make handoff.
.PHONY: release13-floorplan

release13-floorplan:
	@status=0; \
	for pair in cpart_tile_fix:cpart_tile_spare cpart_fix:cpart_spare cpart_fix:cpart_metal; do \
	    reference=$(BUILD)/$${pair%%:*}/6_final.def; other=$(BUILD)/$${pair##*:}/6_final.def; \
	    echo "floorplan $${pair%%:*} and $${pair##*:}:"; \
	    $(PYTHON) scripts/floorplan_diff.py $$reference $$other || status=1; \
	done; \
	for file in cpart_tile.lef cpart_tile_pin_order.txt; do \
	    cmp $(BUILD)/cpart_tile_fix/abstract/$$file $(BUILD)/cpart_tile_spare/abstract/$$file \
	        && echo "$$file equal" || status=1; \
	done; \
	test $$status -eq 0

# ----------------------------- picture ----------------------------

# Map of the top's spare clusters (green) and the spares that the ECO
# uses (red) over its cells, tiles and fences, for the documents
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

doc/img/cpart_spares.png: $(TOP_METAL_OUT)/6_final.def scripts/spare_picture.py
	$(PICTURE_PYTHON) scripts/spare_picture.py --def $< --tile-lef $(TOP_METAL_TILE_OUT)/abstract/cpart_tile.lef \
	    --used $(TOP_METAL_OUT)/reports/changes.txt --png $@ --width 1000

.PHONY: spare-picture
spare-picture: doc/img/cpart_spares.png
