# ------------------------------------------------------------------
# top.mk
# Top layout stages, feed points and checks
# ------------------------------------------------------------------

.PHONY: top-floorplan top-place top-check top-sources top-picture top-place-checks \
        top-cts top-grt top-route top-eco top-final top-routed-picture

TOP_FLOW          := flow/top
TOP_OUT           := $(BUILD)/cpart
TOP_OUT_REAL      := $(BUILD_REAL)/cpart
TOP_WORK          := $(TOP_OUT_REAL)/flow
TOP_RESULTS       := $(TOP_WORK)/results/asap7/cpart/base
TOP_LOGS          := $(TOP_OUT)/logs
TOP_SDC           := constraints/cpart_func.sdc
TOP_TILE_ABSTRACT := $(BUILD)/cpart_tile/abstract
TOP_TILE_VIEWS    := $(TOP_TILE_ABSTRACT)/cpart_tile.lef $(TOP_TILE_ABSTRACT)/cpart_tile_SS.lib \
                     $(TOP_TILE_ABSTRACT)/cpart_tile_FF.lib
TOP_THREADS       ?= 4

# A speed grade gives its own settings file, inputs and tile build
TOP_CONFIG        := $(TOP_FLOW)/config.mk
TOP_EXTRA_INPUTS  :=
TOP_TILE_BUILD    := $(BUILD)/cpart_tile
TOP_ROUTED_INPUTS :=
TOP_ROUTED_ENV    :=

# The stock flow, with the top's settings and this build folder
top_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
             WORK_HOME=$(TOP_WORK) TOP_BUILD=$(TOP_OUT_REAL) \
             TILE_ABSTRACT=$(abspath $(TOP_TILE_ABSTRACT)) NUM_CORES=$(TOP_THREADS) $(1)

# A script of our own in the flow's environment: script, output, flow
# variables, environment. The flow's run target hides the exit status,
# so the recipe checks that the output was made.
top_run = rm -f $(2) && $(4) $(call top_flow,run RUN_SCRIPT=$(abspath $(1)) \
            RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) $(3)) > $(TOP_LOGS)/$(notdir $(2)).log 2>&1; \
          test -s $(2) || { tail -20 $(TOP_LOGS)/$(notdir $(2)).log; exit 1; }

# Settings of one stage: the named sections of config.mk
top_sections = awk '/^\# -+ ($(1)) -+$$/ {on = 1; next} /^\# -+ [a-z ]+ -+$$/ {on = 0} on' \
                 $(sort $(TOP_FLOW)/config.mk $(TOP_CONFIG))

# A stamp is rewritten only when the hash of its inputs changes
define top_stamp
	@set -e; mkdir -p $(@D) $(TOP_LOGS); \
	{ sha256sum $(1); $(2); } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

top_def = DEF_SOURCE=$(TOP_RESULTS)/$(1).odb DEF_TARGET=$(TOP_OUT_REAL)/$(1).def

# ---------------------------- floorplan ---------------------------

TOP_FLOORPLAN_INPUTS := $(TOP_OUT)/synth.v $(TOP_SDC) $(DONT_USE) $(TOP_TILE_VIEWS) \
                        $(TOP_FLOW)/barred_cells.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl \
                        $(TOP_FLOW)/pin_places.tcl $(TOP_FLOW)/pin_places.txt \
                        flow/scan/swap_flops.tcl $(TOP_EXTRA_INPUTS)

$(TOP_OUT)/floorplan.stamp: FORCE $(TOP_OUT)/synth.v $(TOP_TILE_ABSTRACT)/cpart_tile.lef
	$(call top_stamp,$(TOP_FLOORPLAN_INPUTS),echo '$(PNR_VERSION)'; $(call top_sections,design|floorplan))

$(TOP_OUT)/2_floorplan.def: $(TOP_OUT)/floorplan.stamp
	rm -rf $(TOP_WORK) && mkdir -p $(TOP_RESULTS) $(TOP_LOGS)
	cp $(TOP_OUT)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call top_flow,do-1_synth do-floorplan) > $(TOP_LOGS)/floorplan.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/floorplan.log; exit 1; }
	$(call top_run,$(TOP_FLOW)/write_def.tcl,$@,,$(call top_def,2_floorplan))

top-floorplan: $(TOP_OUT)/2_floorplan.def $(TOP_OUT)/2_floorplan.png $(TOP_OUT)/cpart_sources.toml

# -------------------------- feed points ---------------------------

# The top's bumps and the tile's feed points under the top's M7 straps,
# both from the floorplan's grid. The committed copies in signoff/ must
# equal these, and top-sources renews them.
TOP_BUMP_PITCH := 50

$(TOP_OUT)/cpart_sources.toml: $(TOP_OUT)/2_floorplan.def $(TOP_FLOW)/power_sources.tcl
	$(call top_run,$(TOP_FLOW)/power_sources.tcl,$@,BUMP_PITCH=$(TOP_BUMP_PITCH) \
	    TOP_SOURCES=$(TOP_OUT_REAL)/cpart_sources.toml \
	    TILE_SOURCES=$(TOP_OUT_REAL)/cpart_tile_sources.toml)

top-sources: $(TOP_OUT)/cpart_sources.toml
	cp $(TOP_OUT)/cpart_sources.toml $(TOP_OUT)/cpart_tile_sources.toml signoff/

# ---------------------------- placement ---------------------------

TOP_PLACE_INPUTS := $(TOP_OUT)/floorplan.stamp $(TOP_FLOW)/scan_stitch.tcl $(TOP_FLOW)/pin_places.tcl \
                    flow/scan/stitch_chains.tcl flow/scan/chain_procs.tcl $(TOP_FLOW)/place_report.tcl

$(TOP_OUT)/place.stamp: FORCE $(TOP_OUT)/floorplan.stamp
	$(call top_stamp,$(TOP_PLACE_INPUTS),$(call top_sections,scan|placement))

$(TOP_OUT)/3_place.def: $(TOP_OUT)/place.stamp $(TOP_OUT)/2_floorplan.def
	rm -f $(TOP_RESULTS)/3_*
	$(call top_flow,do-place) > $(TOP_LOGS)/place.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/place.log; exit 1; }
	$(call top_run,$(TOP_FLOW)/write_def.tcl,$@,,$(call top_def,3_place))

# Global route of the placed top, for its overflow and the wires across
# the spine
$(TOP_OUT)/reports/congestion.rpt: $(TOP_OUT)/3_place.def $(TOP_FLOW)/congestion.tcl
	mkdir -p $(@D)
	$(call top_run,$(TOP_FLOW)/congestion.tcl,$@,CONGESTION_REPORT=$(TOP_OUT_REAL)/reports/congestion.rpt)

top-place: $(TOP_OUT)/3_place.def $(TOP_OUT)/3_place.png $(TOP_OUT)/reports/congestion.rpt

# ---------------------------- clock tree --------------------------

-include tools/layout.mk

TOP_TILE_CLOCK := $(TOP_TILE_BUILD)/clock_view
TOP_CTS_INPUTS := $(TOP_OUT)/place.stamp $(TOP_SDC) tools/top_cts.tcl tools/layout.mk \
                  $(TOP_FLOW)/cts_repair.tcl flow/scan/stitch_by_leaf.tcl $(TOP_FLOW)/stage_report.tcl \
                  $(TOP_TILE_CLOCK)/cpart_tile_SS.lib $(TOP_TILE_CLOCK)/cpart_tile_FF.lib

$(TOP_OUT)/cts.stamp: FORCE $(TOP_OUT)/place.stamp $(TOP_TILE_CLOCK)/cpart_tile_SS.lib
	$(call top_stamp,$(TOP_CTS_INPUTS),echo '$(TOP_CTS_ARGS)'; $(call top_sections,clock tree))

$(TOP_OUT)/4_cts.def: $(TOP_OUT)/cts.stamp $(TOP_OUT)/3_place.def
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(call top_flow,do-cts CTS_ARGS="$(TOP_CTS_ARGS)" TILE_TIMING=$(abspath $(TOP_TILE_CLOCK))) \
	    > $(TOP_LOGS)/cts.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/cts.log; exit 1; }
	$(call top_run,$(TOP_FLOW)/write_def.tcl,$@,,$(call top_def,4_cts))

top-cts: $(TOP_OUT)/4_cts.def

# ----------------------------- routing ----------------------------

# Global routing with its repair, then detailed routing and filler
# cells. The flow stops at a global route that leaves overflow, so
# detailed routing starts only from one without.
TOP_GRT_INPUTS := $(TOP_OUT)/cts.stamp $(TOP_FLOW)/route_report.tcl

$(TOP_OUT)/grt.stamp: FORCE $(TOP_OUT)/cts.stamp
	$(call top_stamp,$(TOP_GRT_INPUTS),$(call top_sections,routing))

$(TOP_OUT)/5_1_grt.def: $(TOP_OUT)/grt.stamp $(TOP_OUT)/4_cts.def
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(call top_flow,do-5_1_grt) > $(TOP_LOGS)/grt.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/grt.log; exit 1; }
	$(call top_run,$(TOP_FLOW)/write_def.tcl,$@,,$(call top_def,5_1_grt))

top-grt: $(TOP_OUT)/5_1_grt.def

$(TOP_OUT)/5_3_fillcell.def: $(TOP_OUT)/5_1_grt.def
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_4_* $(TOP_RESULTS)/5_route.* \
	    $(TOP_RESULTS)/6_*
	$(call top_flow,do-5_2_route do-5_3_fillcell) > $(TOP_LOGS)/route.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/route.log; exit 1; }
	$(call top_run,$(TOP_FLOW)/write_def.tcl,$@,,$(call top_def,5_3_fillcell))

top-route: $(TOP_OUT)/5_3_fillcell.def

# ------------------------------- ECO ------------------------------

# The last slew, load and fanout misses are repaired on the routed
# database with its extracted wires, and only the nets that the repair
# touched are routed again.
$(TOP_OUT)/eco.stamp: FORCE $(TOP_OUT)/grt.stamp
	$(call top_stamp,$(TOP_OUT)/grt.stamp $(TOP_FLOW)/eco.tcl $(TOP_ROUTED_INPUTS),echo '$(TOP_ROUTED_HOLD_ARGS)'$(if $(TOP_ROUTED_ENV),; echo '$(TOP_ROUTED_ENV)'))

$(TOP_OUT)/5_route.def: $(TOP_OUT)/eco.stamp $(TOP_OUT)/5_3_fillcell.def
	rm -f $(TOP_RESULTS)/5_4_* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/6_*
	$(call top_run,$(TOP_FLOW)/eco.tcl,$(TOP_RESULTS)/5_4_eco.odb,,TOP_ROUTED_HOLD_ARGS='$(TOP_ROUTED_HOLD_ARGS)' $(TOP_ROUTED_ENV))
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_RESULTS)/5_route.sdc
	$(call top_run,$(TOP_FLOW)/write_def.tcl,$@,,$(call top_def,5_route))

top-eco: $(TOP_OUT)/5_route.def

# ---------------------------- finishing ---------------------------

# Final database, netlist and DEF, then the GDS with the tile's GDS
# merged in. These are the files that sign-off reads.
TOP_FINAL_INPUTS := $(TOP_OUT)/eco.stamp $(TOP_FLOW)/supply_rc.tcl \
                    $(wildcard $(TOP_TILE_BUILD)/6_final.gds)

$(TOP_OUT)/final.stamp: FORCE $(TOP_OUT)/eco.stamp
	$(call top_stamp,$(TOP_FINAL_INPUTS),$(call top_sections,finishing))

$(TOP_OUT)/6_final.def: $(TOP_OUT)/final.stamp $(TOP_OUT)/5_route.def
	rm -f $(TOP_RESULTS)/6_* $@ $(TOP_OUT)/6_final.gds $(TOP_OUT)/6_final.v $(TOP_OUT)/6_final.spef
	$(call top_flow,do-finish) > $(TOP_LOGS)/final.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/final.log; exit 1; }
	$(call top_flow,do-gds) > $(TOP_LOGS)/gds.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/gds.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.gds $(TOP_OUT)/
	cp $(TOP_RESULTS)/6_final.def $@

top-final: $(TOP_OUT)/6_final.def doc/img/cpart_routed.png

# ----------------------------- picture ----------------------------

# Pictures come from the open layout tool, which reads the DEF.
TOP_PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(TOP_TILE_ABSTRACT)/cpart_tile.lef

$(TOP_OUT)/%.png: $(TOP_OUT)/%.def $(TOP_FLOW)/picture.tcl
	rm -f $@
	PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash -threads $(TOP_THREADS) $(TOP_FLOW)/picture.tcl \
	    > $(TOP_LOGS)/$(notdir $@).log 2>&1
	test -s $@

top-picture: $(TOP_OUT)/2_floorplan.png $(TOP_OUT)/3_place.png

# The README's picture of the routed top, about 800 pixels wide
doc/img/cpart_routed.png: $(TOP_OUT)/6_final.def $(TOP_FLOW)/picture.tcl
	mkdir -p $(@D)
	rm -f $@
	PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=800 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(TOP_THREADS) \
	    $(TOP_FLOW)/picture.tcl > $(TOP_LOGS)/cpart_routed.png.log 2>&1
	test -s $@

top-routed-picture: doc/img/cpart_routed.png

# ------------------------------ check -----------------------------

# The floorplan and the placed top against the floorplan and scan
# targets, by the check that the tile uses
TOP_CHECK := $(TOP_OUT)/reports/check_floorplan.txt

top_check = CHECK_LEVEL=top CHECK_STAGE=$(1) CHECK_DEF=$(2) CHECK_CONFIG=$(TOP_FLOW)/config.mk \
            CHECK_LEFS="$(TOP_PICTURE_LEFS)" \
            openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

TOP_CHECK_INPUTS := $(TOP_OUT)/2_floorplan.def $(TOP_OUT)/3_place.def \
                    scripts/check_floorplan.tcl $(TOP_FLOW)/config.mk

$(TOP_OUT)/check.stamp: FORCE $(TOP_OUT)/2_floorplan.def $(TOP_OUT)/3_place.def
	$(call top_stamp,$(TOP_CHECK_INPUTS),true)

$(TOP_CHECK): $(TOP_OUT)/check.stamp
	mkdir -p $(@D)
	rm -f $@ $@.new
	$(call top_check,floorplan,$(TOP_OUT)/2_floorplan.def) 2>&1 | grep -E '^(PASS|FAIL)' > $@.new \
	    || { cat $@.new; exit 1; }
	$(call top_check,placed,$(TOP_OUT)/3_place.def) 2>&1 | grep -E '^(PASS|FAIL)' >> $@.new \
	    || { cat $@.new; exit 1; }
	mv $@.new $@

top-check: $(TOP_CHECK)
	@grep -E '^(PASS|FAIL)  all' $<

# -------------------------- placed checks -------------------------

# An unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply stops the flow here.
TOP_PLACE_CHECKS := $(TOP_OUT)/reports/place_checks.txt

$(TOP_OUT)/place_checks.stamp: FORCE $(TOP_OUT)/3_place.def
	$(call top_stamp,$(TOP_OUT)/3_place.def $(TOP_SDC) flow/place_checks.tcl scripts/place_checks_log.py,true)

$(TOP_PLACE_CHECKS): $(TOP_OUT)/place_checks.stamp
	mkdir -p $(@D)
	rm -f $@
	CHECK_SDC=$(abspath $(TOP_SDC)) $(call top_flow,run \
	    RUN_SCRIPT=$(abspath flow/place_checks.tcl) RUN_LOG_NAME_STEM=place_checks) \
	    > $(TOP_LOGS)/place_checks.log 2>&1 || true
	$(PYTHON) scripts/place_checks_log.py $(TOP_LOGS)/place_checks.log > $@.new \
	    || { cat $@.new; exit 1; }
	mv $@.new $@

top-place-checks: $(TOP_PLACE_CHECKS)
	@cat $<
