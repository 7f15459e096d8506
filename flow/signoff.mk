# Whole sign-off of every level

SIGNOFF_LOGS := $(BUILD)/signoff-logs
OWN_CHECKS := $(BUILD)/checks

HELP_TARGETS += signoff signoff-tile signoff-top own-checks
.PHONY: signoff signoff-tile signoff-top signoff-level own-checks own-checks-tile own-checks-level

# Build every level to GDS, then sign off the tile before the blocks, which need its verdict, one
# level at a time, while the project's own checks run on the final layouts beside them
# SIGNOFF_FLAGS=--release holds every level to the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_ALL_LOGS = $(addprefix $(SIGNOFF_LOGS)/,$(addsuffix .log,ssbic_tile $(BLOCK_LEVELS)))

signoff:
	@$(MAKE) --no-print-directory signoff-build
	@$(MAKE) --no-print-directory -j 2 --output-sync=line signoff-runs own-checks; status=$$?; \
	echo "signoff: verdicts in $(SIGNOFF_LOGS)"; grep -h '^SIGNOFF' $(SIGNOFF_ALL_LOGS); exit $$status

.PHONY: signoff-build signoff-runs
signoff-build: tile
	@for level in $(BLOCK_LEVELS); do \
	    $(MAKE) --no-print-directory top-synth top-gds top-timing TOP_LEVEL=$$level || exit 1; \
	done

signoff-runs: signoff-tile
	@for level in $(BLOCK_LEVELS); do $(MAKE) --no-print-directory signoff-level TOP_LEVEL=$$level || exit 1; done

signoff-tile: tile
	@mkdir -p $(SIGNOFF_LOGS)
	set -o pipefail; signoff run signoff/ssbic_tile.toml $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOGS)/ssbic_tile.log | \
	    grep -v '^ *note:'

# One block level, TOP_LEVEL, after the tile
signoff-top: signoff-tile
	@$(MAKE) --no-print-directory signoff-level

signoff-level: top-synth top-gds top-timing
	@mkdir -p $(SIGNOFF_LOGS)
	set -o pipefail; signoff run signoff/$(TOP_LEVEL).toml $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOGS)/$(TOP_LEVEL).log | \
	    grep -v '^ *note:'

# Run the project's own checks on the final layouts, and count their failures
# The tile's come first, then those of each block level with its tiles. A failure passes only where
# signoff/pending lists it as LEVEL/CHECK, as in CI.
own-checks:
	@failed=0; \
	$(MAKE) --no-print-directory own-checks-tile || failed=$$((failed + 1)); \
	for level in $(BLOCK_LEVELS); do \
	    $(MAKE) --no-print-directory own-checks-level TOP_LEVEL=$$level || failed=$$((failed + 1)); \
	done; \
	echo "own-checks: $$failed of $(words tile $(BLOCK_LEVELS)) levels failed"; test $$failed -eq 0

# The flat timing and clock tree checks read the final SPEF, which the GDS does not need.
# The paths are expanded a second time, because this file is read before the levels' settings.
.SECONDEXPANSION:
own-checks-tile: $$(TILE_BUILD)/final.spef
	@mkdir -p $(OWN_CHECKS); failed=0; \
	run() { echo "own-checks: $$*"; python3 .ci/own_check.py --level ssbic_tile "$$@" || failed=$$((failed + 1)); }; \
	run env CHECK_LEVEL=ssbic_tile CHECK_DATABASE=$(TILE_BUILD)/place.def CHECK_SETTINGS=flow/tile/config.mk \
	    openroad -no_init -exit scripts/check_floorplan.tcl; \
	run python3 scripts/count_slvt.py $(TILE_BUILD)/final.v; \
	run python3 scripts/count_delay_bits.py $(TILE_BUILD)/synth.v --patterns scripts/delay_registers.txt; \
	run env CHECK_LEVEL=ssbic_tile CHECK_DATABASE=$(TILE_BUILD)/final.def CHECK_SPEF=$(TILE_BUILD)/final.spef \
	    CHECK_SDC=constraints/ssbic_tile.sdc openroad -no_init -exit scripts/check_clock_tree.tcl; \
	run env SIM='$(CHECK_SIM)' python3 scripts/scan_shift_sim.py $(TILE_BUILD)/final.v --top ssbic_tile \
	    --folder $(OWN_CHECKS)/ssbic_tile/scan_shift; \
	echo "own-checks: ssbic_tile, $$failed failed"; test $$failed -eq 0

own-checks-level: $$(TILE_BUILD)/final.spef $$(TOP_BUILD)/final.spef
	@mkdir -p $(OWN_CHECKS)/$(TOP_LEVEL); failed=0; \
	run() { echo "own-checks: $$*"; python3 .ci/own_check.py --level $(TOP_LEVEL) "$$@" || failed=$$((failed + 1)); }; \
	run env CHECK_LEVEL=ssbic CHECK_DATABASE=$(TOP_BUILD)/final.def CHECK_LEFS=$(TOP_TILE_LEF) \
	    CHECK_SETTINGS=flow/top/config.mk \
	    openroad -no_init -exit scripts/check_floorplan.tcl; \
	run python3 scripts/count_slvt.py $(TOP_BUILD)/final.v; \
	run env CHECK_LEVEL=ssbic CHECK_TILE_NETLIST=$(TILE_BUILD)/final.v CHECK_TOP_NETLIST=$(TOP_BUILD)/final.v \
	    CHECK_TILE_SPEF=$(TILE_BUILD)/final.spef CHECK_TOP_SPEF=$(TOP_BUILD)/final.spef \
	    CHECK_SDC=constraints/ssbic.sdc sta -no_init -exit scripts/check_clock_tree.tcl; \
	run env CHECK_TILE_NETLIST=$(TILE_BUILD)/final.v CHECK_TOP_NETLIST=$(TOP_BUILD)/final.v \
	    CHECK_TILE_SPEF=$(TILE_BUILD)/final.spef CHECK_TOP_SPEF=$(TOP_BUILD)/final.spef \
	    CHECK_TILE_LIB='$(TILE_BUILD)/ssbic_tile_{speed}.lib' CHECK_SDC=constraints/ssbic.sdc \
	    CHECK_FOLDER=$(OWN_CHECKS)/$(TOP_LEVEL)/flat_timing sta -no_init -exit scripts/flat_timing.tcl; \
	run env SIM='$(CHECK_SIM)' python3 scripts/scan_shift_sim.py $(TOP_BUILD)/final.v $(TILE_BUILD)/final.v --top ssbic \
	    --folder $(OWN_CHECKS)/$(TOP_LEVEL)/scan_shift; \
	run env SIM='$(CHECK_SIM)' python3 scripts/xcheck.py $(TOP_RTL) --iterations $(ITERATIONS) \
	    --folder $(OWN_CHECKS)/$(TOP_LEVEL)/xcheck; \
	run env SIM='$(CHECK_SIM)' python3 scripts/xcheck.py --netlist $(TOP_BUILD)/final.v $(TILE_BUILD)/final.v \
	    --iterations $(ITERATIONS) --folder $(OWN_CHECKS)/$(TOP_LEVEL)/xcheck; \
	echo "own-checks: $(TOP_LEVEL), $$failed failed"; test $$failed -eq 0

# Counterexample traces of the tile's surviving mutants
# Reads the netlist that the mutant check of the tile's last whole sign-off wrote, builds each
# survivor's miter with the open model checker and replays each difference in the simulator
# (runs/tile-08-mutant-traces.rst). Six model checker runs go side by side, each of one thread.
HELP_TARGETS += mutant-traces
.PHONY: mutant-traces
MUTANT_CHECK := build/signoff/ssbic_tile/mutants
TRACE_JOBS ?= 6
mutant-traces:
	@test -f $(MUTANT_CHECK)/mutated.v -a -f $(MUTANT_CHECK)/mutants.csv || \
	    { echo "mutant-traces: no mutant check in $(MUTANT_CHECK); run make signoff-tile first"; exit 1; }
	env SIM='$(CHECK_SIM)' python3 scripts/mutant_traces.py --check $(MUTANT_CHECK) --out $(BUILD)/mutant-traces \
	    --jobs $(TRACE_JOBS) --cpu 900 --second-cpu 120

# Where the tile views and flat timing part (runs/top-15-view-parting.rst)
# Tabulates the tile's boundary cells and nets, runs the flat timing check with the parasitics read
# as before (CHECK_SPEF_COUPLING=reduce, which fails flat_parasitics) and as now, times every tile
# pin at SS in both modes from the views, from the earlier flat read and from the present one, and
# joins the tables into $(VIEW_PARTING)/tables. Four timer sessions run side by side.
HELP_TARGETS += view-parting
.PHONY: view-parting
VIEW_PARTING := $(BUILD)/view-parting
VIEW_PARTING_INPUTS = CHECK_TILE_NETLIST=$(TILE_BUILD)/final.v CHECK_TOP_NETLIST=$(TOP_BUILD)/final.v \
    CHECK_TILE_SPEF=$(TILE_BUILD)/final.spef CHECK_TOP_SPEF=$(TOP_BUILD)/final.spef \
    CHECK_TILE_LIB='$(TILE_BUILD)/ssbic_tile_{speed}.lib' CHECK_SDC=constraints/ssbic.sdc PLATFORM_DIR=$(PLATFORM_DIR)
view-parting: $$(TILE_BUILD)/final.spef $$(TOP_BUILD)/final.spef
	@rm -rf $(VIEW_PARTING); mkdir -p $(VIEW_PARTING)/facts
	python3 scripts/boundary_nets.py $(TILE_BUILD)/final.def $(TILE_BUILD)/final.spef --output $(VIEW_PARTING)/boundary.tsv
	grep -v '^#' $(VIEW_PARTING)/boundary.tsv | cut -f1 | sort -u | grep -v '^clk$$' > $(VIEW_PARTING)/bits.txt
	env $(VIEW_PARTING_INPUTS) CHECK_SPEF_COUPLING=reduce CHECK_FOLDER=$(VIEW_PARTING)/before CHECK_JOBS=4 \
	    sta -no_init -exit scripts/flat_timing.tcl > $(VIEW_PARTING)/before.log 2>&1; \
	    grep -E '^(PASS|FAIL)' $(VIEW_PARTING)/before.log; test -f $(VIEW_PARTING)/before/comparisons.txt
	env $(VIEW_PARTING_INPUTS) CHECK_FOLDER=$(VIEW_PARTING)/after CHECK_JOBS=4 \
	    sta -no_init -exit scripts/flat_timing.tcl > $(VIEW_PARTING)/after.log 2>&1; \
	    grep -E '^(PASS|FAIL)' $(VIEW_PARTING)/after.log; test -f $(VIEW_PARTING)/after/comparisons.txt
	@for mode in func shift; do for view in model:keep flat:reduce kept:keep; do \
	    name=$${view%%:*}; session=$$([ $$name = model ] && echo model || echo flat); \
	    echo "env $(VIEW_PARTING_INPUTS) PART_VIEW=$$session CHECK_SPEF_COUPLING=$${view##*:} PART_CORNER=SS \
	        PART_MODE=$$mode PART_BITS=$(VIEW_PARTING)/bits.txt PART_INTERNAL=$$([ $$mode = func ] && echo 40 || echo 0) \
	        PART_OUTPUT=$(VIEW_PARTING)/facts/$$name.$$mode.SS.txt sta -no_init -exit scripts/view_parting.tcl \
	        > $(VIEW_PARTING)/facts/$$name.$$mode.SS.log 2>&1 || { tail -3 $(VIEW_PARTING)/facts/$$name.$$mode.SS.log; exit 1; }"; \
	    done; done | xargs -P 4 -I{} sh -c '{}'
	python3 scripts/view_parting.py --before $(VIEW_PARTING)/before/comparisons.txt \
	    --after $(VIEW_PARTING)/after/comparisons.txt --boundary $(VIEW_PARTING)/boundary.tsv \
	    --facts $(VIEW_PARTING)/facts --output $(VIEW_PARTING)/tables

# Power by group, kind, threshold class and unit, from each level's last whole sign-off
HELP_TARGETS += power-breakdown
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(BUILD)/power
	python3 scripts/power_breakdown.py --level tile --run $(BUILD)/signoff/ssbic_tile --netlist $(TILE_BUILD)/final.v \
	    --top ssbic_tile > $(BUILD)/power/ssbic_tile.txt
	@for level in $(BLOCK_LEVELS); do \
	    echo "power breakdown of $$level"; \
	    python3 scripts/power_breakdown.py --level block --run $(BUILD)/signoff/$$level --netlist $(BUILD)/$$level/final.v \
	        --top ssbic > $(BUILD)/power/$$level.txt || exit 1; \
	done
	@echo "power-breakdown: tables in $(BUILD)/power"
