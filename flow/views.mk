# ------------------------------------------------------------------
# views.mk
# Hand-off views of both levels, collected under build/views/
# ------------------------------------------------------------------

.PHONY: views top-abstract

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

# Each level: GDS, LEF, Liberty by corner, routed netlist, SPEF, SDC by
# mode and the pin order, for the frozen design and, under eco/, for its
# kit update ECO, whose SPEF comes from the kit update's rules. The kit has one set of extraction rules, so
# one SPEF serves every corner.
views: $(TILE_ABSTRACT)/cpart_tile.lef $(TOP_ABSTRACT)/cpart.lef tile-eco-abstract top-eco-abstract
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/cpart_tile $(VIEWS)/cpart $(VIEWS)/eco/cpart_tile $(VIEWS)/eco/cpart
	cp $(TILE_OUT)/6_final.gds $(VIEWS)/cpart_tile/cpart_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(VIEWS)/cpart_tile/cpart_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(VIEWS)/cpart_tile/cpart_tile.spef
	cp $(TILE_ABSTRACT)/cpart_tile.lef $(TILE_ABSTRACT)/cpart_tile_pin_order.txt \
	    $(foreach c,$(VIEW_CORNERS),$(TILE_ABSTRACT)/cpart_tile_$(c).lib) $(VIEWS)/cpart_tile/
	cp constraints/cpart_tile_func.sdc constraints/cpart_tile_shift.sdc $(VIEWS)/cpart_tile/
	cp $(TOP_OUT)/6_final.gds $(VIEWS)/cpart/cpart.gds
	cp $(TOP_OUT)/6_final.v $(VIEWS)/cpart/cpart.v
	cp $(TOP_OUT)/6_final.spef $(VIEWS)/cpart/cpart.spef
	cp $(TOP_ABSTRACT)/cpart.lef $(foreach c,$(VIEW_CORNERS),$(TOP_ABSTRACT)/cpart_$(c).lib) $(VIEWS)/cpart/
	cp constraints/cpart_func.sdc constraints/cpart_shift.sdc $(VIEWS)/cpart/
	for level in cpart_tile cpart; do \
	    from=$(BUILD)/$${level}_eco; to=$(VIEWS)/eco/$$level; \
	    cp $$from/6_final.gds $$to/$$level.gds && cp $$from/6_final.v $$to/$$level.v && \
	    cp $$from/6_final.spef $$to/$$level.spef && cp $$from/abstract/* $$to/ || exit 1; \
	    cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $$to/ || exit 1; \
	done
	cd $(VIEWS) && find . -type f | sort | xargs sha256sum > SHA256SUMS
	@echo "views in $(VIEWS):"; cd $(VIEWS) && find . -type f | sort
