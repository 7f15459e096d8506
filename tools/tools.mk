# Tool commands

TOOLS_DIR := tools
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
TOOL_THREADS ?= 8

# Versions, for the content stamps
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null | grep -m1 '^$(SYNTH_TOOL) ')
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) --version 2>/dev/null | grep -m1 '^$(LAYOUT_TOOL) ')

# Synthesis
# $(call synthesize,LOG) runs tools/synth.tcl on the SYNTH_* variables of the environment:
# SYNTH_TOP, SYNTH_SOURCES, SYNTH_SDC, SYNTH_LIBS, SYNTH_LEFS, SYNTH_DONT_USE, SYNTH_NETLIST and
# SYNTH_REPORTS, for a level with hardened blocks SYNTH_BLACKBOXES and SYNTH_BLOCK_LIBERTY, and
# SYNTH_DEFINES for the project's defines.
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
synthesize = SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1) 2>&1

# Layout
# $(call layout,SCRIPT,LOG) runs one layout script in a session of its own.
layout = $(LAYOUT_TOOL) -no_init -no_splash -threads $(TOOL_THREADS) -exit $(1) > $(2) 2>&1

# Options that only this layout tool knows, passed to the flow's commands by the environment
# Bound the tree's skew, so that it spends none on timing and the port registers stay at one latency.
export LAYOUT_CTS_OPTIONS := -max_skew 25

# Settings that only this layout tool knows, sourced by every layout session after its constraints
export LAYOUT_SESSION_HOOK := $(TOOLS_DIR)/hooks/session.tcl

-include tools/verify.mk
