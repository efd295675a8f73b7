# ============================================================================
# tools.mk  Synthesis and layout commands for the flow
# ============================================================================

SYNTH_TOOL     := gatesyn
LAYOUT_TOOL    := laypnr

# Synthesis reads its settings from the SYNTH_* variables of mk/flow.mk.
SYNTHESIZE      = $(SYNTH_TOOL) tools/synth.tcl
# The same sources with each unit kept as a module, for cell counts by unit
SYNTHESIZE_UNITS = $(SYNTH_TOOL) tools/synth_units.tcl

# Layout stages are OpenROAD Tcl scripts.
LAYOUT          = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS)

# A stage log with constraints that name nothing fails the stage.
CHECK_LOG       = tools/check_log.sh

# laypnr layer range for the upper nets of the top's clock structure
export CLOCK_LAYERS_HOOK := tools/hooks/clock_layers.tcl
