# ------------------------------------------------------------------
# Makefile
# Synthesis, checks and layout of the engine
# ------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DEFAULT_GOAL := views

BUILD        := build
BUILD_REAL   := $(shell mkdir -p "$$(readlink -f $(BUILD))" && readlink -f $(BUILD))
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM         := $(PLATFORM_DIR)/lib/NLDM
PYTHON       ?= python3

include tools/tools.mk

RTL          := $(sort $(wildcard rtl/*.sv))
DONT_USE     := flow/dont_use.tcl

# Libraries of the equivalence proof, as synthesis reads them
EQUIV_LIBS := $(foreach vt,LVT SLVT, \
                $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
              $(NLDM)/fakeram_256x64.lib

.PHONY: synth synth-tile synth-top synth-tile-trial fix-sources synth-tile-fix synth-top-fix metal-sources synth-top-metal equiv-tile kit-update kit-check \
        vt-report cell-report bench bench-top bench-tile bench-fix bench-fix-top bench-fix-tile bench-metal-top early early-tile early-top ci \
        early-tile-placed early-top-placed signoff design-fast \
        equiv-tile-placed FORCE

# ----------------------------- stamps -----------------------------

# A stamp holds the hash of its stage's inputs and is rewritten only when
# that hash changes, so a stage redoes on content and never on dates.
# Arguments: input files, then words such as tool versions and options.
define stamp
	@set -e; mkdir -p $(@D); \
	{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FORCE:

# ------------------------------ tile ------------------------------

TILE_SYNTH_DIR    := $(BUILD)/cpart_tile
TILE_SYNTH_INPUTS := $(RTL) constraints/cpart_tile_func.sdc $(SYNTH_SCRIPT) $(DONT_USE) tools/tools.mk

# NUM_PARTITIONS is left to the RTL unless given
TILE_SYNTH_WORDS  := $(SYNTH_VERSION) $(if $(NUM_PARTITIONS),NUM_PARTITIONS=$(NUM_PARTITIONS))

$(TILE_SYNTH_DIR)/synth.stamp: FORCE
	$(call stamp,$(TILE_SYNTH_INPUTS),$(TILE_SYNTH_WORDS))

$(TILE_SYNTH_DIR)/synth.v: $(TILE_SYNTH_DIR)/synth.stamp
	rm -rf $(@D)/stages $(@D)/synth_reports $@
	$(call synth_run,cpart_tile,$(@D),$(if $(NUM_PARTITIONS),NUM_PARTITIONS=$(NUM_PARTITIONS))) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(PYTHON) scripts/vt_share.py $@ > $(@D)/synth_reports/vt_share.txt

synth-tile: $(TILE_SYNTH_DIR)/synth.v

# Size trials at another partition count, each in a folder of its own
TRIAL_DIR := $(BUILD)/trials/cpart_tile_np$(NUM_PARTITIONS)

synth-tile-trial:
	@test -n "$(NUM_PARTITIONS)" || { echo "give NUM_PARTITIONS=N"; exit 1; }
	rm -rf $(TRIAL_DIR) && mkdir -p $(TRIAL_DIR)
	$(call synth_run,cpart_tile,$(TRIAL_DIR),NUM_PARTITIONS=$(NUM_PARTITIONS)) \
	    > $(TRIAL_DIR)/synth.log 2>&1 || { tail -20 $(TRIAL_DIR)/synth.log; exit 1; }
	$(PYTHON) scripts/vt_share.py $(TRIAL_DIR)/synth.v | tee $(TRIAL_DIR)/synth_reports/vt_share.txt

# ------------------------------ top -------------------------------

# The top takes the tile's slow timing view and abstract once the tile
# layout has written them, and a black box with the RTL's ports before.
TOP_SYNTH_DIR    := $(BUILD)/cpart
TILE_LIB         ?= $(BUILD)/cpart_tile/abstract/cpart_tile_SS.lib
TILE_LEF         ?= $(BUILD)/cpart_tile/abstract/cpart_tile.lef
TOP_TILE_VIEWS   := $(wildcard $(TILE_LIB) $(TILE_LEF))
TOP_SYNTH_INPUTS := $(RTL) constraints/cpart_func.sdc $(SYNTH_SCRIPT) $(DONT_USE) tools/tools.mk $(TOP_TILE_VIEWS)

$(TOP_SYNTH_DIR)/synth.stamp: FORCE
	$(call stamp,$(TOP_SYNTH_INPUTS),$(SYNTH_VERSION) $(TOP_TILE_VIEWS))

$(TOP_SYNTH_DIR)/synth.v: $(TOP_SYNTH_DIR)/synth.stamp
	rm -rf $(@D)/stages $(@D)/synth_reports $@
	$(call synth_run,cpart,$(@D),tile_lib=$(TILE_LIB) tile_lef=$(TILE_LEF)) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(PYTHON) scripts/vt_share.py $@ > $(@D)/synth_reports/vt_share.txt

synth-top: $(TOP_SYNTH_DIR)/synth.v

synth: synth-tile synth-top

# ------------------------ functional ECO --------------------------

# Release 1.2 changes the design by patches in eco/, which are applied to
# copies of the RTL and the testbench. The frozen sources stay unchanged.
FIX_SRC      := $(BUILD)/fix
FIX_RTL      := $(addprefix $(FIX_SRC)/,$(RTL))
FIX_PATCHES  := eco/rtl.patch eco/tb.patch

$(FIX_SRC)/sources.stamp: FORCE
	$(call stamp,$(RTL) $(sort $(wildcard tb/*)) $(FIX_PATCHES),)

$(FIX_SRC)/patched: $(FIX_SRC)/sources.stamp
	rm -rf $(FIX_SRC)/rtl $(FIX_SRC)/tb $@
	mkdir -p $(FIX_SRC)/rtl $(FIX_SRC)/tb
	cp $(RTL) $(FIX_SRC)/rtl/
	cp tb/* $(FIX_SRC)/tb/
	patch -s -p1 -d $(FIX_SRC) --no-backup-if-mismatch < eco/rtl.patch
	patch -s -p1 -d $(FIX_SRC) --no-backup-if-mismatch < eco/tb.patch
	touch $@

fix-sources: $(FIX_SRC)/patched

# Synthesis of the patched RTL, with the frozen script and constraints.
# Its netlist is the reference of the ECO and of its equivalence proof.
TILE_FIX_DIR := $(BUILD)/cpart_tile_fix

$(TILE_FIX_DIR)/synth.stamp: FORCE $(FIX_SRC)/patched
	$(call stamp,$(FIX_RTL) constraints/cpart_tile_func.sdc $(SYNTH_SCRIPT) $(DONT_USE) tools/tools.mk,$(SYNTH_VERSION))

$(TILE_FIX_DIR)/synth.v: $(TILE_FIX_DIR)/synth.stamp
	rm -rf $(@D)/stages $(@D)/synth_reports $@
	$(call synth_run,cpart_tile,$(@D),rtl=$(FIX_SRC)/rtl) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(PYTHON) scripts/vt_share.py $@ > $(@D)/synth_reports/vt_share.txt

synth-tile-fix: $(TILE_FIX_DIR)/synth.v

# The top reads the tile views of the tile's functional ECO once they exist
TOP_FIX_DIR       := $(BUILD)/cpart_fix
TILE_FIX_LIB      ?= $(TILE_FIX_DIR)/abstract/cpart_tile_SS.lib
TILE_FIX_LEF      ?= $(TILE_FIX_DIR)/abstract/cpart_tile.lef
TOP_FIX_TILE_VIEWS = $(wildcard $(TILE_FIX_LIB) $(TILE_FIX_LEF))

$(TOP_FIX_DIR)/synth.stamp: FORCE $(FIX_SRC)/patched
	$(call stamp,$(FIX_RTL) constraints/cpart_func.sdc $(SYNTH_SCRIPT) $(DONT_USE) tools/tools.mk $(TOP_FIX_TILE_VIEWS),$(SYNTH_VERSION) $(TOP_FIX_TILE_VIEWS))

$(TOP_FIX_DIR)/synth.v: $(TOP_FIX_DIR)/synth.stamp
	rm -rf $(@D)/stages $(@D)/synth_reports $@
	$(call synth_run,cpart,$(@D),tile_lib=$(TILE_FIX_LIB) tile_lef=$(TILE_FIX_LEF) rtl=$(FIX_SRC)/rtl) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(PYTHON) scripts/vt_share.py $@ > $(@D)/synth_reports/vt_share.txt

synth-top-fix: $(TOP_FIX_DIR)/synth.v

# ------------------------ metal-only ECO --------------------------

# Release 1.3 applies a second pair of patches after release 1.2's, to
# copies of the sources. Only the top changes.
METAL_SRC     := $(BUILD)/metal
METAL_RTL     := $(addprefix $(METAL_SRC)/,$(RTL))
METAL_PATCHES := eco/rtl_metal.patch eco/tb_metal.patch

$(METAL_SRC)/sources.stamp: FORCE
	$(call stamp,$(RTL) $(sort $(wildcard tb/*)) $(FIX_PATCHES) $(METAL_PATCHES),)

$(METAL_SRC)/patched: $(METAL_SRC)/sources.stamp
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb $@
	mkdir -p $(METAL_SRC)/rtl $(METAL_SRC)/tb
	cp $(RTL) $(METAL_SRC)/rtl/
	cp tb/* $(METAL_SRC)/tb/
	for patch in $(FIX_PATCHES) $(METAL_PATCHES); do \
	    patch -s -p1 -d $(METAL_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

metal-sources: $(METAL_SRC)/patched

# Synthesis of the twice-patched RTL on the tile's spare base views, the
# reference of the metal-only ECO and of its proof
TOP_METAL_DIR       := $(BUILD)/cpart_metal
TILE_SPARE_LIB      ?= $(BUILD)/cpart_tile_spare/abstract/cpart_tile_SS.lib
TILE_SPARE_LEF      ?= $(BUILD)/cpart_tile_spare/abstract/cpart_tile.lef
TOP_METAL_TILE_VIEWS = $(wildcard $(TILE_SPARE_LIB) $(TILE_SPARE_LEF))

$(TOP_METAL_DIR)/synth.stamp: FORCE $(METAL_SRC)/patched
	$(call stamp,$(METAL_RTL) constraints/cpart_func.sdc $(SYNTH_SCRIPT) $(DONT_USE) tools/tools.mk $(TOP_METAL_TILE_VIEWS),$(SYNTH_VERSION) $(TOP_METAL_TILE_VIEWS))

$(TOP_METAL_DIR)/synth.v: $(TOP_METAL_DIR)/synth.stamp
	rm -rf $(@D)/stages $(@D)/synth_reports $@
	$(call synth_run,cpart,$(@D),tile_lib=$(TILE_SPARE_LIB) tile_lef=$(TILE_SPARE_LEF) rtl=$(METAL_SRC)/rtl) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(PYTHON) scripts/vt_share.py $@ > $(@D)/synth_reports/vt_share.txt

synth-top-metal: $(TOP_METAL_DIR)/synth.v

# -------------------------- equivalence ---------------------------

# The proof runs in the real folder behind build/, with its inputs one
# folder below. Scan outputs are compared in neither design, and the
# placed netlist is proved by giving its path as EQUIV_NETLIST.
EQUIV_NETLIST ?= $(TILE_SYNTH_DIR)/synth.v
EQUIV_DIR     := $(BUILD_REAL)/cpart_tile/equiv_$(basename $(notdir $(EQUIV_NETLIST)))
EQUIV_INPUTS  := $(RTL) $(EQUIV_NETLIST) $(EQUIV_JOB) tools/tools.mk scripts/remove_ports.py

$(EQUIV_DIR)/inputs.stamp: FORCE
	$(call stamp,$(EQUIV_INPUTS),$(SYNTH_VERSION) $(EQUIV_VERSION) $(NUM_PARTITIONS))

$(EQUIV_DIR)/equivalent: $(EQUIV_DIR)/inputs.stamp $(EQUIV_NETLIST)
	rm -rf $(@D)/in $(@D)/job.yaml $(@D)/report.json $@
	mkdir -p $(@D)/in
	$(call equiv_reference,cpart_tile,$(EQUIV_LIBS),$(@D)/in/ref.v,$(equiv_library) \
	    $(call equiv_parameter,$(NUM_PARTITIONS)),rtl/cpart_tile.sv) > $(@D)/reference.log 2>&1
	$(PYTHON) scripts/remove_ports.py $(EQUIV_NETLIST) $(@D)/in/net.v scan_out
	cp -r $(TILE_SYNTH_DIR)/stages $(@D)/in/stages
	$(call equiv_job,$(EQUIV_JOB),$(@D),$(NLDM))
	$(call equiv_run,$(@D)) > $(@D)/run.log 2>&1 || { tail -5 $(@D)/run.log; exit 1; }
	tail -1 $(@D)/run.log > $@

equiv-tile: $(EQUIV_DIR)/equivalent
	@cat $<

# Netlist of the placed tile, written from its DEF
NETLIST_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef

$(TILE_SYNTH_DIR)/3_place_netlist.stamp: FORCE $(TILE_SYNTH_DIR)/3_place.def
	$(call stamp,$(TILE_SYNTH_DIR)/3_place.def scripts/def_to_verilog.tcl,$(PNR_VERSION))

$(TILE_SYNTH_DIR)/3_place.v: $(TILE_SYNTH_DIR)/3_place_netlist.stamp
	rm -f $@
	NETLIST_LEFS="$(NETLIST_LEFS)" NETLIST_DEF=$(TILE_SYNTH_DIR)/3_place.def NETLIST_V=$@ \
	    $(call pnr_script,4,scripts/def_to_verilog.tcl) > $@.log 2>&1 \
	    || { tail -5 $@.log; exit 1; }
	test -s $@

equiv-tile-placed: $(TILE_SYNTH_DIR)/3_place.v
	$(MAKE) --no-print-directory equiv-tile EQUIV_NETLIST=$(TILE_SYNTH_DIR)/3_place.v

# --------------------------- kit update ---------------------------

KIT_DIR    := $(BUILD)/kit_update
KIT_INPUTS := scripts/kit_update.py $(sort $(wildcard $(NLDM)/asap7sc7p5t_*_SS_nldm_2*.lib*)) \
              $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules

$(KIT_DIR)/inputs.stamp: FORCE
	$(call stamp,$(KIT_INPUTS),)

$(KIT_DIR)/check.txt: $(KIT_DIR)/inputs.stamp
	rm -f $@
	$(PYTHON) scripts/kit_update.py derive --platform $(PLATFORM_DIR) --out $(KIT_DIR) > $@.new
	mv $@.new $@

kit-update: $(KIT_DIR)/check.txt
	@cat $<

kit-check: $(KIT_DIR)/check.txt
	$(PYTHON) scripts/kit_update.py check --platform $(PLATFORM_DIR) --out $(KIT_DIR)

# ---------------------------- reports -----------------------------

vt-report: $(TILE_SYNTH_DIR)/synth.v $(TOP_SYNTH_DIR)/synth.v
	$(PYTHON) scripts/vt_share.py $(TILE_SYNTH_DIR)/synth.v --max-slvt 32
	$(PYTHON) scripts/vt_share.py $(TOP_SYNTH_DIR)/synth.v --max-slvt 32

cell-report: $(TILE_SYNTH_DIR)/synth.v $(TOP_SYNTH_DIR)/synth.v
	$(PYTHON) scripts/module_cells.py $(TILE_SYNTH_DIR)/synth_hier.v
	$(PYTHON) scripts/module_cells.py $(TOP_SYNTH_DIR)/synth.v

# ----------------------------- bench ------------------------------

bench: bench-top bench-tile

# The bench passes, so coverage and mutants run with it.
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
BENCH_JOBS   ?= 8

bench-top:
	signoff run signoff/cpart.toml --only $(BENCH_CHECKS) -j $(BENCH_JOBS) --out $(BUILD)/signoff/bench-top

bench-tile:
	signoff run signoff/cpart_tile.toml --only $(BENCH_CHECKS) -j $(BENCH_JOBS) --out $(BUILD)/signoff/bench-tile

# The bench of the functional ECO, on the patched RTL and testbench. Its
# mutants run with the whole sign-off.
BENCH_FIX_CHECKS ?= lock,design,bench

bench-fix: bench-fix-top bench-fix-tile

bench-fix-top: $(FIX_SRC)/patched
	signoff run signoff/cpart_fix.toml --only $(BENCH_FIX_CHECKS) -j $(BENCH_JOBS) --out $(BUILD)/signoff/bench-fix-top

bench-fix-tile: $(FIX_SRC)/patched
	signoff run signoff/cpart_tile_fix.toml --only $(BENCH_FIX_CHECKS) -j $(BENCH_JOBS) --out $(BUILD)/signoff/bench-fix-tile

# The bench of the metal-only ECO, on the twice-patched top. It contains
# every check of the release 1.2 bench.
bench-metal-top: $(METAL_SRC)/patched
	signoff run signoff/cpart_metal.toml --only $(BENCH_FIX_CHECKS) -j $(BENCH_JOBS) --out $(BUILD)/signoff/bench-metal-top

# ------------------------- early sign-off -------------------------

# Constraints of each level against its limits, on the synthesized
# netlist until the layout includes name a placed DEF
TILE_EARLY_DESIGN ?= $(TILE_SYNTH_DIR)/synth.v
TOP_EARLY_DESIGN  ?= $(TOP_SYNTH_DIR)/synth.v
EARLY_JOBS        ?= 4

early: early-tile early-top

early-tile: $(TILE_EARLY_DESIGN)
	signoff run signoff/cpart_tile.toml --early $(TILE_EARLY_DESIGN) -j $(EARLY_JOBS)

early-top: $(TOP_EARLY_DESIGN)
	signoff run signoff/cpart.toml --early $(TOP_EARLY_DESIGN) -j $(EARLY_JOBS)

# ------------------------------- CI -------------------------------

# Function at both levels, the tile and top flows through placement with
# their checks, the equivalence of the placed tile and the early sign-off
# of each level on its placed DEF. The two benches and the layout steps
# run side by side in three lanes, each lane's steps in order. Steps
# joined by + run side by side within their lane. They must share no
# stamp, because two makes that rewrite one stamp at once can fail each
# other. Every step runs, each log is kept in build/ci/, and the last
# line counts them. Each step runs with -j1, so that the stock flow
# takes its stages one after the other.
#
# The tile's views are built ahead of the Vt report, so that the top is
# synthesized once, with them. Otherwise the top is synthesized as a
# black box first and synthesized, floorplanned and placed again by a
# later step, after its placed checks have run.
CI_LAYOUT_STEPS := tile-place-checks kit-check+early-tile-placed tile-check tile-whatif equiv-tile-placed \
                   tile-abstract vt-report top-place-checks top-check early-top-placed
CI_STEPS        := bench-top bench-metal-top bench-tile bench-fix-tile design-fast $(subst +, ,$(CI_LAYOUT_STEPS))
CI_DIR          := $(BUILD)/ci

# Jobs of each bench lane on 15 cores, beside a layout lane that runs
# mostly on one to four. The top's mutants take the longest. The top's
# lane runs the bench of the twice-patched sources, which holds every
# check of release 1.2's, in place of that bench.
CI_TOP_JOBS     ?= 7
CI_TILE_JOBS    ?= 4

early-tile-placed: $(TILE_SYNTH_DIR)/3_place.def
	$(MAKE) --no-print-directory early-tile TILE_EARLY_DESIGN=$<

early-top-placed: $(TOP_SYNTH_DIR)/3_place.def
	$(MAKE) --no-print-directory early-top TOP_EARLY_DESIGN=$<

define ci_lane
	@for group in $(1); do \
	    for step in $${group//+/ }; do \
	        ( start=$$(date +%s); \
	          if $(MAKE) -j1 --no-print-directory $$step $(2) > $(CI_DIR)/$$step.log 2>&1; then result=PASS; \
	          else result=FAIL; fi; \
	          echo "$$result $$(( $$(date +%s) - start ))" > $(CI_DIR)/$$step.result; \
	          echo "CI $$step: $$result" ) & \
	    done; \
	    wait; \
	done
endef

.PHONY: ci ci-lane-bench-top ci-lane-bench-tile ci-lane-layout

ci-lane-bench-top:
	$(call ci_lane,bench-top bench-metal-top,BENCH_JOBS=$(CI_TOP_JOBS))

ci-lane-bench-tile:
	$(call ci_lane,bench-tile bench-fix-tile design-fast,BENCH_JOBS=$(CI_TILE_JOBS))

ci-lane-layout:
	$(call ci_lane,$(CI_LAYOUT_STEPS))

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -j 3 ci-lane-bench-top ci-lane-bench-tile ci-lane-layout || true
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    read result seconds < $(CI_DIR)/$$step.result 2>/dev/null || { result=FAIL; seconds=0; }; \
	    if [ "$$result" = PASS ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "--- $$step failed, end of its log:"; \
	        tail -20 $(CI_DIR)/$$step.log 2>/dev/null || echo "no log"; fi; \
	    printf '%-20s %s %5d s\n' $$step $$result $$seconds; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------- layout -----------------------------

-include flow/tile/tile.mk
-include flow/top/top.mk
-include flow/eco/tile.mk
-include flow/eco/top.mk
-include flow/fix/tile.mk
-include flow/fix/top.mk
-include flow/spare/tile.mk
-include flow/spare/top.mk
-include flow/metal/top.mk
-include flow/fast/tile.mk
-include flow/fast/top.mk
-include flow/fast/whatif.mk
-include flow/fast/spare.mk
-include scripts/checks.mk
-include flow/views.mk
-include flow/reports.mk

# ---------------------------- sign-off ----------------------------

# Every level from its sources to GDS, the kit update ECO, the
# functional ECO and the spare base of both levels, the metal-only ECO
# of the top, the 1.2 GHz grade of both levels, the whole sign-off of
# each and the project's own checks on all six designs. The 1.2 GHz,
# frozen, kit update, functional ECO and spare chains run side by side,
# five threads a run, the tile ahead of the top in each, as the top's
# levels check reads the tile's run. Four runs go at once and three top
# runs at most: five top runs held more than the machine's 47 GB, and the
# kernel ended two of them (Run 029). The third top run starts only once
# the tile runs have ended. The peak memory of each run is
# written to build/signoff_inputs/memory.txt. Every run is made, each
# writes build/signoff/NAME/, and the target fails if any of them failed.
#
# A whole run is made again only when the content of what it reads has
# changed: its configuration, the RTL, bench, constraints, design files,
# limits and feed points, the built files that its configuration names,
# its own rows of signoff/pending, the report of the tile's run for a
# top, the command's version and the thread count. Otherwise the report
# of the last run of the same inputs stands. Each run notes the commit
# and the time it was made at, and the summary prints them, so that a
# reused run shows as one.
SIGNOFF_JOBS    ?= 5
SIGNOFF_RECORD  ?= --record
SIGNOFF_VERSION := $(shell signoff --version 2>/dev/null)
SIGNOFF_CONFIGS := cpart_tile cpart cpart_tile_eco cpart_eco cpart_tile_fix cpart_fix \
                   cpart_tile_spare cpart_spare cpart_metal cpart_tile_fast cpart_fast
SIGNOFF_OUT     := $(BUILD)/signoff
SIGNOFF_STAMPS  := $(BUILD)/signoff_inputs
SIGNOFF_SOURCES := $(sort $(RTL) $(wildcard tb/* constraints/*.sdc designs/*.json signoff/*.limits.toml \
                     signoff/*_sources.toml) design.json)

# The tile whose run a top's levels check reads
SIGNOFF_TILE_cpart     := cpart_tile
SIGNOFF_TILE_cpart_eco := cpart_tile_eco
SIGNOFF_TILE_cpart_fix := cpart_tile_fix
SIGNOFF_TILE_cpart_spare := cpart_tile_spare
SIGNOFF_TILE_cpart_metal := cpart_tile_spare
SIGNOFF_TILE_cpart_fast  := cpart_tile_fast

# The functional ECO's runs read the patched copies, made from the patches
SIGNOFF_EXTRA_cpart_tile_fix := $(FIX_PATCHES)
SIGNOFF_EXTRA_cpart_fix      := $(FIX_PATCHES)
SIGNOFF_EXTRA_cpart_tile_spare := $(FIX_PATCHES)
SIGNOFF_EXTRA_cpart_spare    := $(FIX_PATCHES)
SIGNOFF_EXTRA_cpart_metal    := $(FIX_PATCHES) $(METAL_PATCHES)
SIGNOFF_EXTRA_cpart_tile_fast := $(FIX_PATCHES) $(METAL_PATCHES) $(wildcard eco/rtl_fast.patch)
SIGNOFF_EXTRA_cpart_fast      := $(FIX_PATCHES) $(METAL_PATCHES) $(wildcard eco/rtl_fast.patch)

# A run waits for a free slot of its kind, a lock file that its shell
# holds until the run ends, so that no more top runs go at once than the
# machine's memory holds (Run 029). The last top slot opens only once
# every tile run has its verdict: a top run's processes held up to
# 17.5 GB and a tile run's up to 11.9 GB (Run 032).
SIGNOFF_SLOTS_tile ?= 4
SIGNOFF_SLOTS_top  ?= 3
SIGNOFF_TILE_VERDICTS = $(foreach config,$(SIGNOFF_CONFIGS),$(if $(findstring tile,$(config)), \
                          $(SIGNOFF_STAMPS)/$(config)/verdict.txt))

signoff_slot = mkdir -p $(SIGNOFF_STAMPS); slot=; \
               while test -z "$$slot"; do \
                   for n in $$(seq $(SIGNOFF_SLOTS_$(1))); do \
                       if test $(1) = top && test $$n = $(SIGNOFF_SLOTS_top); then \
                           ls $(SIGNOFF_TILE_VERDICTS) > /dev/null 2>&1 || continue; \
                       fi; \
                       exec 9> $(SIGNOFF_STAMPS)/$(1)_slot_$$n.lock; \
                       if flock -n 9; then slot=$$n; break; fi; \
                       exec 9>&-; \
                   done; \
                   test -n "$$slot" || sleep 20; \
               done; \
               echo "$$(date -u '+%H:%M') $(1) slot $$slot" >> $(@D)/slot.log;

# Built files named in a configuration
signoff_built = $(sort $(shell sed -n 's/.*"\(build\/[^"]*\)".*/\1/p' signoff/$(1).toml))

define signoff_config
$(SIGNOFF_STAMPS)/$(1)/inputs.stamp: FORCE $(if $(SIGNOFF_TILE_$(1)),$(SIGNOFF_STAMPS)/$(SIGNOFF_TILE_$(1))/verdict.txt)
	@mkdir -p $$(@D)
	@grep '^$(1):' signoff/pending > $$(@D)/pending.rows || true
	$$(call stamp,signoff/$(1).toml $(SIGNOFF_SOURCES) $(SIGNOFF_EXTRA_$(1)) $$(call signoff_built,$(1)) $$(@D)/pending.rows \
	    $(if $(SIGNOFF_TILE_$(1)),$(SIGNOFF_OUT)/$(SIGNOFF_TILE_$(1))/report.json),$(SIGNOFF_VERSION) -j $(SIGNOFF_JOBS))

$(SIGNOFF_STAMPS)/$(1)/verdict.txt: $(SIGNOFF_STAMPS)/$(1)/inputs.stamp
	rm -f $$@
	$$(call signoff_slot,$(if $(findstring tile,$(1)),tile,top)) \
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$(1) \
	    > $$(@D)/run.log 2>&1 || true
	grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR)' $$(@D)/run.log > $$@.new \
	    || { tail -20 $$(@D)/run.log; echo "FAIL  no verdict in $$(@D)/run.log"; exit 1; }
	test -s $(SIGNOFF_OUT)/$(1)/report.json
	echo "made at commit $$$$(git rev-parse --short HEAD)$$$$(git diff --quiet HEAD -- . ':!runs/signoff.csv' || echo ' with changes'), $$$$(date -u '+%F %H:%M') UTC" >> $$@.new
	mv $$@.new $$@

.PHONY: signoff-$(1)
signoff-$(1): $(SIGNOFF_STAMPS)/$(1)/verdict.txt
	@cat $$<
	@grep -q '^SIGNOFF PASS' $$<
endef

$(foreach config,$(SIGNOFF_CONFIGS),$(eval $(call signoff_config,$(config))))

# The runs of each chain, on layouts already built. The spare base and
# the metal-only ECO share the tile's spare base, whose run goes first.
.PHONY: signoff-frozen signoff-eco signoff-fix signoff-spare signoff-fast
signoff-frozen: $(SIGNOFF_STAMPS)/cpart/verdict.txt
signoff-eco: $(SIGNOFF_STAMPS)/cpart_eco/verdict.txt
signoff-fix: $(SIGNOFF_STAMPS)/cpart_fix/verdict.txt
signoff-spare: $(SIGNOFF_STAMPS)/cpart_spare/verdict.txt $(SIGNOFF_STAMPS)/cpart_metal/verdict.txt
signoff-fast: $(SIGNOFF_STAMPS)/cpart_fast/verdict.txt

# Layouts first, in one chain, so that no two chains build the same
# stage at once; then the runs of the three chains side by side.
signoff:
	$(MAKE) --no-print-directory synth-tile tile-final tile-abstract
	$(MAKE) --no-print-directory synth-top top-final top-sources
	$(MAKE) --no-print-directory kit-update tile-eco tile-eco-abstract tile-eco-equiv
	$(MAKE) --no-print-directory top-eco-final top-eco-sources top-eco-abstract top-eco-equiv
	$(MAKE) --no-print-directory fix-sources synth-tile-fix tile-fix tile-fix-abstract tile-fix-equiv
	$(MAKE) --no-print-directory synth-top-fix top-fix-final top-fix-sources top-fix-abstract top-fix-equiv
	$(MAKE) --no-print-directory tile-spare tile-spare-abstract top-spare top-spare-abstract spare-report spare-paths
	$(MAKE) --no-print-directory metal-sources synth-top-metal top-metal top-metal-sources top-metal-equiv \
	    release13-floorplan
	$(MAKE) --no-print-directory fast-sources synth-tile-fast tile-fast-clock-view
	$(MAKE) --no-print-directory synth-top-fast top-fast top-fast-sources top-fast-abstract fast-report
	@status=0; mkdir -p $(SIGNOFF_STAMPS); \
	$(PYTHON) scripts/run_memory.py $(SIGNOFF_STAMPS)/memory.txt & memory=$$!; \
	$(MAKE) --no-print-directory -j 4 signoff-fast signoff-frozen signoff-eco signoff-fix signoff-spare || status=1; \
	kill $$memory; wait $$memory; cat $(SIGNOFF_STAMPS)/memory.txt; \
	for config in $(SIGNOFF_CONFIGS); do \
	    echo "$$config:"; cat $(SIGNOFF_STAMPS)/$$config/verdict.txt 2>/dev/null || echo "no verdict"; \
	    grep -q '^SIGNOFF PASS' $(SIGNOFF_STAMPS)/$$config/verdict.txt 2>/dev/null || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory checks-eco || status=1; \
	$(MAKE) --no-print-directory checks-fix || status=1; \
	$(MAKE) --no-print-directory checks-spare || status=1; \
	$(MAKE) --no-print-directory checks-metal || status=1; \
	$(MAKE) --no-print-directory checks-fast || status=1; \
	test $$status -eq 0
