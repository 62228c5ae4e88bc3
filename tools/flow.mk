# ----------------------------------------------------------------------------
# flow.mk    Tools that run the flow stages
# ----------------------------------------------------------------------------

FLOW_SYNTH_TOOL  := gatesyn
FLOW_PNR_TOOL    := laypnr
FLOW_PNR_HOOK    := tools/pnr_hooks.tcl

# Synthesis runs a script of its own, which reads FLOW_RTL_FILES
flow_synth_command = $(FLOW_SYNTH_TOOL) tools/synth.tcl

# Place and route takes the stage scripts as they are
flow_pnr_command = $(FLOW_PNR_TOOL) -threads $(FLOW_THREADS) -no_splash -exit

# Versions go into the stage stamps, so a new tool redoes the stages
flow_tool_versions = $(shell $(FLOW_SYNTH_TOOL) --version 2>&1 | head -1; $(FLOW_PNR_TOOL) --version 2>&1 | head -1)
