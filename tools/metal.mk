# ============================================================================
# metal.mk  gatesyn command of the metal change's mapping
# ============================================================================

# Maps the derived logic onto the spare masters that METAL_MASTERS names.
METAL_MAP       = $(SYNTH_TOOL) tools/metal_map.tcl
