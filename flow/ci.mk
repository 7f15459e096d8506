# Continuous integration

CI_BUILD := $(BUILD)/ci
CI_RESULTS := $(CI_BUILD)/results
CI_SIGNOFF := $(CI_BUILD)/signoff
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage

# Threads
# Five parts run at once, the sign-off runs and layouts at 3 threads each and the small parts at 1
# or 2 (equivalence), so that CI never takes more than 15.
CI_JOBS := 5
CI_THREADS := 3

CI_BLOCK_PARTS := function flow figures early equiv floorplan slvt
CI_PARTS := function-ssbic_tile flow-ssbic_tile figures-ssbic_tile early-ssbic_tile equiv-ssbic_tile \
    floorplan-ssbic_tile slvt-ssbic_tile delay-bits \
    $(foreach level,$(BLOCK_LEVELS),$(addsuffix -$(level),$(CI_BLOCK_PARTS)))

# $(call ci_start,PART) and $(call ci_pass,PART) record a part's start and its pass with its time
ci_start = mkdir -p $(CI_RESULTS) && date +%s > $(CI_RESULTS)/$(1).start && echo "ci: $(1) started"
ci_pass = echo $$(( $$(date +%s) - $$(cat $(CI_RESULTS)/$(1).start) )) > $(CI_RESULTS)/$(1).pass && \
    echo "ci: $(1) passed in $$(cat $(CI_RESULTS)/$(1).pass) s"

HELP_TARGETS += ci check-tools
.PHONY: ci check-tools $(addprefix ci-,$(CI_PARTS))

# Run every part and count them
# The sign-off configurations read the layouts under build/, so the build link must lead to BUILD.
ci: check-tools
	@test "$$(realpath build)" = "$$(realpath $(BUILD))" || \
	    { echo "ci: build/ must be a link to $(BUILD), where the sign-off configurations find the layouts"; exit 1; }
	@rm -rf $(CI_RESULTS) && mkdir -p $(CI_RESULTS) && date +%s > $(CI_RESULTS)/start
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=line TOOL_THREADS=$(CI_THREADS) \
	    $(addprefix ci-,$(CI_PARTS)) || true
	@echo; echo "ci: parts and their times"; passed=0; failed=0; \
	for part in $(CI_PARTS); do \
	    if [ -f $(CI_RESULTS)/$$part.pass ]; then \
	        passed=$$((passed + 1)); printf 'PASS  %-22s %6s s\n' $$part "$$(cat $(CI_RESULTS)/$$part.pass)"; \
	    elif [ -f $(CI_RESULTS)/$$part.start ]; then \
	        failed=$$((failed + 1)); printf 'FAIL  %-22s see its lines above\n' $$part; \
	    else \
	        failed=$$((failed + 1)); printf 'FAIL  %-22s not run, because a part that it needs failed\n' $$part; \
	    fi; \
	done; \
	echo "ci: $$(( $$(date +%s) - $$(cat $(CI_RESULTS)/start) )) s in all"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Check the tools and the kit
check-tools:
	@for tool in bash python3 sha256sum realpath timeout git openroad yosys verilator signoff \
	    $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL); do \
	    command -v $$tool > /dev/null || { echo "check-tools: $$tool is not installed"; exit 1; }; \
	done
	@for file in $(ASAP7_LEFS) $(ASAP7_LIBS_SS) $(ASAP7_LIBS_FF) $(ASAP7_LIBS_TT) $(PLATFORM_DIR)/setRC.tcl; do \
	    test -f $$file || { echo "check-tools: the kit lacks $$file"; exit 1; }; \
	done
	@test -n "$(SYNTH_VERSION)" -a -n "$(LAYOUT_VERSION)" -a -n "$(EQUIV_VERSION)" || \
	    { echo "check-tools: a tool gives no version"; exit 1; }
	@echo "check-tools: synthesis $(SYNTH_VERSION), layout $(LAYOUT_VERSION), equivalence $(EQUIV_VERSION)"
	@echo "check-tools: $$(signoff --version 2>&1 | head -1), $$(openroad -version 2>&1 | head -1), kit in $(PLATFORM_DIR)"

# Sign-off of the function
$(addprefix ci-function-,ssbic_tile $(BLOCK_LEVELS)): ci-function-%:
	@$(call ci_start,function-$*)
	signoff run signoff/$*.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_THREADS) --out $(CI_SIGNOFF)/$*
	@$(call ci_pass,function-$*)

# Tile flow through routing, and its views for the top
ci-flow-ssbic_tile:
	@$(call ci_start,flow-ssbic_tile)
	$(MAKE) --no-print-directory -j 1 tile-synth tile-floorplan tile-place tile-cts tile-route tile-eco tile-final \
	    tile-timing tile-views
	@$(call ci_pass,flow-ssbic_tile)

# Flow of each block level through routing
$(addprefix ci-flow-,$(BLOCK_LEVELS)): ci-flow-%: ci-flow-ssbic_tile
	@$(call ci_start,flow-$*)
	$(MAKE) --no-print-directory -j 1 TOP_LEVEL=$* top-synth top-floorplan top-place top-cts top-groute top-route \
	    top-eco top-final top-timing
	@$(call ci_pass,flow-$*)

# Flow figures
ci-figures-ssbic_tile: ci-flow-ssbic_tile
	@$(call ci_start,figures-ssbic_tile)
	python3 .ci/flow_figures.py --level ssbic_tile --log $(TILE_LOGS)/final.log --prefix 'tile final:' \
	    --timing $(TILE_LOGS)/timing_final.log --drc $(TILE_BUILD)/reports/eco_drc.rpt
	@$(call ci_pass,figures-ssbic_tile)

$(addprefix ci-figures-,$(BLOCK_LEVELS)): ci-figures-%: ci-flow-%
	@$(call ci_start,figures-$*)
	python3 .ci/flow_figures.py --level $* --log $(BUILD)/$*/logs/final.log --prefix 'top final:' \
	    --timing $(BUILD)/$*/logs/timing_final.log --drc $(BUILD)/$*/reports/eco_drc.rpt
	@$(call ci_pass,figures-$*)

# Early sign-off on the placed layouts
ci-early-ssbic_tile: ci-flow-ssbic_tile
	@$(call ci_start,early-ssbic_tile)
	signoff run signoff/ssbic_tile.toml --early $(TILE_BUILD)/place.def -j 1 --out $(CI_SIGNOFF)/ssbic_tile.early
	@$(call ci_pass,early-ssbic_tile)

$(addprefix ci-early-,$(BLOCK_LEVELS)): ci-early-%: ci-flow-%
	@$(call ci_start,early-$*)
	signoff run signoff/$*.toml --early $(BUILD)/$*/place.def -j 1 --out $(CI_SIGNOFF)/$*.early
	@$(call ci_pass,early-$*)

# Equivalence of the last netlists with the RTL
ci-equiv-ssbic_tile: ci-flow-ssbic_tile
	@$(call ci_start,equiv-ssbic_tile)
	$(call equivalence,ssbic_tile,$(TILE_BUILD)/final.v,$(TILE_RTL),$(CI_BUILD)/equiv/ssbic_tile)
	@$(call ci_pass,equiv-ssbic_tile)

$(addprefix ci-equiv-,$(BLOCK_LEVELS)): ci-equiv-%: ci-flow-%
	@$(call ci_start,equiv-$*)
	$(call equivalence,ssbic,$(BUILD)/$*/final.v,$(TOP_RTL),$(CI_BUILD)/equiv/$*,ssbic_tile,\
	    SSBIC_ITERATIONS=$(call level_iterations,$*))
	@$(call ci_pass,equiv-$*)

# Project checks on the layouts
# A failure that signoff/pending lists under LEVEL/CHECK lets the part pass.
CI_OWN_CHECK = python3 .ci/own_check.py --level

ci-floorplan-ssbic_tile: ci-flow-ssbic_tile
	@$(call ci_start,floorplan-ssbic_tile)
	CHECK_LEVEL=ssbic_tile CHECK_DATABASE=$(TILE_BUILD)/place.def CHECK_SETTINGS=flow/tile/config.mk \
	    $(CI_OWN_CHECK) ssbic_tile openroad -no_init -threads 1 -exit scripts/check_floorplan.tcl
	@$(call ci_pass,floorplan-ssbic_tile)

$(addprefix ci-floorplan-,$(BLOCK_LEVELS)): ci-floorplan-%: ci-flow-%
	@$(call ci_start,floorplan-$*)
	CHECK_LEVEL=ssbic CHECK_DATABASE=$(BUILD)/$*/place.def CHECK_LEFS=$(TOP_TILE_LEF) \
	    CHECK_SETTINGS=flow/top/config.mk $(CI_OWN_CHECK) $* openroad -no_init -threads 1 -exit scripts/check_floorplan.tcl
	@$(call ci_pass,floorplan-$*)

ci-slvt-ssbic_tile: ci-flow-ssbic_tile
	@$(call ci_start,slvt-ssbic_tile)
	$(CI_OWN_CHECK) ssbic_tile python3 scripts/count_slvt.py $(TILE_BUILD)/final.v
	@$(call ci_pass,slvt-ssbic_tile)

$(addprefix ci-slvt-,$(BLOCK_LEVELS)): ci-slvt-%: ci-flow-%
	@$(call ci_start,slvt-$*)
	$(CI_OWN_CHECK) $* python3 scripts/count_slvt.py $(BUILD)/$*/final.v
	@$(call ci_pass,slvt-$*)

ci-delay-bits: ci-flow-ssbic_tile
	@$(call ci_start,delay-bits)
	$(CI_OWN_CHECK) ssbic_tile python3 scripts/count_delay_bits.py $(TILE_BUILD)/final.v --patterns scripts/delay_registers.txt
	@$(call ci_pass,delay-bits)
