# ------------------------------------------------------------------
# tools.mk
# Tool commands and flags for the Makefile
# ------------------------------------------------------------------

# --------------------------- synthesis ----------------------------

SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_THREADS  ?= 8
SYNTH_VERSION  := $(shell $(SYNTH) --version 2>/dev/null)

# LEVEL, output folder, extra NAME=VALUE words
synth_run = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) threads=$(SYNTH_THREADS) $(3)

# ----------------------------- layout -----------------------------

# The stock flow takes the placer and router by this variable
PNR            := /usr/local/bin/laypnr
PNR_VERSION    := $(shell $(PNR) -version 2>/dev/null)
export OPENROAD_EXE := $(PNR)

# Threads, script of OpenROAD commands
pnr_script = $(PNR) -exit -no_init -no_splash -threads $(1) $(2)

# --------------------------- simulation ---------------------------

SIM            := poppy
SIM_VERSION    := $(shell $(SIM) --version 2>/dev/null)
SIM_THREADS    ?= 4

# File list, top module, include folder, seed. Runs are four-state from
# an unknown start. The kit's cell models time their pins through
# specify blocks, which are left out.
sim_run = $(SIM) sim -f $(1) --top $(2) -I $(3) --seed $(4) --threads $(SIM_THREADS) \
          --build-threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify

# -------------------------- equivalence ---------------------------

EQUIV          := eqcheck
EQUIV_VERSION  := $(shell $(EQUIV) --version 2>/dev/null)
EQUIV_JOB      := tools/equiv_tile.yaml
EQUIV_TOP_JOB  := tools/equiv_top_eco.yaml
EQUIV_THREADS  ?= 8

# Reference of the RTL: top, Liberty files, output, extra flags, sources
equiv_reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(2)) -o $(3) \
                  --findings $(3).findings --remove-port scan_out $(4) $(5)

# Parameter override for the reference
equiv_parameter = $(if $(1),-G NUM_PARTITIONS=$(1))

# Library folder of the RTL for the reference
equiv_library   = -y rtl

# Job template, run folder, Liberty folder
equiv_job       = sed -e 's|@NLDM@|$(3)|g' -e 's|@THREADS@|$(EQUIV_THREADS)|g' $(1) > $(2)/job.yaml

# Run folder; the checker refuses paths through links, so give a real path
equiv_run       = cd $(1) && $(EQUIV) --config job.yaml
