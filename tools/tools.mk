# ---------------------------------------------------------------------------
# tools.mk  Command lines of the synthesis and layout tools
# ---------------------------------------------------------------------------

# Synthesis runs tools/synth.tcl
SYNTHESIS      = gatesyn tools/synth.tcl

# One layout stage: $(call layout_stage,SCRIPT,LOG)
layout_stage   = laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# A new tool version redoes every stage
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version)
