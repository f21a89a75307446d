# ------------------------------------------------------------------
# spare.mk
# Spare gate delay and near paths of the 1.2 GHz grade
# ------------------------------------------------------------------

.PHONY: fast-spare-delay fast-spare-paths

# These targets run their scripts in the grade's flow environment, set
# here for them alone. They read the routed databases by content only,
# so they never remake a layout stage, and make tile-fast and top-fast
# must go first.
TILE_FAST_RESULTS := $(TILE_FAST_DIR)/flow/results/asap7/cpart_tile/base
TOP_FAST_RESULTS  := $(TOP_FAST_DIR)/flow/results/asap7/cpart/base

FAST_SPARE_DELAY := $(TILE_FAST_DIR)/reports/spare_delay.txt

$(FAST_SPARE_DELAY) fast-spare-paths: private TILE_CONFIG   := $(FAST_FLOW)/tile_config.mk
$(FAST_SPARE_DELAY) fast-spare-paths: private TILE_OUT_REAL := $(TILE_FAST_DIR_REAL)
$(FAST_SPARE_DELAY) fast-spare-paths: private TILE_WORK     := $(TILE_FAST_DIR_REAL)/flow
$(FAST_SPARE_DELAY) fast-spare-paths: private TILE_LOGS     := $(TILE_FAST_DIR)/logs

fast-spare-paths: private TOP_CONFIG        := $(FAST_FLOW)/top_config.mk
fast-spare-paths: private TOP_OUT_REAL      := $(TOP_FAST_DIR_REAL)
fast-spare-paths: private TOP_WORK          := $(TOP_FAST_DIR_REAL)/flow
fast-spare-paths: private TOP_LOGS          := $(TOP_FAST_DIR)/logs
fast-spare-paths: private TOP_TILE_ABSTRACT := $(TILE_FAST_VIEWS)

# --------------------------- spare delay --------------------------

# The weakest gates of the mix, OAI22 first, and two for comparison,
# each spliced in a session of its own before the register farthest
# from a cluster
FAST_SPARE_GATES := oai22 or2 inv_small

FAST_SPARE_DELAY_INPUTS := $(addprefix $(TILE_FAST_RESULTS)/,6_final.odb 6_final.sdc 6_final.spef) \
                           $(SPARE_FLOW)/spare_delay.tcl $(FAST_FLOW)/tile_config.mk $(TILE_FLOW)/config.mk \
                           $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules tools/tools.mk

$(TILE_FAST_DIR)/spare_delay.stamp: FORCE
	$(call stamp,$(FAST_SPARE_DELAY_INPUTS),$(PNR_VERSION) $(FAST_SPARE_GATES))

# The report takes the first part's header, the rows of every part as
# one table, then each part's wiring and paths.
$(FAST_SPARE_DELAY): $(TILE_FAST_DIR)/spare_delay.stamp
	mkdir -p $(@D) $(TILE_LOGS)
	rm -f $@
	for gate in $(FAST_SPARE_GATES); do \
	    $(call tile_run,$(SPARE_FLOW)/spare_delay.tcl,$(@D)/spare_delay_$$gate.txt,CORNERS=slow, \
	        SPARE_DELAY_GATE=$$gate SPARE_DELAY_REPORT=$(TILE_FAST_DIR_REAL)/reports/spare_delay_$$gate.txt) || exit 1; \
	done
	awk 'BEGIN {RS = ""} NR == 1 {print} FNR == 2 {rows = rows $$0 "\n"} FNR > 2 {rest = rest "\n" $$0 "\n"} \
	    END {printf "%s%s", rows, rest}' $(foreach gate,$(FAST_SPARE_GATES),$(@D)/spare_delay_$(gate).txt) > $@.new
	mv $@.new $@

fast-spare-delay: $(FAST_SPARE_DELAY)
	@sed -n '1,/^$$/p' $<

# --------------------------- near paths ---------------------------

# Endpoints whose setup slack at SS is below the delay of one spare gate
# and its detour. The tile's figure is the worst row of its own
# reports/spare_delay.txt, the OAI22 spare's rise. The top's is release
# 1.3's, measured at the top of the 1.1 GHz design (Engine
# Specification, section 14.4), as the grade's top has no such report.
FAST_TILE_SPARE_DELAY_PS := 62.3
FAST_TOP_SPARE_DELAY_PS  := 112.5

# Level folder, delay: the count of endpoints, then the count by unit
fast_near_count = echo "$(1): $$(grep -c '(MET)\|(VIOLATED)' $(1)/reports/near_paths.txt) endpoints below $(2) ps"; \
                  { grep '(MET)\|(VIOLATED)' $(1)/reports/near_paths.txt || true; } \
                    | sed 's/[.[/].*//' | sort | uniq -c | sort -rn

fast-spare-paths:
	mkdir -p $(TILE_FAST_DIR)/reports $(TILE_LOGS)
	$(call tile_run,$(SPARE_FLOW)/near_paths.tcl,$(TILE_FAST_DIR)/reports/near_paths.txt,, \
	    SPARE_DELAY_PS=$(FAST_TILE_SPARE_DELAY_PS) SPARE_PATHS=$(TILE_FAST_DIR_REAL)/reports/near_paths.txt)
	@$(call fast_near_count,$(TILE_FAST_DIR),$(FAST_TILE_SPARE_DELAY_PS))
	@test -s $(TOP_FAST_RESULTS)/6_final.odb && test -s $(TOP_FAST_RESULTS)/6_final.spef \
	    || { echo "$(TOP_FAST_DIR) has no routed database yet: make top-fast first"; exit 1; }
	mkdir -p $(TOP_FAST_DIR)/reports $(TOP_LOGS)
	$(call top_run,$(SPARE_FLOW)/near_paths.tcl,$(TOP_FAST_DIR)/reports/near_paths.txt,, \
	    SPARE_DELAY_PS=$(FAST_TOP_SPARE_DELAY_PS) SPARE_PATHS=$(TOP_FAST_DIR_REAL)/reports/near_paths.txt)
	@$(call fast_near_count,$(TOP_FAST_DIR),$(FAST_TOP_SPARE_DELAY_PS))
