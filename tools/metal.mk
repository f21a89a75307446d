# ------------------------------------------------------------------
# metal.mk
# Tool options of the metal-only ECO
# ------------------------------------------------------------------

# Job of the top's proofs, in functional mode, against the synthesis of
# the twice-patched RTL and against release 1.2's
METAL_EQUIV_TOP_JOB = tools/equiv_top_metal.yaml

# Exit status of a proof that finds a difference
EQUIV_DIFFERENT = 1
