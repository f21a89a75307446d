# ------------------------------------------------------------------
# reports.mk
# Reports on the routed levels
# ------------------------------------------------------------------

.PHONY: hold-paths hold-paths-tile hold-paths-top

# The reports read a finished level and never start its layout. A
# missing database fails, and so does a report that was not written.
HOLD_PATHS_SCRIPT := scripts/hold_paths.tcl

hold-paths: hold-paths-tile hold-paths-top

hold-paths-tile:
	test -s $(TILE_RESULTS)/6_final.odb && test -s $(TILE_RESULTS)/6_final.spef
	mkdir -p $(TILE_OUT)/reports $(TILE_LOGS)
	$(call tile_run,$(HOLD_PATHS_SCRIPT),$(TILE_OUT)/reports/hold_paths.txt,, \
	    HOLD_REPORT=$(TILE_OUT_REAL)/reports/hold_paths.txt)

hold-paths-top:
	test -s $(TOP_RESULTS)/6_final.odb && test -s $(TOP_RESULTS)/6_final.spef
	mkdir -p $(TOP_OUT)/reports $(TOP_LOGS)
	$(call top_run,$(HOLD_PATHS_SCRIPT),$(TOP_OUT)/reports/hold_paths.txt,, \
	    HOLD_REPORT=$(TOP_OUT_REAL)/reports/hold_paths.txt)
