# ---------------------------------------------------------------------------
# tools.mk  Command lines of the synthesis and layout tools
# ---------------------------------------------------------------------------

# Synthesis runs tools/synth.tcl
SYNTHESIS      = gatesyn tools/synth.tcl

# One layout stage: $(call layout_stage,SCRIPT,LOG)
layout_stage   = laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# A new tool version redoes every stage
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version)

# One run of the first and last element bench: $(call first_last_sim,CACHE,CASE)
first_last_sim = poppy sim -f tests/focus/first_last_tb.f --top first_last_tb --timescale 1ns/1ps --threads 3 \
                   --cache $(1) +case=$(2)
