# Tool commands for the flow. Only this folder names the tools themselves.
THREADS ?= 8

SYNTH_TOOL_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
LAYOUT_TOOL_VERSION := $(shell laypnr -version 2>/dev/null | head -1)

# SYNTHESIS
# SYNTH_RUN OUT_DIR FILE_LIST TOP PARAMETERS
SYNTH_RUN = gatesyn --run-record $(1)/synth.run.json tools/synth.tcl $(1) $(2) $(3) "$(4)"

# LAYOUT
# LAYOUT_RUN SCRIPT LOG
LAYOUT_RUN = laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1)

# PICTURES
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit -log $(2) $(1)

# Hooks that the flow sources at the end of each stage, for the layout tool's own reports.
export HOOK_PLACE := tools/place_hook.tcl
export HOOK_FINAL := tools/final_hook.tcl

# The router's tree builder spends skew on timing unless its own -max_skew bounds it. The bound leaves room in
# the sign-off's window for port registers (300 ps about the mean arrival).
export CLOCK_TREE_SYNTHESIS_OPTIONS := -max_skew 0.15

# Hold repair in the ECO sessions pads only the ends under the margin. Without the option the repair also pads
# ends that meet it, and 28 ends under the margin at the fast corner took 3,407 buffers.
export REPAIR_TIMING_HOLD_OPTIONS := -hold_missed_only
