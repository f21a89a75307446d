# ------------------------------------------------------------------
# checks.mk
# Project checks beside the sign-off command
# ------------------------------------------------------------------

.PHONY: checks checks-eco checks-fix checks-spare checks-metal checks-fast check-scan-tile check-scan-top check-xprop check-flat-timing check-targets check-banned

CHECKS        := $(BUILD)/checks
CHECK_THREADS ?= 4

# The checks read what synthesis and layout have written and never run
# those stages themselves, so a check cannot start a layout run in a
# build folder that the layout is working in. A missing input fails.
define check_stamp
	@for file in $(1); do test -s "$$file" || { echo "FAIL: $$file is missing"; exit 1; }; done
	$(call stamp,$(1),$(2))
endef

# ----------------------------- inputs -----------------------------

# Each level's latest layout stage, unless named
check_stage = $(firstword $(wildcard $(addprefix $(1)/,6_final.def 5_route.def 5_1_grt.def 4_cts.def 3_place.def)))

CHECK_TILE_DEF  ?= $(call check_stage,$(BUILD)/cpart_tile)
CHECK_TOP_DEF   ?= $(call check_stage,$(BUILD)/cpart)
CHECK_TILE_SCAN ?= $(BUILD)/cpart_tile/scan_chains.txt
CHECK_TOP_SCAN  ?= $(BUILD)/cpart/scan_chains.txt
CHECK_TILE_LEF  ?= $(BUILD)/cpart_tile/abstract/cpart_tile.lef
CHECK_TILE_LIB  ?= $(BUILD)/cpart_tile/abstract/cpart_tile_SS.lib

# Constraints of the top by mode, and each level's limits
CHECK_SDC_func    ?= constraints/cpart_func.sdc
CHECK_SDC_shift   ?= constraints/cpart_shift.sdc
CHECK_TILE_LIMITS ?= signoff/cpart_tile.limits.toml
CHECK_TOP_LIMITS  ?= signoff/cpart.limits.toml

# Extracted parasitics of each routed level; until the level is
# finished its wires are estimated from its placement.
CHECK_TILE_SPEF ?= $(if $(filter 6_final.def,$(notdir $(CHECK_TILE_DEF))),$(firstword \
                     $(wildcard $(BUILD)/cpart_tile/6_final.spef) $(TILE_RESULTS)/6_final.spef))
CHECK_TOP_SPEF  ?= $(if $(filter 6_final.def,$(notdir $(CHECK_TOP_DEF))),$(firstword \
                     $(wildcard $(BUILD)/cpart/6_final.spef) $(TOP_RESULTS)/6_final.spef))

# Clocks are propagated once both levels have their trees
CHECK_PROPAGATED = $(if $(filter 2_% 3_%,$(notdir $(CHECK_TILE_DEF) $(CHECK_TOP_DEF))),0,1)

CHECK_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

check_libs = $(foreach vt,LVT RVT SLVT, \
               $(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
               $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
               $(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
               $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
               $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
             $(NLDM)/fakeram_256x64.lib

# --------------------------- cell models --------------------------

# The kit models its cells in RVT only, so the other flavours are
# written beside them into the build folder.
CHECK_CELLS := $(CHECKS)/cells/asap7_cells.v

$(CHECK_CELLS): scripts/cell_models.py $(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v)
	$(PYTHON) scripts/cell_models.py --platform $(PLATFORM_DIR) --out $@

# ----------------------------- netlists ---------------------------

$(CHECKS)/tile/layout.stamp: FORCE
	$(call check_stamp,$(CHECK_TILE_DEF) $(CHECK_TILE_SCAN),$(CHECK_TILE_DEF) $(PNR_VERSION))

$(CHECKS)/top/layout.stamp: FORCE
	$(call check_stamp,$(CHECK_TOP_DEF) $(CHECK_TOP_SCAN) $(CHECK_TILE_LEF),$(CHECK_TOP_DEF) $(PNR_VERSION))

$(CHECKS)/tile/netlist.v: $(CHECKS)/tile/layout.stamp scripts/def_to_verilog.tcl
	rm -f $@
	NETLIST_LEFS="$(CHECK_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef" NETLIST_DEF=$(CHECK_TILE_DEF) \
	    NETLIST_V=$@ $(call pnr_script,$(CHECK_THREADS),scripts/def_to_verilog.tcl) > $@.log 2>&1 \
	    || { tail -5 $@.log; exit 1; }
	test -s $@

$(CHECKS)/top/netlist.v: $(CHECKS)/top/layout.stamp scripts/def_to_verilog.tcl
	rm -f $@
	NETLIST_LEFS="$(CHECK_CELL_LEFS) $(CHECK_TILE_LEF)" NETLIST_DEF=$(CHECK_TOP_DEF) \
	    NETLIST_V=$@ $(call pnr_script,$(CHECK_THREADS),scripts/def_to_verilog.tcl) > $@.log 2>&1 \
	    || { tail -5 $@.log; exit 1; }
	test -s $@

# ---------------------------- scan shift --------------------------

# The chains are traced through each layout netlist from scan_in to
# scan_out, so their order, length and polarity are the netlist's, also
# after an ECO has added flops. The stitching report gives each chain's
# clock. The tile is shifted alone, then the top with every tile as its
# layout netlist, so that all 40 chains run from scan_in to scan_out.
$(CHECKS)/tile/scan_chains.txt: $(CHECKS)/tile/netlist.v $(CHECK_TILE_SCAN) scripts/scan_trace.py
	$(PYTHON) scripts/scan_trace.py $< --module cpart_tile --clocks $(CHECK_TILE_SCAN) --out $@.new > $@.log
	mv $@.new $@

$(CHECKS)/top/scan_chains.txt: $(CHECKS)/top/netlist.v $(CHECK_TOP_SCAN) scripts/scan_trace.py
	$(PYTHON) scripts/scan_trace.py $< --module cpart --clocks $(CHECK_TOP_SCAN) --out $@.new > $@.log
	mv $@.new $@

SCAN_NETLISTS   = --tile-netlist $(CHECKS)/tile/netlist.v --tile-report $(CHECKS)/tile/scan_chains.txt
SCAN_TILE_BENCH = --level tile $(SCAN_NETLISTS)
SCAN_TOP_BENCH  = --level top $(SCAN_NETLISTS) \
                  --top-netlist $(CHECKS)/top/netlist.v --top-report $(CHECKS)/top/scan_chains.txt

define scan_run
	$(PYTHON) scripts/scan_bench.py --out $(@D) $(1)
	printf '%s\n' $(CHECK_CELLS) tb/fakeram_256x64.sv $(2) tests/scan_shift_tb.sv > $(@D)/files.f
	$(call sim_run,$(@D)/files.f,scan_shift_tb,$(@D),1) > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	grep -q '^SCAN PASS' $@.new || { tail -20 $@.new; exit 1; }
	mv $@.new $@
endef

$(CHECKS)/scan_tile/scan.log: $(CHECKS)/tile/netlist.v $(CHECKS)/tile/scan_chains.txt $(CHECK_CELLS) tests/scan_shift_tb.sv \
                              scripts/scan_bench.py tb/fakeram_256x64.sv
	rm -f $@
	$(call scan_run,$(SCAN_TILE_BENCH),$(CHECKS)/tile/netlist.v)

$(CHECKS)/scan_top/scan.log: $(CHECKS)/tile/netlist.v $(CHECKS)/top/netlist.v $(CHECKS)/tile/scan_chains.txt \
                             $(CHECKS)/top/scan_chains.txt $(CHECK_CELLS) \
                             tests/scan_shift_tb.sv scripts/scan_bench.py tb/fakeram_256x64.sv
	rm -f $@
	$(call scan_run,$(SCAN_TOP_BENCH),$(CHECKS)/tile/netlist.v $(CHECKS)/top/netlist.v)

check-scan-tile: $(CHECKS)/scan_tile/scan.log
	@cat $(CHECKS)/tile/scan_chains.txt.log
	@grep -E '^(chain|SCAN)' $<

check-scan-top: $(CHECKS)/scan_top/scan.log
	@cat $(CHECKS)/top/scan_chains.txt.log
	@grep -E '^(chain|SCAN)' $<

# --------------------------- four-state ---------------------------

# From an unknown start, on the RTL and on both levels' synthesized
# netlists together
XPROP_NETLISTS ?= $(TILE_SYNTH_DIR)/synth.v $(TOP_SYNTH_DIR)/synth.v
XPROP_RTL      ?= $(RTL)

$(CHECKS)/xprop/netlists.stamp: FORCE
	$(call check_stamp,$(XPROP_NETLISTS),)

define xprop_run
	printf '%s\n' $(CHECK_CELLS) tb/fakeram_256x64.sv $(1) tests/xprop_tb.sv > $(basename $@).f
	$(call sim_run,$(basename $@).f,xprop_tb,$(@D),1) > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	grep -q '^XPROP PASS' $@.new || { tail -20 $@.new; exit 1; }
	mv $@.new $@
endef

$(CHECKS)/xprop/rtl.log: $(XPROP_RTL) $(CHECK_CELLS) tests/xprop_tb.sv tb/fakeram_256x64.sv
	mkdir -p $(@D)
	rm -f $@
	$(call xprop_run,$(XPROP_RTL))

$(CHECKS)/xprop/netlist.log: $(CHECKS)/xprop/netlists.stamp $(CHECK_CELLS) tests/xprop_tb.sv tb/fakeram_256x64.sv
	rm -f $@
	$(call xprop_run,$(XPROP_NETLISTS))

check-xprop: $(CHECKS)/xprop/rtl.log $(CHECKS)/xprop/netlist.log
	@for log in $^; do echo "$$log"; grep -E '^(samples|XPROP)' $$log; done

# -------------------------- flat timing ---------------------------

$(CHECKS)/tile/estimate.spef: $(CHECKS)/tile/layout.stamp scripts/level_parasitics.tcl
	rm -f $@
	LEVEL_LEFS="$(CHECK_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef" LEVEL_LIBS="$(call check_libs,SS)" \
	    LEVEL_DEF=$(CHECK_TILE_DEF) LEVEL_RC=$(PLATFORM_DIR)/setRC.tcl LEVEL_SPEF=$@ \
	    $(call pnr_script,$(CHECK_THREADS),scripts/level_parasitics.tcl) > $@.log 2>&1 \
	    || { tail -5 $@.log; exit 1; }
	test -s $@

$(CHECKS)/top/estimate.spef: $(CHECKS)/top/layout.stamp scripts/level_parasitics.tcl
	rm -f $@
	LEVEL_LEFS="$(CHECK_CELL_LEFS) $(CHECK_TILE_LEF)" LEVEL_LIBS="$(call check_libs,SS) $(CHECK_TILE_LIB)" \
	    LEVEL_DEF=$(CHECK_TOP_DEF) LEVEL_RC=$(PLATFORM_DIR)/setRC.tcl LEVEL_SPEF=$@ \
	    $(call pnr_script,$(CHECK_THREADS),scripts/level_parasitics.tcl) > $@.log 2>&1 \
	    || { tail -5 $@.log; exit 1; }
	test -s $@

FLAT_TILE_SPEF = $(or $(CHECK_TILE_SPEF),$(CHECKS)/tile/estimate.spef)
FLAT_TOP_SPEF  = $(or $(CHECK_TOP_SPEF),$(CHECKS)/top/estimate.spef)
FLAT_INPUTS    = $(CHECKS)/tile/netlist.v $(CHECKS)/top/netlist.v scripts/flat_design.tcl \
                 $(if $(CHECK_TILE_SPEF),,$(CHECKS)/tile/estimate.spef) \
                 $(if $(CHECK_TOP_SPEF),,$(CHECKS)/top/estimate.spef)

# Mode, corners, script, report, and the constraints unless the mode's SDC
flat_run = FLAT_MODE=$(1) FLAT_CORNERS="$(2)" FLAT_REPORT=$(4) FLAT_SKEW_LIMIT=$(BOUNDARY_SKEW_PS) \
           FLAT_SKEW_SHARE=$(BOUNDARY_SKEW_SHARE) \
           FLAT_LIBS_SS="$(call check_libs,SS)" FLAT_LIBS_FF="$(call check_libs,FF)" \
           FLAT_TILE_NETLIST=$(CHECKS)/tile/netlist.v FLAT_TOP_NETLIST=$(CHECKS)/top/netlist.v \
           FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
           FLAT_SDC=$(or $(5),$(CHECK_SDC_$(1))) FLAT_PROPAGATED=$(CHECK_PROPAGATED) \
           $(call pnr_script,$(CHECK_THREADS),$(3)) > $(4).log 2>&1

# Sign-off times the top in one session per mode and corner, each tile
# by its Liberty view of that corner, which stands beside the slow one.
CHECK_TILE_LIB_SS ?= $(CHECK_TILE_LIB)
CHECK_TILE_LIB_FF ?= $(subst _SS.lib,_FF.lib,$(CHECK_TILE_LIB))

# Mode, corner and the stem of their files. The top alone picks the
# reference pins of the port budgets as sign-off does and writes its
# constraints as read, and the engine is timed flat under them.
flat_session = { FLAT_TILE_LIB=$(CHECK_TILE_LIB_$(2)) FLAT_CONSTRAINTS=$(3).sdc \
                     $(call flat_run,$(1),$(2),scripts/flat_design.tcl,$(3).top.rpt) \
                 && $(call flat_run,$(1),$(2),scripts/flat_timing.tcl,$(3).rpt,$(3).sdc); } || status=1; \
               grep -E '^(PASS|FAIL)' $(3).rpt 2>/dev/null \
                   || { grep -E '^FAIL' $(3).top.rpt || echo "FAIL  no verdict in $(3).rpt"; status=1; };

# Both modes at both corners, and each flat report holds its verdict
$(CHECKS)/flat/timing.txt: $(FLAT_INPUTS) $(CHECK_TILE_LIB_SS) $(CHECK_TILE_LIB_FF) scripts/flat_timing.tcl \
                           $(CHECK_SDC_func) $(CHECK_SDC_shift)
	test "$(CHECK_TILE_LIB_FF)" != "$(CHECK_TILE_LIB_SS)" || { echo "FAIL  no fast view beside $(CHECK_TILE_LIB)"; exit 1; }
	mkdir -p $(@D)
	rm -f $@ $(@D)/*.rpt $(@D)/*.sdc
	status=0; \
	{ $(foreach mode,func shift,$(foreach corner,SS FF,$(call flat_session,$(mode),$(corner),$(@D)/$(mode)_$(corner)))) } \
	    > $@.new; \
	cat $@.new; test $$status -eq 0
	mv $@.new $@

check-flat-timing: $(CHECKS)/flat/timing.txt

# ----------------------------- targets ----------------------------

# SLVT share of each level's latest layout, clock arrival at the port
# and tile boundary registers after the clock tree, and the IR drop
# figures of each level's sign-off run against the level's share. The
# boundary limit is 5% of the clk period, 45 ps at 909 ps (rounded down)
# and 41.65 ps at 833 ps, and the check fails a limit above that share
# of the period in the constraints that it reads.
SLVT_LIMIT_PCT      := 32
IR_LIMIT_PCT        := 3.0
BOUNDARY_SKEW_PS    ?= 45
BOUNDARY_SKEW_SHARE := 0.05
CHECK_TILE_SIGNOFF ?= $(BUILD)/signoff/cpart_tile/report.json
CHECK_TOP_SIGNOFF  ?= $(BUILD)/signoff/cpart/report.json

check-targets: $(FLAT_INPUTS) scripts/clock_boundary.tcl scripts/vt_share.py scripts/ir_share.py
	@mkdir -p $(CHECKS)/targets
	@status=0; \
	for def in $(CHECK_TILE_DEF) $(CHECK_TOP_DEF); do \
	    $(PYTHON) scripts/vt_share.py $$def --max-slvt $(SLVT_LIMIT_PCT) | tail -1 || status=1; \
	done; \
	for corner in SS FF; do \
	    $(call flat_run,func,$$corner,scripts/clock_boundary.tcl,$(CHECKS)/targets/clocks_$$corner.rpt) \
	        || status=1; \
	    grep -E '^(PASS|FAIL)' $(CHECKS)/targets/clocks_$$corner.rpt \
	        || { echo "FAIL  no verdict in $(CHECKS)/targets/clocks_$$corner.rpt"; status=1; }; \
	done; \
	$(PYTHON) scripts/ir_share.py --total $(IR_LIMIT_PCT) \
	    --level cpart_tile $(CHECK_TILE_SIGNOFF) $(CHECK_TILE_LIMITS) \
	    --level cpart $(CHECK_TOP_SIGNOFF) $(CHECK_TOP_LIMITS) || status=1; \
	test $$status -eq 0

# --------------------------- banned cells -------------------------

# The ECO's layouts of both levels. The frozen design fails here, as it
# is built with every cell of the installed kit.
CHECK_BANNED ?= $(BUILD)/cpart_tile_eco/6_final.def $(BUILD)/cpart_eco/6_final.def

check-banned: $(KIT_DIR)/check.txt scripts/banned_cells.py
	$(PYTHON) scripts/banned_cells.py --banned $(KIT_DIR)/banned_cells.txt $(CHECK_BANNED)

# ------------------------------ all -------------------------------

checks:
	@mkdir -p $(CHECKS)
	@failed=0; \
	for check in check-scan-tile check-scan-top check-xprop check-flat-timing check-targets check-banned; do \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check > $(CHECKS)/$$check.log 2>&1; then \
	        echo "PASS  $$check"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL  $$check (log $(CHECKS)/$$check.log)"; \
	    fi; \
	done; \
	test $$failed -eq 0

# The same checks on the kit update ECO of both levels, with its views,
# its parasitics from the kit update's extraction rules and the reports
# of its sign-off runs, into a folder of their own. The scan chains are
# those of the frozen layouts, as the ECO keeps every flop.
ECO_TILE_SIGNOFF ?= $(BUILD)/signoff/cpart_tile_eco/report.json
ECO_TOP_SIGNOFF  ?= $(BUILD)/signoff/cpart_eco/report.json

checks-eco:
	@$(MAKE) --no-print-directory checks CHECKS=$(BUILD)/checks_eco \
	    CHECK_TILE_DEF=$(BUILD)/cpart_tile_eco/6_final.def CHECK_TOP_DEF=$(BUILD)/cpart_eco/6_final.def \
	    CHECK_TILE_SPEF=$(BUILD)/cpart_tile_eco/6_final.spef CHECK_TOP_SPEF=$(BUILD)/cpart_eco/6_final.spef \
	    CHECK_TILE_LEF=$(BUILD)/cpart_tile_eco/abstract/cpart_tile.lef \
	    CHECK_TILE_LIB=$(BUILD)/cpart_tile_eco/abstract/cpart_tile_SS.lib \
	    CHECK_TILE_SIGNOFF=$(ECO_TILE_SIGNOFF) CHECK_TOP_SIGNOFF=$(ECO_TOP_SIGNOFF)


# The same checks on the functional ECO of release 1.2, on its patched
# RTL and synthesis, with the kit update's extraction. Its scan chains
# are traced through the ECO netlists, which add flops to them.
FIX_TILE_SIGNOFF ?= $(BUILD)/signoff/cpart_tile_fix/report.json
FIX_TOP_SIGNOFF  ?= $(BUILD)/signoff/cpart_fix/report.json

checks-fix: $(FIX_SRC)/patched
	@$(MAKE) --no-print-directory checks CHECKS=$(BUILD)/checks_fix \
	    CHECK_TILE_DEF=$(BUILD)/cpart_tile_fix/6_final.def CHECK_TOP_DEF=$(BUILD)/cpart_fix/6_final.def \
	    CHECK_TILE_SPEF=$(BUILD)/cpart_tile_fix/6_final.spef CHECK_TOP_SPEF=$(BUILD)/cpart_fix/6_final.spef \
	    CHECK_TILE_LEF=$(BUILD)/cpart_tile_fix/abstract/cpart_tile.lef \
	    CHECK_TILE_LIB=$(BUILD)/cpart_tile_fix/abstract/cpart_tile_SS.lib \
	    CHECK_TILE_SIGNOFF=$(FIX_TILE_SIGNOFF) CHECK_TOP_SIGNOFF=$(FIX_TOP_SIGNOFF) \
	    XPROP_RTL="$(FIX_RTL)" XPROP_NETLISTS="$(TILE_FIX_DIR)/synth.v $(TOP_FIX_DIR)/synth.v" \
	    CHECK_BANNED="$(BUILD)/cpart_tile_fix/6_final.def $(BUILD)/cpart_fix/6_final.def"

# The same checks on the spare bases of release 1.3, on release 1.2's
# patched sources, with the kit update's extraction. Spare flops are in
# no chain, so the traced chains equal the functional ECO's.
SPARE_TILE_SIGNOFF ?= $(BUILD)/signoff/cpart_tile_spare/report.json
SPARE_TOP_SIGNOFF  ?= $(BUILD)/signoff/cpart_spare/report.json

checks-spare: $(FIX_SRC)/patched
	@$(MAKE) --no-print-directory checks CHECKS=$(BUILD)/checks_spare \
	    CHECK_TILE_DEF=$(BUILD)/cpart_tile_spare/6_final.def CHECK_TOP_DEF=$(BUILD)/cpart_spare/6_final.def \
	    CHECK_TILE_SPEF=$(BUILD)/cpart_tile_spare/6_final.spef CHECK_TOP_SPEF=$(BUILD)/cpart_spare/6_final.spef \
	    CHECK_TILE_LEF=$(BUILD)/cpart_tile_spare/abstract/cpart_tile.lef \
	    CHECK_TILE_LIB=$(BUILD)/cpart_tile_spare/abstract/cpart_tile_SS.lib \
	    CHECK_TILE_SIGNOFF=$(SPARE_TILE_SIGNOFF) CHECK_TOP_SIGNOFF=$(SPARE_TOP_SIGNOFF) \
	    XPROP_RTL="$(FIX_RTL)" XPROP_NETLISTS="$(TILE_FIX_DIR)/synth.v $(TOP_FIX_DIR)/synth.v" \
	    CHECK_BANNED="$(BUILD)/cpart_tile_spare/6_final.def $(BUILD)/cpart_spare/6_final.def"

# And on the metal-only ECO with the tile's spare base, on the
# twice-patched sources
METAL_TOP_SIGNOFF ?= $(BUILD)/signoff/cpart_metal/report.json

checks-metal: $(METAL_SRC)/patched
	@$(MAKE) --no-print-directory checks CHECKS=$(BUILD)/checks_metal \
	    CHECK_TILE_DEF=$(BUILD)/cpart_tile_spare/6_final.def CHECK_TOP_DEF=$(BUILD)/cpart_metal/6_final.def \
	    CHECK_TILE_SPEF=$(BUILD)/cpart_tile_spare/6_final.spef CHECK_TOP_SPEF=$(BUILD)/cpart_metal/6_final.spef \
	    CHECK_TILE_LEF=$(BUILD)/cpart_tile_spare/abstract/cpart_tile.lef \
	    CHECK_TILE_LIB=$(BUILD)/cpart_tile_spare/abstract/cpart_tile_SS.lib \
	    CHECK_TILE_SIGNOFF=$(SPARE_TILE_SIGNOFF) CHECK_TOP_SIGNOFF=$(METAL_TOP_SIGNOFF) \
	    XPROP_RTL="$(METAL_RTL)" XPROP_NETLISTS="$(TILE_FIX_DIR)/synth.v $(TOP_METAL_DIR)/synth.v" \
	    CHECK_BANNED="$(BUILD)/cpart_tile_spare/6_final.def $(BUILD)/cpart_metal/6_final.def"

# And on the 1.2 GHz grade of both levels, on its own sources, scan
# chains, constraints and limits
FAST_TILE_SIGNOFF ?= $(BUILD)/signoff/cpart_tile_fast/report.json
FAST_TOP_SIGNOFF  ?= $(BUILD)/signoff/cpart_fast/report.json

checks-fast: $(FAST_SRC)/patched
	@$(MAKE) --no-print-directory checks CHECKS=$(BUILD)/checks_fast BOUNDARY_SKEW_PS=41.65 \
	    CHECK_TILE_DEF=$(TILE_FAST_DIR)/6_final.def CHECK_TOP_DEF=$(TOP_FAST_DIR)/6_final.def \
	    CHECK_TILE_SPEF=$(TILE_FAST_DIR)/flow/results/asap7/cpart_tile/base/6_final.spef CHECK_TOP_SPEF=$(TOP_FAST_DIR)/6_final.spef \
	    CHECK_TILE_SCAN=$(TILE_FAST_DIR)/scan_chains.txt CHECK_TOP_SCAN=$(TOP_FAST_DIR)/scan_chains.txt \
	    CHECK_TILE_LEF=$(TILE_FAST_DIR)/abstract/cpart_tile.lef \
	    CHECK_TILE_LIB=$(TILE_FAST_DIR)/abstract/cpart_tile_SS.lib \
	    CHECK_SDC_func=$(TOP_FAST_SDC) \
	    CHECK_TILE_LIMITS=signoff/cpart_tile_fast.limits.toml CHECK_TOP_LIMITS=signoff/cpart_fast.limits.toml \
	    CHECK_TILE_SIGNOFF=$(FAST_TILE_SIGNOFF) CHECK_TOP_SIGNOFF=$(FAST_TOP_SIGNOFF) \
	    XPROP_RTL="$(FAST_RTL)" XPROP_NETLISTS="$(TILE_FAST_DIR)/synth.v $(TOP_FAST_DIR)/synth.v" \
	    CHECK_BANNED="$(TILE_FAST_DIR)/6_final.def $(TOP_FAST_DIR)/6_final.def"
