# ------------------------------------------------------------------
# top.mk
# Synthesis and layout of the 1.2 GHz top
# ------------------------------------------------------------------

.PHONY: synth-top-fast top-fast-place top-fast-cts top-fast-grt top-fast top-fast-abstract top-fast-picture \
        top-fast-sources

# ---------------------------- synthesis ---------------------------

# The top reads the grade's tile views once the tile layout has written
# them, and a black box with the RTL's ports before.
TOP_FAST_DIR      := $(BUILD)/cpart_fast
TOP_FAST_DIR_REAL := $(BUILD_REAL)/cpart_fast
TOP_FAST_SDC      := constraints/cpart_fast_func.sdc
TILE_FAST_VIEWS   := $(TILE_FAST_DIR)/abstract
TILE_FAST_LIB     := $(TILE_FAST_VIEWS)/cpart_tile_SS.lib
TILE_FAST_LEF     := $(TILE_FAST_VIEWS)/cpart_tile.lef
TOP_FAST_TILE_VIEWS = $(wildcard $(TILE_FAST_LIB) $(TILE_FAST_LEF))

$(TOP_FAST_DIR)/synth.stamp: FORCE $(FAST_SRC)/patched $(KIT_DIR)/check.txt
	$(call stamp,$(FAST_RTL) $(TOP_FAST_SDC) $(SYNTH_SCRIPT) $(DONT_USE) $(FAST_DONT_USE) tools/tools.mk \
	    $(KIT_DIR)/setRC.tcl $(TOP_FAST_TILE_VIEWS),$(SYNTH_VERSION) $(TOP_FAST_TILE_VIEWS))

$(TOP_FAST_DIR)/synth.v: $(TOP_FAST_DIR)/synth.stamp
	rm -rf $(@D)/stages $(@D)/synth_reports $@
	$(call synth_run,cpart,$(@D),tile_lib=$(TILE_FAST_LIB) tile_lef=$(TILE_FAST_LEF) \
	    $(call FAST_SYNTH_WORDS,$(TOP_FAST_SDC))) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(PYTHON) scripts/vt_share.py $@ > $(@D)/synth_reports/vt_share.txt

synth-top-fast: $(TOP_FAST_DIR)/synth.v

# ----------------------------- layout -----------------------------

# The 1.1 GHz top's stages, run on this folder with the grade's settings
# file and tile views
TOP_FAST_INPUTS := $(FAST_FLOW)/top_config.mk $(FAST_DONT_USE) $(FAST_FLOW)/place_spares.tcl $(FAST_FLOW)/top_cts.tcl \
                   $(FAST_FLOW)/early_gates.tcl \
                   $(FAST_FLOW)/port_flops.tcl $(FAST_FLOW)/top_post_cts.tcl \
                   flow/spare/spare_cells.tcl $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules \
                   $(KIT_DIR)/banned_cells.txt

top_fast = $(MAKE) --no-print-directory TOP_OUT=$(TOP_FAST_DIR) TOP_OUT_REAL=$(TOP_FAST_DIR_REAL) \
             TOP_SDC=$(TOP_FAST_SDC) TOP_CONFIG=$(FAST_FLOW)/top_config.mk \
             TOP_TILE_ABSTRACT=$(TILE_FAST_VIEWS) TOP_TILE_BUILD=$(TILE_FAST_DIR) 'TOP_CTS_ARGS=$(TOP_FAST_CTS_ARGS)' \
             'TOP_EXTRA_INPUTS=$(TOP_FAST_INPUTS)' 'TOP_ROUTED_INPUTS=$(FAST_FLOW)/top_eco.tcl $(FAST_FLOW)/port_references.tcl $(FAST_FLOW)/hold_trim.tcl' \
             'TOP_ROUTED_ENV=$(TOP_FAST_ROUTED_ENV)' $(1)

# The routed repair of the grade first takes the column input paths to
# SLVT, takes their hold cells out and reads the port delays from each
# corner's own reference register, as sign-off does. Its hold repair then
# pads each path again to 4 ps of hold, a setup repair follows that may
# give back half of that, and the delay cells of a column input that
# has under 5 ps of setup and over 11 ps of hold are trimmed, since the
# routing after the repair moves these paths by up to 3 ps (Run 031).
TOP_FAST_ROUTED_ENV := TOP_ECO_HOOK=$(abspath $(FAST_FLOW))/top_eco.tcl FAST_CORE_CLOCK=clk \
                       FAST_REGISTER_CLOCK=reg_clk FAST_SLOW_CORNER=slow FAST_FAST_CORNER=fast \
                       TOP_ECO_SETUP_OPTIONS="-setup_margin 2 -hold_margin 2" \
                       TOP_ECO_TRIM_HOOK=$(abspath $(FAST_FLOW))/hold_trim.tcl FAST_TRIM_SETUP=5 FAST_TRIM_HOLD=11

top-fast-place: $(TOP_FAST_DIR)/synth.v
	$(call top_fast,$(TOP_FAST_DIR)/3_place.def)

top-fast-cts: $(TOP_FAST_DIR)/synth.v
	$(call top_fast,$(TOP_FAST_DIR)/4_cts.def)

top-fast-grt: $(TOP_FAST_DIR)/synth.v
	$(call top_fast,$(TOP_FAST_DIR)/5_1_grt.def)

top-fast: $(TOP_FAST_DIR)/synth.v
	$(call top_fast,$(TOP_FAST_DIR)/6_final.def $(TOP_FAST_DIR)/cpart_sources.toml)

top-fast-abstract: top-fast
	$(call top_fast,top-abstract)

top-fast-picture: top-fast
	$(call top_fast,$(TOP_FAST_DIR)/6_final.png)

# The IR feed points of the grade's grid
top-fast-sources: $(TOP_FAST_DIR)/synth.v
	$(call top_fast,$(TOP_FAST_DIR)/cpart_sources.toml)

# ----------------------------- reports ----------------------------

# Spare cells of both levels, and the floorplan, pins and pin order of
# both levels against release 1.3's spare bases. A moved pin fails here
# until it is listed with the timing report that needs it.
.PHONY: fast-report

fast-report: $(TILE_FAST_DIR)/6_final.def $(TOP_FAST_DIR)/6_final.def
	@mkdir -p $(TILE_FAST_DIR)/reports $(TOP_FAST_DIR)/reports
	@status=0; \
	$(PYTHON) scripts/spare_report.py --def $(TILE_FAST_DIR)/6_final.def --banned $(KIT_DIR)/banned_cells.txt \
	    $(addprefix --lef ,$(SPARE_LEFS)) > $(TILE_FAST_DIR)/reports/spare.txt || status=1; \
	$(PYTHON) scripts/spare_report.py --def $(TOP_FAST_DIR)/6_final.def --region spine \
	    --banned $(KIT_DIR)/banned_cells.txt $(addprefix --lef ,$(SPARE_LEFS)) \
	    > $(TOP_FAST_DIR)/reports/spare.txt || status=1; \
	for report in $(TILE_FAST_DIR)/reports/spare.txt $(TOP_FAST_DIR)/reports/spare.txt; do sed -n '1,/^$$/p' $$report; done; \
	for pair in cpart_tile_spare:cpart_tile_fast cpart_spare:cpart_fast; do \
	    reference=$(BUILD)/$${pair%%:*}/6_final.def; other=$(BUILD)/$${pair##*:}/6_final.def; \
	    echo "floorplan $${pair%%:*} and $${pair##*:}:"; \
	    $(PYTHON) scripts/floorplan_diff.py $$reference $$other || status=1; \
	done; \
	cmp $(BUILD)/cpart_tile_spare/abstract/cpart_tile_pin_order.txt $(TILE_FAST_VIEWS)/cpart_tile_pin_order.txt \
	    && echo "cpart_tile_pin_order.txt equal" || status=1; \
	$(PYTHON) scripts/def_pin_order.py write $(BUILD)/cpart_spare/6_final.def --out $(TOP_FAST_DIR)/reports/pin_order_release13.txt \
	    && $(PYTHON) scripts/def_pin_order.py write $(TOP_FAST_DIR)/6_final.def --out $(TOP_FAST_DIR)/reports/pin_order.txt \
	    && $(PYTHON) scripts/def_pin_order.py compare --label "cpart pin order, release 1.3 and 1.2 GHz" \
	        $(TOP_FAST_DIR)/reports/pin_order_release13.txt $(TOP_FAST_DIR)/reports/pin_order.txt || status=1; \
	test $$status -eq 0
