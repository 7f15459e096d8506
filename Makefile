# Lomnice-SSBIC build

.DEFAULT_GOAL := help
SHELL := /bin/bash
BUILD ?= $(or $(BUILD_ROOT),build)

# Redo a stage only when the content of its inputs changes
# $(call stamp,FILE,INPUTS,WORDS) rewrites FILE only when the sums of INPUTS or the WORDS differ,
# so that a target which depends on FILE is rebuilt on content, not on dates.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(basename $(1))) changed"; fi
endef

.PHONY: help FORCE
FORCE:

# Block levels: the four-iteration block and the two-iteration derivative, of one top module
BLOCK_LEVELS := ssbic ssbic_i2

include tools/tools.mk
-include flow/*.mk

help:
	@echo "targets: $(sort $(HELP_TARGETS))"
