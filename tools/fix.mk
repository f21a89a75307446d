# ------------------------------------------------------------------
# fix.mk
# Tool options of the functional ECO
# ------------------------------------------------------------------

# -------------------------- equivalence ---------------------------

# Library folder of the patched RTL for the reference
fix_equiv_library = -y $(FIX_SRC)/rtl

# Job of the top's proof against its patched synthesis, in functional
# mode, as the chains are not in the synthesized netlist
FIX_EQUIV_TOP_JOB = tools/equiv_top_fix.yaml
