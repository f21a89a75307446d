# ------------------------------------------------------------------
# whatif.mk
# Release 1.3's hand-off retimed at 833 ps
# ------------------------------------------------------------------

.PHONY: fast-whatif

# The tile's spare base and the metal-only ECO top, unchanged, with the
# 1.2 GHz constraints and the kit update's extraction, each level alone
# and then flat. Each corner is timed in a session of its own.
WHATIF_DIR       := $(BUILD)/whatif_fast
WHATIF_TILE      := $(BUILD)/cpart_tile_spare
WHATIF_TOP       := $(BUILD)/cpart_metal
WHATIF_INPUTS    := $(WHATIF_TILE)/6_final.def $(WHATIF_TOP)/6_final.def $(WHATIF_TILE)/6_final.v \
                    $(WHATIF_TOP)/6_final.v $(foreach c,SS FF,$(WHATIF_TILE)/abstract/cpart_tile_$(c).lib) \
                    $(WHATIF_TILE)/abstract/cpart_tile.lef constraints/cpart_tile_fast_func.sdc \
                    constraints/cpart_fast_func.sdc scripts/whatif_fast.tcl scripts/whatif_groups.py \
                    $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/setRC.tcl

whatif_common = WHATIF_PLATFORM=$(PLATFORM_DIR) WHATIF_CORNER=$(2) WHATIF_OUT=$(WHATIF_DIR)/$(1)_$(2)

$(WHATIF_DIR)/inputs.stamp: FORCE
	$(call check_stamp,$(WHATIF_INPUTS),$(PNR_VERSION))

$(WHATIF_DIR)/groups_SS.txt: $(WHATIF_DIR)/inputs.stamp
	mkdir -p $(WHATIF_DIR)
	rm -f $(WHATIF_DIR)/*.spef $(WHATIF_DIR)/groups_*.txt
	for corner in SS FF; do \
	    rules=; test $$corner = FF || rules="WHATIF_RULES=$(KIT_DIR)/rcx_patterns.rules WHATIF_RC=$(KIT_DIR)/setRC.tcl"; \
	    env $$rules $(call whatif_common,tile,$$corner) WHATIF_LEVEL=tile WHATIF_DEF=$(WHATIF_TILE)/6_final.def \
	        WHATIF_SPEF=$(WHATIF_DIR)/tile.spef WHATIF_SDC=constraints/cpart_tile_fast_func.sdc \
	        openroad -exit -no_init -no_splash -threads 4 scripts/whatif_fast.tcl \
	        > $(WHATIF_DIR)/tile_$$corner.log 2>&1 || { tail -5 $(WHATIF_DIR)/tile_$$corner.log; exit 1; }; \
	    env $$rules $(call whatif_common,top,$$corner) WHATIF_LEVEL=top WHATIF_DEF=$(WHATIF_TOP)/6_final.def \
	        WHATIF_SPEF=$(WHATIF_DIR)/top.spef WHATIF_SDC=constraints/cpart_fast_func.sdc \
	        WHATIF_TILE_LEF=$(WHATIF_TILE)/abstract/cpart_tile.lef \
	        WHATIF_TILE_LIB=$(WHATIF_TILE)/abstract/cpart_tile_$$corner.lib \
	        openroad -exit -no_init -no_splash -threads 4 scripts/whatif_fast.tcl \
	        > $(WHATIF_DIR)/top_$$corner.log 2>&1 || { tail -5 $(WHATIF_DIR)/top_$$corner.log; exit 1; }; \
	    $(call whatif_common,flat,$$corner) WHATIF_LEVEL=flat WHATIF_TILE_NETLIST=$(WHATIF_TILE)/6_final.v \
	        WHATIF_TOP_NETLIST=$(WHATIF_TOP)/6_final.v WHATIF_TILE_SPEF=$(WHATIF_DIR)/tile.spef \
	        WHATIF_TOP_SPEF=$(WHATIF_DIR)/top.spef WHATIF_SDC=$(WHATIF_DIR)/top_$$corner.sdc \
	        $(call pnr_script,4,scripts/whatif_fast.tcl) \
	        > $(WHATIF_DIR)/flat_$$corner.log 2>&1 || { tail -5 $(WHATIF_DIR)/flat_$$corner.log; exit 1; }; \
	    $(PYTHON) scripts/whatif_groups.py $(foreach level,tile top flat,$(WHATIF_DIR)/$(level)_$$corner.endpoints) \
	        > $(WHATIF_DIR)/groups_$$corner.txt || exit 1; \
	done

fast-whatif: $(WHATIF_DIR)/groups_SS.txt
	@cat $(WHATIF_DIR)/groups_SS.txt
