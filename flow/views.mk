# ------------------------------------------------------------------
# views.mk
# Hand-off views of both levels, collected under build/views/
# ------------------------------------------------------------------

.PHONY: views top-abstract handoff handoff-sdc handoff-pin-order

VIEWS     := $(BUILD)/views
TOP_ABSTRACT := $(TOP_OUT)/abstract
VIEW_CORNERS := SS TT FF

# The top's abstract and one timing view per corner, each written in a
# session with that corner alone loaded, from the final SDC without its
# driving cells. The tile's view of the same corner stands for the eight
# tiles.
$(TOP_OUT)/abstract.stamp: FORCE $(TOP_OUT)/6_final.def
	$(call top_stamp,$(TOP_OUT)/6_final.def $(TOP_FLOW)/abstract.tcl \
	    $(foreach c,$(VIEW_CORNERS),$(TOP_TILE_ABSTRACT)/cpart_tile_$(c).lib),true)

$(TOP_ABSTRACT)/cpart.lef: $(TOP_OUT)/abstract.stamp
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(TOP_RESULTS)/6_final.sdc > $(TOP_RESULTS)/6_final_views.sdc
	for corner in SS:slow FF:fast TT:typ; do \
	    name=$${corner%%:*}; orfs=$${corner##*:}; \
	    $(call top_run,$(TOP_FLOW)/abstract.tcl,$(@D)/cpart_$$name.lib,CORNERS=$$orfs \
	        'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(abspath $(TOP_TILE_ABSTRACT))/cpart_tile_TT.lib', \
	        ABSTRACT_STAGE=6_final ABSTRACT_CORNER=$$name \
	        ABSTRACT_LIB=$(TOP_OUT_REAL)/abstract/cpart_$$name.lib \
	        ABSTRACT_LEF=$(TOP_OUT_REAL)/abstract/cpart.lef) || exit 1; \
	done
	test -s $@

top-abstract: $(TOP_ABSTRACT)/cpart.lef

# ----------------------------- hand-off ---------------------------

# The stand-alone SDCs and the top's pin order are made from the built
# layouts only and never start a layout stage, so their targets can run
# beside the layout. A missing input fails.
HANDOFF         ?= $(BUILD)/handoff
HANDOFF_DESIGNS ?= frozen eco fix spare metal fast
HANDOFF_THREADS ?= 4
HANDOFF_MODES   := func shift

# Routed database and SPEF, and the tile views that the top reads, by design
handoff_results_frozen_cpart_tile := $(TILE_RESULTS)
handoff_results_frozen_cpart      := $(TOP_RESULTS)
handoff_results_eco_cpart_tile    := $(TILE_ECO_RESULTS)
handoff_results_eco_cpart         := $(TOP_ECO_RESULTS)
handoff_tile_frozen               := $(TILE_ABSTRACT)
handoff_tile_eco                  := $(TILE_ECO_ABSTRACT)
handoff_top_def_frozen            := $(TOP_OUT)/6_final.def
handoff_top_def_eco               := $(TOP_ECO_OUT)/6_final.def
handoff_results_fix_cpart_tile    := $(BUILD)/cpart_tile_fix
handoff_results_fix_cpart         := $(BUILD)/cpart_fix
handoff_tile_fix                  := $(BUILD)/cpart_tile_fix/abstract
handoff_top_def_fix               := $(BUILD)/cpart_fix/6_final.def
handoff_results_spare_cpart_tile  := $(BUILD)/cpart_tile_spare
handoff_results_spare_cpart       := $(BUILD)/cpart_spare
handoff_tile_spare                := $(BUILD)/cpart_tile_spare/abstract
handoff_top_def_spare             := $(BUILD)/cpart_spare/6_final.def
handoff_results_metal_cpart_tile  := $(BUILD)/cpart_tile_spare
handoff_results_metal_cpart       := $(BUILD)/cpart_metal
handoff_tile_metal                := $(BUILD)/cpart_tile_spare/abstract
handoff_top_def_metal             := $(BUILD)/cpart_metal/6_final.def
handoff_results_fast_cpart_tile   := $(BUILD)/cpart_tile_fast/flow/results/asap7/cpart_tile/base
handoff_results_fast_cpart        := $(BUILD)/cpart_fast/flow/results/asap7/cpart/base
handoff_tile_fast                 := $(BUILD)/cpart_tile_fast/abstract
handoff_top_def_fast              := $(BUILD)/cpart_fast/6_final.def

# Constraints by design, level and mode where they are not the 1.1 GHz
# ones. Shift mode does not depend on the period.
handoff_constraints_fast_cpart_tile_func := constraints/cpart_tile_fast_func.sdc
handoff_constraints_fast_cpart_func      := constraints/cpart_fast_func.sdc
handoff_constraints = $(or $(handoff_constraints_$(1)_$(2)_$(3)),constraints/$(2)_$(3).sdc)

# Liberty of one corner: corner, flavours
handoff_cells = $(foreach vt,$(2), \
                  $(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

# Each level's libraries, as its layout reads them: corner, design. RVT
# stays out of the tile, whose database holds no RVT cell view.
handoff_libs_cpart_tile = $(call handoff_cells,$(1),LVT SLVT) $(NLDM)/fakeram_256x64.lib
handoff_libs_cpart      = $(call handoff_cells,$(1),LVT RVT SLVT) $(handoff_tile_$(2))/cpart_tile_$(1).lib

# One timing session: design, level, corner, SDC, report, log, extra
# variables. Only a session that writes sources the committed SDC.
handoff_session = @echo "timing $(2) $(1) at $(3) with $(4), log $(6)"; \
                  SDC_CORNER=$(3) SDC_LIBS="$(call handoff_libs_$(2),$(3),$(1))" \
                  SDC_ODB=$(handoff_results_$(1)_$(2))/6_final.odb \
                  SDC_SPEF=$(handoff_results_$(1)_$(2))/6_final.spef \
                  SDC_READ=$(4) SDC_REPORT=$(5) $(7) \
                  $(call pnr_script,$(HANDOFF_THREADS),scripts/handoff_sdc.tcl) > $(6) 2>&1 \
                  || { tail -5 $(6); exit 1; }

# The SDC of one design, level and mode. Each corner's session sources
# the committed SDC and writes it out, the two are merged into one file,
# and that file is read back at each corner. It is kept only when it
# reads without a warning and every endpoint has the slack of the
# committed SDC, setup at SS and hold at FF.
define handoff_sdc_rule
HANDOFF_SDC_INPUTS_$(1)_$(2)_$(3) := $(handoff_results_$(1)_$(2))/6_final.odb \
    $(handoff_results_$(1)_$(2))/6_final.spef $(call handoff_libs_$(2),SS,$(1)) \
    $(call handoff_libs_$(2),FF,$(1)) $(call handoff_constraints,$(1),$(2),$(3)) /opt/signoff/sdc.tcl \
    scripts/handoff_sdc.tcl scripts/handoff_sdc.py

$(HANDOFF)/$(1)/$(2)/$(2)_$(3).stamp: FORCE
	$$(call check_stamp,$$(HANDOFF_SDC_INPUTS_$(1)_$(2)_$(3)),$(PNR_VERSION))

$(HANDOFF)/$(1)/$(2)/$(2)_$(3).sdc: $(HANDOFF)/$(1)/$(2)/$(2)_$(3).stamp
	rm -rf $$@ $$(@D)/$(3) && mkdir -p $$(@D)/$(3)
	$$(call handoff_session,$(1),$(2),SS,$(call handoff_constraints,$(1),$(2),$(3)),$$(@D)/$(3)/source_SS.txt, \
	    $$(@D)/$(3)/source_SS.log,SDC_WRITE=$$(@D)/$(3)/written_SS.sdc)
	$$(call handoff_session,$(1),$(2),FF,$(call handoff_constraints,$(1),$(2),$(3)),$$(@D)/$(3)/source_FF.txt, \
	    $$(@D)/$(3)/source_FF.log,SDC_WRITE=$$(@D)/$(3)/written_FF.sdc)
	$(PYTHON) scripts/handoff_sdc.py merge --slow $$(@D)/$(3)/written_SS.sdc \
	    --fast $$(@D)/$(3)/written_FF.sdc --out $$@.new
	$$(call handoff_session,$(1),$(2),SS,$$@.new,$$(@D)/$(3)/read_SS.txt,$$(@D)/$(3)/read_SS.log,)
	$$(call handoff_session,$(1),$(2),FF,$$@.new,$$(@D)/$(3)/read_FF.txt,$$(@D)/$(3)/read_FF.log,)
	$(PYTHON) scripts/handoff_sdc.py compare --label "$(2) $(3) $(1)" \
	    --source-slow $$(@D)/$(3)/source_SS.txt --source-fast $$(@D)/$(3)/source_FF.txt \
	    --written-slow $$(@D)/$(3)/read_SS.txt --written-fast $$(@D)/$(3)/read_FF.txt \
	    --log $$(@D)/$(3)/read_SS.log --log $$(@D)/$(3)/read_FF.log > $$(@D)/$(2)_$(3)_timing.txt \
	    || { cat $$(@D)/$(2)_$(3)_timing.txt; exit 1; }
	mv $$@.new $$@
endef

$(foreach design,frozen eco fix spare metal fast,$(foreach level,cpart_tile cpart,$(foreach mode,$(HANDOFF_MODES), \
    $(eval $(call handoff_sdc_rule,$(design),$(level),$(mode))))))

HANDOFF_SDCS := $(foreach design,$(HANDOFF_DESIGNS),$(foreach level,cpart_tile cpart, \
                  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(design)/$(level)/$(level)_$(mode).sdc)))

handoff-sdc: $(HANDOFF_SDCS)
	@for sdc in $(HANDOFF_SDCS); do tail -1 $${sdc%.sdc}_timing.txt; done

# The top's pin order for its neighbours, from its final DEF
define handoff_pin_rule
$(HANDOFF)/$(1)/cpart/pin_order.stamp: FORCE
	$$(call check_stamp,$(handoff_top_def_$(1)) scripts/def_pin_order.py,)

$(HANDOFF)/$(1)/cpart/cpart_pin_order.txt: $(HANDOFF)/$(1)/cpart/pin_order.stamp
	$(PYTHON) scripts/def_pin_order.py write $(handoff_top_def_$(1)) --out $$@.new
	mv $$@.new $$@
endef

$(foreach design,frozen eco fix spare metal fast,$(eval $(call handoff_pin_rule,$(design))))

# Both ECOs keep every pin of both levels in place, so their pin orders
# must equal the frozen ones. The comparison runs every time, on the
# designs named.
HANDOFF_PIN_ORDERS = $(foreach design,$(HANDOFF_DESIGNS),$(HANDOFF)/$(design)/cpart/cpart_pin_order.txt)

# Level, design, frozen file, design's file
handoff_pin_compare = for file in $(3) $(4); do test -s $$file || { echo "FAIL  $$file is missing"; status=1; }; done; \
                      $(PYTHON) scripts/def_pin_order.py compare --label "$(1) pin order, frozen and $(2)" \
                          $(3) $(4) || status=1;

handoff-pin-order: $(HANDOFF_PIN_ORDERS)
	@status=0; \
	$(foreach design,$(filter-out frozen,$(HANDOFF_DESIGNS)), \
	    $(call handoff_pin_compare,cpart_tile,$(design),$(handoff_tile_frozen)/cpart_tile_pin_order.txt, \
	        $(handoff_tile_$(design))/cpart_tile_pin_order.txt) \
	    $(call handoff_pin_compare,cpart,$(design),$(HANDOFF)/frozen/cpart/cpart_pin_order.txt, \
	        $(HANDOFF)/$(design)/cpart/cpart_pin_order.txt)) \
	test $$status -eq 0

handoff: handoff-pin-order handoff-sdc

# --------------------------- collection ---------------------------

# Each level: GDS, LEF, Liberty by corner, routed netlist, SPEF, SDC by
# mode and the pin order, for the frozen design, under eco/ for its kit
# update ECO, under fix/ for the functional ECO of release 1.2, under
# spare/ for the spare bases of release 1.3, and under metal/ for the
# design handed off for the chip, the metal-only ECO at the top with the
# tile's spare base, and under fast/ for the 1.2 GHz grade. Every ECO's
# and the grade's SPEFs come from the kit update's rules.
# The kit has one set of extraction rules, so one SPEF serves every
# corner. The hand-off files are made once every layout is in place.
views: $(TILE_ABSTRACT)/cpart_tile.lef $(TOP_ABSTRACT)/cpart.lef tile-eco-abstract top-eco-abstract \
       tile-fix-abstract top-fix-abstract tile-spare-abstract top-spare-abstract top-metal-abstract \
       tile-fast-abstract top-fast-abstract
	$(MAKE) --no-print-directory handoff HANDOFF_DESIGNS="frozen eco fix spare metal fast"
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/cpart_tile $(VIEWS)/cpart \
	    $(foreach design,eco fix spare metal fast,$(VIEWS)/$(design)/cpart_tile $(VIEWS)/$(design)/cpart)
	cp $(TILE_OUT)/6_final.gds $(VIEWS)/cpart_tile/cpart_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(VIEWS)/cpart_tile/cpart_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(VIEWS)/cpart_tile/cpart_tile.spef
	cp $(TILE_ABSTRACT)/cpart_tile.lef $(TILE_ABSTRACT)/cpart_tile_pin_order.txt \
	    $(foreach c,$(VIEW_CORNERS),$(TILE_ABSTRACT)/cpart_tile_$(c).lib) $(VIEWS)/cpart_tile/
	cp $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/frozen/cpart_tile/cpart_tile_$(mode).sdc) $(VIEWS)/cpart_tile/
	cp $(TOP_OUT)/6_final.gds $(VIEWS)/cpart/cpart.gds
	cp $(TOP_OUT)/6_final.v $(VIEWS)/cpart/cpart.v
	cp $(TOP_OUT)/6_final.spef $(VIEWS)/cpart/cpart.spef
	cp $(TOP_ABSTRACT)/cpart.lef $(foreach c,$(VIEW_CORNERS),$(TOP_ABSTRACT)/cpart_$(c).lib) $(VIEWS)/cpart/
	cp $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/frozen/cpart/cpart_$(mode).sdc) \
	    $(HANDOFF)/frozen/cpart/cpart_pin_order.txt $(VIEWS)/cpart/
	for design in eco fix spare metal fast; do \
	    for level in cpart_tile cpart; do \
	        from=$(BUILD)/$${level}_$$design; to=$(VIEWS)/$$design/$$level; \
	        test $$design/$$level != metal/cpart_tile || from=$(BUILD)/cpart_tile_spare; \
	        cp $$from/6_final.gds $$to/$$level.gds && cp $$from/6_final.v $$to/$$level.v && \
	        cp $$from/6_final.spef $$to/$$level.spef && cp $$from/abstract/* $$to/ || exit 1; \
	        cp $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$$design/$$level/$${level}_$(mode).sdc) $$to/ || exit 1; \
	    done; \
	    cp $(HANDOFF)/$$design/cpart/cpart_pin_order.txt $(VIEWS)/$$design/cpart/ || exit 1; \
	done
	cd $(VIEWS) && find . -type f | sort | xargs sha256sum > SHA256SUMS
	@echo "views in $(VIEWS):"; cd $(VIEWS) && find . -type f | sort
