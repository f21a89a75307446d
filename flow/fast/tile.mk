# ------------------------------------------------------------------
# tile.mk
# Sources, synthesis and layout of the 1.2 GHz tile
# ------------------------------------------------------------------

.PHONY: fast-sources synth-tile-fast tile-fast-place tile-fast-cts tile-fast-grt tile-fast tile-fast-abstract \
        tile-fast-clock-view

FAST_FLOW := flow/fast

# ----------------------------- sources ----------------------------

# Release 1.3's twice-patched copy, with the grade's own RTL patch, if
# any, applied after the release patches
FAST_SRC     := $(BUILD)/fast
FAST_RTL     := $(addprefix $(FAST_SRC)/,$(RTL))
FAST_PATCHES := $(FIX_PATCHES) $(METAL_PATCHES) $(wildcard eco/rtl_fast.patch)

$(FAST_SRC)/sources.stamp: FORCE
	$(call stamp,$(RTL) $(sort $(wildcard tb/*)) $(FAST_PATCHES),)

$(FAST_SRC)/patched: $(FAST_SRC)/sources.stamp
	rm -rf $(FAST_SRC)/rtl $(FAST_SRC)/tb $@
	mkdir -p $(FAST_SRC)/rtl $(FAST_SRC)/tb
	cp $(RTL) $(FAST_SRC)/rtl/
	cp tb/* $(FAST_SRC)/tb/
	for patch in $(FAST_PATCHES); do \
	    patch -s -p1 -d $(FAST_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

fast-sources: $(FAST_SRC)/patched

# The lock and design checks of both levels of the grade, whose bench is
# the twice-patched one that bench-metal-top runs. The rule stands here,
# after the sources' folder is named.
.PHONY: design-fast
design-fast: $(FAST_SRC)/patched
	signoff run signoff/cpart_tile_fast.toml --only lock,design -j 2 --out $(BUILD)/signoff/design-fast-tile
	signoff run signoff/cpart_fast.toml --only lock,design -j 2 --out $(BUILD)/signoff/design-fast-top

# ---------------------------- synthesis ---------------------------

# The frozen script, with the grade's constraints, the kit update's
# banned cells and its wire RC
TILE_FAST_DIR      := $(BUILD)/cpart_tile_fast
TILE_FAST_DIR_REAL := $(BUILD_REAL)/cpart_tile_fast
TILE_FAST_SDC      := constraints/cpart_tile_fast_func.sdc
FAST_DONT_USE      := $(FAST_FLOW)/dont_use.tcl
FAST_SYNTH_WORDS    = sdc=$(1) dont_use=$(FAST_DONT_USE) rc=$(KIT_DIR)/setRC.tcl rtl=$(FAST_SRC)/rtl

$(TILE_FAST_DIR)/synth.stamp: FORCE $(FAST_SRC)/patched $(KIT_DIR)/check.txt
	$(call stamp,$(FAST_RTL) $(TILE_FAST_SDC) $(SYNTH_SCRIPT) $(DONT_USE) $(FAST_DONT_USE) tools/tools.mk \
	    $(KIT_DIR)/setRC.tcl,$(SYNTH_VERSION))

$(TILE_FAST_DIR)/synth.v: $(TILE_FAST_DIR)/synth.stamp
	rm -rf $(@D)/stages $(@D)/synth_reports $@
	$(call synth_run,cpart_tile,$(@D),$(call FAST_SYNTH_WORDS,$(TILE_FAST_SDC))) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	$(PYTHON) scripts/vt_share.py $@ > $(@D)/synth_reports/vt_share.txt

synth-tile-fast: $(TILE_FAST_DIR)/synth.v

# ----------------------------- layout -----------------------------

# The 1.1 GHz tile's stages, run on this folder with the grade's
# settings file, which reads the 1.1 GHz one first
TILE_FAST_INPUTS := $(FAST_FLOW)/tile_config.mk $(FAST_DONT_USE) $(FAST_FLOW)/place_spares.tcl \
                    $(FAST_FLOW)/tile_cts.tcl $(FAST_FLOW)/hold_trunk.tcl flow/spare/spare_cells.tcl \
                    constraints/cpart_tile_fast_flow.sdc $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules \
                    $(KIT_DIR)/banned_cells.txt

tile_fast = $(MAKE) --no-print-directory TILE_OUT=$(TILE_FAST_DIR) TILE_OUT_REAL=$(TILE_FAST_DIR_REAL) \
              TILE_SDC=$(TILE_FAST_SDC) TILE_CONFIG=$(FAST_FLOW)/tile_config.mk \
              TILE_FLOW_SDC_FILE=constraints/cpart_tile_fast_flow.sdc 'TILE_CTS_ARGS=$(TILE_FAST_CTS_ARGS)' \
              'TILE_EXTRA_INPUTS=$(TILE_FAST_INPUTS)' $(1)

tile-fast-place: $(TILE_FAST_DIR)/synth.v
	$(call tile_fast,$(TILE_FAST_DIR)/3_place.def)

tile-fast-cts: $(TILE_FAST_DIR)/synth.v
	$(call tile_fast,$(TILE_FAST_DIR)/4_cts.def)

tile-fast-grt: $(TILE_FAST_DIR)/synth.v
	$(call tile_fast,$(TILE_FAST_DIR)/5_1_grt.def)

tile-fast: $(TILE_FAST_DIR)/synth.v
	$(call tile_fast,$(TILE_FAST_DIR)/6_final.def $(TILE_FAST_DIR)/6_final.png)

tile-fast-abstract: tile-fast
	$(call tile_fast,tile-abstract)

tile-fast-clock-view: tile-fast-abstract
	$(call tile_fast,tile-clock-view)

# Hold paths of the grade's routed tile, with the page_valid branches
.PHONY: fast-hold-paths
fast-hold-paths:
	$(call tile_fast,hold-paths-tile)
