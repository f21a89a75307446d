# ------------------------------------------------------------------
# tile.mk
# Functional ECO of the routed tile
# ------------------------------------------------------------------

.PHONY: tile-fix tile-fix-abstract tile-fix-equiv

-include tools/fix.mk

FIX_FLOW             := flow/fix
TILE_FIX_OUT         := $(TILE_FIX_DIR)
TILE_FIX_OUT_REAL    := $(BUILD_REAL)/cpart_tile_fix
TILE_FIX_WORK        := $(TILE_FIX_OUT_REAL)/flow
TILE_FIX_RESULTS     := $(TILE_FIX_WORK)/results/asap7/cpart_tile/base
TILE_FIX_LOGS        := $(TILE_FIX_OUT)/logs
TILE_FIX_THREADS     ?= 8

# Cells of the ECO and of its repair carry this prefix, which no cell of
# the kit update's databases starts with. New registers keep the names
# of the patched synthesis.
FIX_PREFIX           := fix12_

# Setup margin of the repair in ps, at the slow corner
TILE_FIX_SETUP_MARGIN := 5

# The kit update ECO's tile is the start. It is read by content only, so
# this stage never remakes a release stage: make tile-eco goes first.
TILE_FIX_START       := $(TILE_ECO_OUT)/6_final
TILE_FIX_START_FILES := $(TILE_FIX_START).odb $(TILE_FIX_START).def $(TILE_ECO_RESULTS)/6_final.sdc

# Cell views that the patch script reads
FIX_LEFS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef
FIX_LIBS     := $(foreach vt,LVT RVT SLVT,$(wildcard $(NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
                $(NLDM)/fakeram_256x64.lib
fix_patch    = $(PYTHON) scripts/fix_patch.py --golden $(1) --layout $(2) --prefix $(FIX_PREFIX) \
                 $(addprefix --lef ,$(FIX_LEFS)) $(addprefix --liberty ,$(FIX_LIBS)) \
                 --skip-port scan_out --out $(3) --report $(4)

# The stock flow with the tile's settings, this build folder and the
# kit update's wire RC for estimates and extraction
tile_fix_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(abspath $(TILE_FLOW)/config.mk) \
                  WORK_HOME=$(TILE_FIX_WORK) TILE_BUILD=$(TILE_FIX_OUT_REAL) NUM_CORES=$(TILE_FIX_THREADS) \
                  LAYER_PARASITICS_FILE=$(abspath $(KIT_DIR))/setRC.tcl \
                  RCX_RULES=$(abspath $(KIT_DIR))/rcx_patterns.rules $(1)

# Script, output, flow variables, environment; the output shows success
tile_fix_run = rm -f $(2) && $(4) $(call tile_fix_flow,run RUN_SCRIPT=$(abspath $(1)) \
                 RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) $(3)) > $(TILE_FIX_LOGS)/$(notdir $(2)).log 2>&1; \
               test -s $(2) || { tail -20 $(TILE_FIX_LOGS)/$(notdir $(2)).log; exit 1; }

define tile_fix_stamp
	@set -e; mkdir -p $(@D) $(TILE_FIX_LOGS); \
	{ sha256sum $(1); $(2); } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# ------------------------------- ECO ------------------------------

TILE_FIX_INPUTS := $(TILE_FIX_DIR)/synth.v $(TILE_FIX_START_FILES) $(KIT_FILES) $(DONT_USE) \
                   scripts/fix_patch.py scripts/fix_frozen.py $(FIX_FLOW)/fix_eco.tcl $(ECO_FLOW)/swap_banned.tcl \
                   $(TILE_FLOW)/config.mk $(TILE_FLOW)/stage_report.tcl tools/layout.mk $(TILE_ROUTE_HOOK)

$(TILE_FIX_OUT)/fix.stamp: FORCE $(TILE_FIX_DIR)/synth.v
	$(call tile_fix_stamp,$(TILE_FIX_INPUTS),echo '$(PNR_VERSION) $(TILE_FIX_THREADS) $(FIX_PREFIX) $(TILE_FIX_SETUP_MARGIN)')

# Patch from the patched synthesis against the start's DEF, then edit,
# legalize, repair and reroute a copy of the start database, and the
# stock finishing steps: final database, DEF, netlist, extracted SPEF
# and the GDS. The [frozen] exceptions are written from the two DEFs.
$(TILE_FIX_OUT)/6_final.def: $(TILE_FIX_OUT)/fix.stamp
	rm -rf $(TILE_FIX_WORK) $(TILE_FIX_OUT)/6_final.* $(TILE_FIX_OUT)/reports $(TILE_FIX_OUT)/patch.txt
	mkdir -p $(TILE_FIX_RESULTS) $(TILE_FIX_LOGS) $(TILE_FIX_OUT)/reports
	$(call fix_patch,$(TILE_FIX_DIR)/synth.v,$(TILE_FIX_START).def,$(TILE_FIX_OUT)/patch.txt, \
	    $(TILE_FIX_OUT)/reports/patch.txt) > $(TILE_FIX_LOGS)/patch.log 2>&1 \
	    || { tail -5 $(TILE_FIX_LOGS)/patch.log; exit 1; }
	cp $(TILE_FIX_START).odb $(TILE_FIX_RESULTS)/fix_start.odb
	cp $(TILE_ECO_RESULTS)/6_final.sdc $(TILE_FIX_RESULTS)/fix_start.sdc
	$(call tile_fix_run,$(FIX_FLOW)/fix_eco.tcl,$(TILE_FIX_RESULTS)/5_route.odb, \
	    POST_DETAIL_ROUTE_TCL=$(abspath $(TILE_ROUTE_HOOK)), \
	    FIX_PREFIX=$(FIX_PREFIX) FIX_PATCH=$(TILE_FIX_OUT_REAL)/patch.txt FIX_SETUP_MARGIN=$(TILE_FIX_SETUP_MARGIN) \
	    FIX_DESIGN_ARGS= FIX_HOLD_ARGS= \
	    FIX_BANNED=$(abspath $(KIT_DIR))/banned_cells.txt FIX_SWAP_SCRIPT=$(abspath $(ECO_FLOW))/swap_banned.tcl \
	    ECO_CELL_MAP=$(abspath $(KIT_DIR))/cell_map.tsv \
	    FIX_RCX_RULES=$(abspath $(KIT_DIR))/rcx_patterns.rules)
	cp $(TILE_FIX_RESULTS)/fix_start.sdc $(TILE_FIX_RESULTS)/5_route.sdc
	$(call tile_fix_flow,do-finish) > $(TILE_FIX_LOGS)/finish.log 2>&1 \
	    || { tail -20 $(TILE_FIX_LOGS)/finish.log; exit 1; }
	$(call tile_fix_flow,do-gds) > $(TILE_FIX_LOGS)/gds.log 2>&1 \
	    || { tail -20 $(TILE_FIX_LOGS)/gds.log; exit 1; }
	$(call tile_fix_run,$(TILE_FLOW)/stage_report.tcl,$(TILE_FIX_OUT)/reports/final_timing.rpt,, \
	    REPORT_STAGE=6_final REPORT_FILE=$(TILE_FIX_OUT_REAL)/reports/final_timing.rpt)
	cp $(TILE_FIX_RESULTS)/6_final.odb $(TILE_FIX_RESULTS)/6_final.v $(TILE_FIX_RESULTS)/6_final.spef \
	    $(TILE_FIX_RESULTS)/6_final.gds $(TILE_FIX_OUT)/
	$(PYTHON) scripts/fix_frozen.py --start $(TILE_FIX_START).def --final $(TILE_FIX_RESULTS)/6_final.def \
	    --prefix $(FIX_PREFIX) --patch $(TILE_FIX_OUT)/patch.txt --name cpart_tile_fix_frozen.toml \
	    --out $(TILE_FIX_OUT)/cpart_tile_fix_frozen.toml > $(TILE_FIX_OUT)/reports/frozen.txt
	cp $(TILE_FIX_RESULTS)/6_final.def $@

$(TILE_FIX_OUT)/6_final.odb $(TILE_FIX_OUT)/6_final.gds $(TILE_FIX_OUT)/6_final.v \
$(TILE_FIX_OUT)/6_final.spef $(TILE_FIX_OUT)/cpart_tile_fix_frozen.toml: $(TILE_FIX_OUT)/6_final.def

# The committed copy of the exceptions must match the built one
tile-fix: $(TILE_FIX_OUT)/6_final.def
	@sed -n '1,/^$$/p' $(TILE_FIX_OUT)/reports/final_timing.rpt
	@cmp $(TILE_FIX_OUT)/cpart_tile_fix_frozen.toml signoff/cpart_tile_fix_frozen.toml \
	    || { echo "signoff/cpart_tile_fix_frozen.toml differs from $(TILE_FIX_OUT)/cpart_tile_fix_frozen.toml"; exit 1; }

# ----------------------------- views ------------------------------

# As for the other tiles: one session a corner, from the final SDC
# without its driving cells, timed on the SPEF extracted with the kit
# update's rules
TILE_FIX_ABSTRACT := $(TILE_FIX_OUT)/abstract

$(TILE_FIX_OUT)/abstract.stamp: FORCE $(TILE_FIX_OUT)/6_final.def
	$(call tile_fix_stamp,$(TILE_FIX_OUT)/6_final.def $(TILE_FIX_OUT)/6_final.spef \
	    $(TILE_FLOW)/abstract.tcl scripts/pin_order.py,true)

$(TILE_FIX_ABSTRACT)/cpart_tile.lef: $(TILE_FIX_OUT)/abstract.stamp
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(TILE_FIX_RESULTS)/6_final.sdc > $(TILE_FIX_RESULTS)/6_final_views.sdc
	for corner in SS:slow FF:fast TT:typ; do \
	    name=$${corner%%:*}; orfs=$${corner##*:}; \
	    $(call tile_fix_run,$(TILE_FLOW)/abstract.tcl,$(@D)/cpart_tile_$$name.lib,CORNERS=$$orfs, \
	        ABSTRACT_STAGE=6_final ABSTRACT_CORNER=$$name \
	        ABSTRACT_LIB=$(TILE_FIX_OUT_REAL)/abstract/cpart_tile_$$name.lib \
	        ABSTRACT_LEF=$(TILE_FIX_OUT_REAL)/abstract/cpart_tile.lef) || exit 1; \
	done
	test -s $@
	$(PYTHON) scripts/pin_order.py $@ > $(@D)/cpart_tile_pin_order.txt

# The top places the same outline and pins, so the abstract and the pin
# order must equal the kit update tile's byte for byte.
tile-fix-abstract: $(TILE_FIX_ABSTRACT)/cpart_tile.lef
	cmp $(TILE_FIX_ABSTRACT)/cpart_tile.lef $(TILE_ECO_ABSTRACT)/cpart_tile.lef
	cmp $(TILE_FIX_ABSTRACT)/cpart_tile_pin_order.txt $(TILE_ECO_ABSTRACT)/cpart_tile_pin_order.txt

# --------------------------- equivalence --------------------------

# The ECO's netlist against the patched RTL, by the proof that the other
# tiles pass, with the patched synthesis's stages as hints
TILE_FIX_EQUIV := $(TILE_FIX_OUT_REAL)/equiv

$(TILE_FIX_EQUIV)/inputs.stamp: FORCE $(TILE_FIX_OUT)/6_final.def
	$(call tile_fix_stamp,$(FIX_RTL) $(TILE_FIX_OUT)/6_final.v $(EQUIV_JOB) tools/tools.mk tools/fix.mk \
	    scripts/remove_ports.py,echo '$(SYNTH_VERSION) $(EQUIV_VERSION) $(NUM_PARTITIONS)')

$(TILE_FIX_EQUIV)/equivalent: $(TILE_FIX_EQUIV)/inputs.stamp
	rm -rf $(@D)/in $(@D)/job.yaml $(@D)/report.json $@
	mkdir -p $(@D)/in
	$(call equiv_reference,cpart_tile,$(EQUIV_LIBS),$(@D)/in/ref.v,$(fix_equiv_library) \
	    $(call equiv_parameter,$(NUM_PARTITIONS)),$(FIX_SRC)/rtl/cpart_tile.sv) > $(@D)/reference.log 2>&1
	$(PYTHON) scripts/remove_ports.py $(TILE_FIX_OUT)/6_final.v $(@D)/in/net.v scan_out
	cp -r $(TILE_FIX_DIR)/stages $(@D)/in/stages
	$(call equiv_job,$(EQUIV_JOB),$(@D),$(NLDM))
	$(call equiv_run,$(@D)) > $(@D)/run.log 2>&1 || { tail -5 $(@D)/run.log; exit 1; }
	tail -1 $(@D)/run.log > $@

tile-fix-equiv: $(TILE_FIX_EQUIV)/equivalent
	@cat $<
