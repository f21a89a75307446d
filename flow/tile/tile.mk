# ------------------------------------------------------------------
# tile.mk
# Tile layout stages, views and checks
# ------------------------------------------------------------------

.PHONY: tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-abstract tile-whatif tile-clock-view \
        tile-check tile-picture tile-place-checks

-include tools/layout.mk

TILE_FLOW          := flow/tile
TILE_OUT           := $(BUILD)/cpart_tile
TILE_OUT_REAL      := $(BUILD_REAL)/cpart_tile
TILE_WORK          := $(TILE_OUT_REAL)/flow
TILE_RESULTS       := $(TILE_WORK)/results/asap7/cpart_tile/base
TILE_LOGS          := $(TILE_OUT)/logs
TILE_SDC           := constraints/cpart_tile_func.sdc
TILE_THREADS       ?= 4

# A speed grade gives its own settings file, flow variables and inputs
TILE_CONFIG        := $(TILE_FLOW)/config.mk
TILE_FLOW_VARS     :=
TILE_EXTRA_INPUTS  :=
TILE_FLOW_SDC_FILE := constraints/cpart_tile_flow.sdc
TILE_PLACE_THREADS ?= 8
TILE_ROUTE_THREADS ?= 8

# The stock flow, with the tile's settings and this build folder
tile_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) \
              WORK_HOME=$(TILE_WORK) TILE_BUILD=$(TILE_OUT_REAL) NUM_CORES=$(1) $(TILE_FLOW_VARS) $(2)

# A script of our own in the flow's environment: script, output, flow
# variables, environment. The flow's run target hides the exit status,
# so the recipe checks that the output was made.
tile_run = rm -f $(2) && $(4) $(call tile_flow,$(TILE_THREADS),run RUN_SCRIPT=$(abspath $(1)) \
             RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) $(3)) > $(TILE_LOGS)/$(notdir $(2)).log 2>&1; \
           test -s $(2) || { tail -20 $(TILE_LOGS)/$(notdir $(2)).log; exit 1; }

# Settings of one stage: the named sections of config.mk
tile_sections = awk '/^\# -+ ($(1)) -+$$/ {on = 1; next} /^\# -+ [a-z ]+ -+$$/ {on = 0} on' \
                  $(sort $(TILE_FLOW)/config.mk $(TILE_CONFIG))

# Like the Makefile's stamps, with a command that prints the words
define tile_stamp
	@set -e; mkdir -p $(@D) $(TILE_LOGS); \
	{ sha256sum $(1); $(2); } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

tile_def = DEF_SOURCE=$(TILE_RESULTS)/$(1).odb DEF_TARGET=$(TILE_OUT_REAL)/$(1).def

# ---------------------------- floorplan ---------------------------

TILE_FLOORPLAN_INPUTS := $(TILE_OUT)/synth.v $(TILE_SDC) $(DONT_USE) \
                         $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/tapcell.tcl \
                         $(TILE_FLOW)/pdn.tcl $(TILE_FLOW)/pdn_vias.tcl flow/scan/swap_flops.tcl $(TILE_EXTRA_INPUTS)

$(TILE_OUT)/floorplan.stamp: FORCE $(TILE_OUT)/synth.v
	$(call tile_stamp,$(TILE_FLOORPLAN_INPUTS),echo '$(PNR_VERSION)'; $(if $(TILE_FLOW_VARS),echo '$(TILE_FLOW_VARS)';) $(call tile_sections,design|floorplan))

$(TILE_OUT)/2_floorplan.def: $(TILE_OUT)/floorplan.stamp
	rm -rf $(TILE_WORK) && mkdir -p $(TILE_RESULTS) $(TILE_LOGS)
	cp $(TILE_OUT)/synth.v $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(call tile_flow,$(TILE_THREADS),do-1_synth do-floorplan) > $(TILE_LOGS)/floorplan.log 2>&1 \
	    || { tail -20 $(TILE_LOGS)/floorplan.log; exit 1; }
	$(call tile_run,$(TILE_FLOW)/write_def.tcl,$@,,$(call tile_def,2_floorplan))

tile-floorplan: $(TILE_OUT)/2_floorplan.def

# ---------------------------- placement ---------------------------

TILE_PLACE_INPUTS := $(TILE_OUT)/floorplan.stamp $(TILE_FLOW)/scan_stitch.tcl \
                     flow/scan/stitch_chains.tcl flow/scan/chain_procs.tcl $(TILE_FLOW)/place_report.tcl

$(TILE_OUT)/place.stamp: FORCE $(TILE_OUT)/floorplan.stamp
	$(call tile_stamp,$(TILE_PLACE_INPUTS),$(call tile_sections,scan|placement))

$(TILE_OUT)/3_place.def: $(TILE_OUT)/place.stamp $(TILE_OUT)/2_floorplan.def
	rm -f $(TILE_RESULTS)/3_*
	$(call tile_flow,$(TILE_PLACE_THREADS),do-place) > $(TILE_LOGS)/place.log 2>&1 \
	    || { tail -20 $(TILE_LOGS)/place.log; exit 1; }
	$(call tile_run,$(TILE_FLOW)/write_def.tcl,$(TILE_OUT)/3_3_place_gp.def,,$(call tile_def,3_3_place_gp))
	$(call tile_run,$(TILE_FLOW)/write_def.tcl,$@,,$(call tile_def,3_place))

tile-place: $(TILE_OUT)/3_place.def $(TILE_OUT)/3_place.png

# ---------------------------- clock tree --------------------------

TILE_CTS_INPUTS := $(TILE_OUT)/place.stamp $(TILE_FLOW)/cts_prepare.tcl $(TILE_FLOW)/cts_repair.tcl \
                   flow/scan/stitch_by_leaf.tcl tools/tile_cts.tcl tools/hold_repair.tcl \
                   $(TILE_SDC) $(TILE_FLOW_SDC_FILE) tools/layout.mk $(TILE_FLOW)/stage_report.tcl

$(TILE_OUT)/cts.stamp: FORCE $(TILE_OUT)/place.stamp
	$(call tile_stamp,$(TILE_CTS_INPUTS),echo '$(TILE_CTS_ARGS)'; $(call tile_sections,clock tree))

$(TILE_OUT)/4_cts.def: $(TILE_OUT)/cts.stamp $(TILE_OUT)/3_place.def
	rm -f $(TILE_RESULTS)/4_* $(TILE_RESULTS)/5_* $(TILE_RESULTS)/6_*
	$(call tile_flow,$(TILE_THREADS),do-cts CTS_ARGS="$(TILE_CTS_ARGS)") > $(TILE_LOGS)/cts.log 2>&1 \
	    || { tail -20 $(TILE_LOGS)/cts.log; exit 1; }
	$(call tile_run,$(TILE_FLOW)/stage_report.tcl,$(TILE_OUT)/reports/cts_timing.rpt,, \
	    REPORT_STAGE=4_cts REPORT_FILE=$(TILE_OUT_REAL)/reports/cts_timing.rpt)
	$(call tile_run,$(TILE_FLOW)/write_def.tcl,$@,,$(call tile_def,4_cts))

tile-cts: $(TILE_OUT)/4_cts.def

# ------------------------- global route ---------------------------

# Detailed routing starts only from a global route without overflow,
# which the router refuses anyway, and with setup within 5% of the
# period, which the report marks as ready.
$(TILE_OUT)/grt.stamp: FORCE $(TILE_OUT)/cts.stamp
	$(call tile_stamp,$(TILE_OUT)/cts.stamp $(TILE_ROUTE_HOOK) tools/hold_repair.tcl,$(call tile_sections,routing))

$(TILE_OUT)/5_1_grt.def: $(TILE_OUT)/grt.stamp $(TILE_OUT)/4_cts.def
	rm -f $(TILE_RESULTS)/5_* $(TILE_RESULTS)/6_*
	$(call tile_flow,$(TILE_THREADS),do-grt) > $(TILE_LOGS)/grt.log 2>&1 \
	    || { tail -20 $(TILE_LOGS)/grt.log; exit 1; }
	$(call tile_run,$(TILE_FLOW)/stage_report.tcl,$(TILE_OUT)/reports/grt_timing.rpt,, \
	    REPORT_STAGE=5_1_grt REPORT_FILE=$(TILE_OUT_REAL)/reports/grt_timing.rpt)
	$(call tile_run,$(TILE_FLOW)/write_def.tcl,$@,,$(call tile_def,5_1_grt))

tile-grt: $(TILE_OUT)/5_1_grt.def

# ------------------------- detailed route -------------------------

$(TILE_OUT)/5_route.def: $(TILE_OUT)/5_1_grt.def
	grep -q '^ready' $(TILE_OUT)/reports/grt_timing.rpt \
	    || { head -8 $(TILE_OUT)/reports/grt_timing.rpt; exit 1; }
	rm -f $(TILE_RESULTS)/5_2_* $(TILE_RESULTS)/5_3_* $(TILE_RESULTS)/5_route.* $(TILE_RESULTS)/6_*
	$(call tile_flow,$(TILE_ROUTE_THREADS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    $(if $(TILE_ROUTE_HOOK),POST_DETAIL_ROUTE_TCL=$(abspath $(TILE_ROUTE_HOOK)))) \
	    > $(TILE_LOGS)/route.log 2>&1 || { tail -20 $(TILE_LOGS)/route.log; exit 1; }
	$(call tile_run,$(TILE_FLOW)/write_def.tcl,$@,,$(call tile_def,5_route))

tile-route: $(TILE_OUT)/5_route.def $(TILE_OUT)/5_route.png

# ----------------------------- finish -----------------------------

# The final DEF and netlist are written by the router's own session and
# the GDS is streamed from that DEF by the open layout tool.
$(TILE_OUT)/final.stamp: FORCE $(TILE_OUT)/grt.stamp
	$(call tile_stamp,$(TILE_OUT)/grt.stamp $(TILE_FLOW)/stage_report.tcl,$(call tile_sections,finish))

$(TILE_OUT)/6_final.def: $(TILE_OUT)/final.stamp $(TILE_OUT)/5_route.def
	rm -f $(TILE_RESULTS)/6_*
	$(call tile_flow,$(TILE_THREADS),do-finish) > $(TILE_LOGS)/finish.log 2>&1 \
	    || { tail -20 $(TILE_LOGS)/finish.log; exit 1; }
	$(call tile_flow,$(TILE_THREADS),do-gds) > $(TILE_LOGS)/gds.log 2>&1 \
	    || { tail -20 $(TILE_LOGS)/gds.log; exit 1; }
	$(call tile_run,$(TILE_FLOW)/stage_report.tcl,$(TILE_OUT)/reports/final_timing.rpt,, \
	    REPORT_STAGE=6_final REPORT_FILE=$(TILE_OUT_REAL)/reports/final_timing.rpt)
	cp $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.spef $(TILE_OUT)/
	cp $(TILE_RESULTS)/6_final.def $@

$(TILE_OUT)/6_final.gds $(TILE_OUT)/6_final.v: $(TILE_OUT)/6_final.def

tile-final: $(TILE_OUT)/6_final.def $(TILE_OUT)/6_final.png doc/img/cpart_tile_routed.png

# ----------------------------- picture ----------------------------

# Pictures come from the open layout tool, which reads the DEF.
TILE_PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(PLATFORM_DIR)/lef/fakeram_256x64.lef

$(TILE_OUT)/%.png: $(TILE_OUT)/%.def
	rm -f $@
	PICTURE_LEFS="$(TILE_PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash -threads $(TILE_THREADS) $(TILE_FLOW)/picture.tcl \
	    > $(TILE_LOGS)/$(notdir $@).log 2>&1
	test -s $@

tile-picture: $(TILE_OUT)/2_floorplan.png $(TILE_OUT)/3_place.png

# The routed picture for the documents shows the signal wires, at about
# 800 pixels across.
doc/img/cpart_tile_routed.png: $(TILE_OUT)/6_final.def $(TILE_FLOW)/picture.tcl
	mkdir -p $(@D)
	rm -f $@
	PICTURE_LEFS="$(TILE_PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_WIRES=1 \
	    PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash -threads $(TILE_THREADS) $(TILE_FLOW)/picture.tcl \
	    > $(TILE_LOGS)/cpart_tile_routed.png.log 2>&1
	test -s $@

# ----------------------------- views ------------------------------

# One session a corner, as views from several loaded corners mix their
# clock-to-output delays. The timing views come from the SDC without its
# driving cells, which the model would count into every arc.
TILE_ABSTRACT := $(TILE_OUT)/abstract
TILE_ABSTRACT_STAGE ?= 6_final

$(TILE_OUT)/abstract.stamp: FORCE $(TILE_OUT)/$(TILE_ABSTRACT_STAGE).def
	$(call tile_stamp,$(TILE_OUT)/$(TILE_ABSTRACT_STAGE).def $(TILE_FLOW)/abstract.tcl scripts/pin_order.py,echo $(TILE_ABSTRACT_STAGE))

$(TILE_ABSTRACT)/cpart_tile.lef: $(TILE_OUT)/abstract.stamp
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(TILE_RESULTS)/$(TILE_ABSTRACT_STAGE).sdc \
	    > $(TILE_RESULTS)/$(TILE_ABSTRACT_STAGE)_views.sdc
	for corner in SS:slow FF:fast TT:typ; do \
	    name=$${corner%%:*}; orfs=$${corner##*:}; \
	    $(call tile_run,$(TILE_FLOW)/abstract.tcl,$(@D)/cpart_tile_$$name.lib,CORNERS=$$orfs, \
	        ABSTRACT_STAGE=$(TILE_ABSTRACT_STAGE) ABSTRACT_CORNER=$$name \
	        ABSTRACT_LIB=$(TILE_OUT_REAL)/abstract/cpart_tile_$$name.lib \
	        ABSTRACT_LEF=$(TILE_OUT_REAL)/abstract/cpart_tile.lef) || exit 1; \
	done
	test -s $@
	$(PYTHON) scripts/pin_order.py $@ > $(@D)/cpart_tile_pin_order.txt

tile-abstract: $(TILE_ABSTRACT)/cpart_tile.lef

# ----------------------- clock view for the top -------------------

# The timing view's tree paths end at the tile's latest register, so the
# top's tree, which balances against them, clocks the top's registers
# after every register on the tile's side of the boundary. This copy of
# each corner's view takes the middle of the tile's port registers
# instead. Only the tree builder reads those paths.
TILE_CLOCK_VIEW := $(TILE_OUT)/clock_view

$(TILE_CLOCK_VIEW)/view.stamp: FORCE $(TILE_ABSTRACT)/cpart_tile.lef
	$(call tile_stamp,$(TILE_OUT)/$(TILE_ABSTRACT_STAGE).def $(TILE_FLOW)/clock_latency.tcl scripts/clock_view.py \
	    $(TILE_ABSTRACT)/cpart_tile_SS.lib $(TILE_ABSTRACT)/cpart_tile_FF.lib,echo $(TILE_ABSTRACT_STAGE))

$(TILE_CLOCK_VIEW)/cpart_tile_SS.lib: $(TILE_CLOCK_VIEW)/view.stamp
	rm -f $(@D)/*.lib
	for corner in SS:slow FF:fast; do \
	    name=$${corner%%:*}; orfs=$${corner##*:}; \
	    $(call tile_run,$(TILE_FLOW)/clock_latency.tcl,$(@D)/latency_$$name.txt,CORNERS=$$orfs, \
	        ABSTRACT_STAGE=$(TILE_ABSTRACT_STAGE) ABSTRACT_CORNER=$$name \
	        LATENCY_FILE=$(TILE_OUT_REAL)/clock_view/latency_$$name.txt) || exit 1; \
	    $(PYTHON) scripts/clock_view.py $(TILE_ABSTRACT)/cpart_tile_$$name.lib $(@D)/latency_$$name.txt \
	        $(@D)/cpart_tile_$$name.lib || exit 1; \
	done

tile-clock-view: $(TILE_CLOCK_VIEW)/cpart_tile_SS.lib

# ------------------------- what-if timing -------------------------

# Wire capacitance of the kit update, from the scaled RC that the kit
# script derives from the installed kit.
TILE_WHATIF := $(TILE_OUT)/reports/whatif_timing.rpt

$(TILE_OUT)/whatif.stamp: FORCE $(TILE_OUT)/3_place.def $(KIT_DIR)/check.txt
	$(call tile_stamp,$(TILE_OUT)/3_place.def $(KIT_DIR)/setRC.tcl $(TILE_FLOW)/whatif.tcl,true)

$(TILE_WHATIF): $(TILE_OUT)/whatif.stamp
	mkdir -p $(@D)
	$(call tile_run,$(TILE_FLOW)/whatif.tcl,$@,CORNERS=slow, \
	    WHATIF_RC=$(abspath $(KIT_DIR))/setRC.tcl WHATIF_REPORT=$(TILE_OUT_REAL)/reports/whatif_timing.rpt)

tile-whatif: $(TILE_WHATIF)
	@sed -n '1,/^$$/p' $<

# ------------------------------ check -----------------------------

# The floorplan is held to the starting utilization, the placed tile to
# the ceiling and the scan chains as well.
TILE_CHECK := $(TILE_OUT)/reports/check_floorplan.txt

tile_check = CHECK_STAGE=$(1) CHECK_DEF=$(2) CHECK_CONFIG=$(TILE_FLOW)/config.mk \
             CHECK_LEFS="$(TILE_PICTURE_LEFS)" \
             openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

TILE_CHECK_INPUTS := $(TILE_OUT)/2_floorplan.def $(TILE_OUT)/3_place.def \
                     scripts/check_floorplan.tcl $(TILE_FLOW)/config.mk

$(TILE_OUT)/check.stamp: FORCE $(TILE_OUT)/2_floorplan.def $(TILE_OUT)/3_place.def
	$(call tile_stamp,$(TILE_CHECK_INPUTS),true)

$(TILE_CHECK): $(TILE_OUT)/check.stamp
	mkdir -p $(@D)
	rm -f $@ $@.new
	$(call tile_check,floorplan,$(TILE_OUT)/2_floorplan.def) 2>&1 | grep -E '^(PASS|FAIL)' > $@.new \
	    || { cat $@.new; exit 1; }
	$(call tile_check,placed,$(TILE_OUT)/3_place.def) 2>&1 | grep -E '^(PASS|FAIL)' >> $@.new \
	    || { cat $@.new; exit 1; }
	mv $@.new $@

tile-check: $(TILE_CHECK)
	@grep -E '^(PASS|FAIL)  all' $<

# -------------------------- placed checks -------------------------

# An unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply stops the flow here.
TILE_PLACE_CHECKS := $(TILE_OUT)/reports/place_checks.txt

$(TILE_OUT)/place_checks.stamp: FORCE $(TILE_OUT)/3_place.def
	$(call tile_stamp,$(TILE_OUT)/3_place.def $(TILE_SDC) flow/place_checks.tcl scripts/place_checks_log.py,true)

$(TILE_PLACE_CHECKS): $(TILE_OUT)/place_checks.stamp
	mkdir -p $(@D)
	rm -f $@
	CHECK_SDC=$(abspath $(TILE_SDC)) $(call tile_flow,$(TILE_THREADS),run \
	    RUN_SCRIPT=$(abspath flow/place_checks.tcl) RUN_LOG_NAME_STEM=place_checks) \
	    > $(TILE_LOGS)/place_checks.log 2>&1 || true
	$(PYTHON) scripts/place_checks_log.py $(TILE_LOGS)/place_checks.log > $@.new \
	    || { cat $@.new; exit 1; }
	mv $@.new $@

tile-place-checks: $(TILE_PLACE_CHECKS)
	@cat $<
