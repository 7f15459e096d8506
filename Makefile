# Lomnice-SSBIC build

.DEFAULT_GOAL := help
SHELL := /bin/bash
BUILD ?= $(or $(BUILD_ROOT),build)

# Redo a stage only when the content of its inputs changes
# $(call stamp,FILE,INPUTS,WORDS) writes the sum of INPUTS and WORDS to FILE, with a new date, unless
# FILE.done holds that sum already, so that a target which depends on FILE is rebuilt on content, not
# on dates. The target's recipe ends with $(call stamp_done,$<), which copies FILE to FILE.done.
# A stage that was killed or failed leaves no record of its sum, so the next make redoes it even where
# it left an output newer than FILE. A stamp serves one recipe, because the first of several to finish
# would record the sum for all of them.
define stamp
	@mkdir -p $(dir $(1))
	@set -o pipefail; { sha256sum $(2) && echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1).done; then rm -f $(1).new; \
	elif cmp -s $(1).new $(1); then mv $(1).new $(1); echo "$(notdir $(basename $(1))) has no finished run on these inputs"; \
	else mv $(1).new $(1); echo "inputs of $(notdir $(basename $(1))) changed"; fi
endef
stamp_done = @cp $(1) $(1).done

.PHONY: help FORCE
FORCE:

# Block levels: the four-iteration block and the two-iteration derivative, of one top module
BLOCK_LEVELS := ssbic ssbic_i2

include tools/tools.mk
-include flow/*.mk

help:
	@echo "targets: $(sort $(HELP_TARGETS))"
