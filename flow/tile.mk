# Tile flow (ssbic_tile)

include flow/tile/config.mk
TILE_ROUTE_LAYERS := $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
TILE_CLOCK_LAYERS := $(TILE_MIN_CLOCK_LAYER)-$(MAX_ROUTING_LAYER)

TILE := ssbic_tile
TILE_BUILD := $(BUILD)/$(TILE)
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_LOGS := $(TILE_BUILD)/logs
TILE_SDC := constraints/$(TILE).sdc

# RTL of the tile
# The files of every module that the tile's hierarchy reaches, found by following instances from
# rtl/ssbic_tile.sv, so that edits of modules of the top alone do not redo the tile.
TILE_RTL := $(shell modules=$(TILE); files=; \
    while [ -n "$$modules" ]; do found=; \
        for module in $$modules; do file=rtl/$$module.sv; \
            case " $$files " in (*" $$file "*) continue;; esac; \
            [ -f $$file ] || continue; files="$$files $$file"; \
            found="$$found $$(grep -oE '^\s*ssbic_\w+' $$file | tr -d ' ')"; \
        done; modules=$$found; \
    done; echo $$files)

# Stage inputs
TILE_SYNTH_INPUTS = $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) $(ASAP7_LIBS_SS)
TILE_SYNTH_WORDS = $(SYNTH_VERSION) $(ASAP7_DONT_USE) $(TILE_LEAK_PRICE)
TILE_COMMON = flow/tile/open.tcl flow/tile/config.mk $(TILE_SDC)
TILE_LAYOUT_WORDS = $(LAYOUT_VERSION) $(LAYOUT_CTS_OPTIONS)

TILE_LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TILE_BUILD=$(TILE_BUILD) TILE_SDC=$(TILE_SDC) \
    TILE_LEFS="$(ASAP7_LEFS)" TILE_LIBS_SLOW="$(ASAP7_LIBS_SS)" TILE_LIBS_FAST="$(ASAP7_LIBS_FF)" \
    TILE_LIBS_TYPICAL="$(ASAP7_LIBS_TT)" TILE_DONT_USE="$(ASAP7_DONT_USE)" \
    TILE_SIDE=$(TILE_SIDE) TILE_MARGIN=$(TILE_MARGIN) TILE_TAP_DISTANCE=$(TILE_TAP_DISTANCE) \
    TILE_STRAP_WIDTH=$(TILE_STRAP_WIDTH) TILE_STRAP_SPACING=$(TILE_STRAP_SPACING) \
    TILE_STRAP_PITCH=$(TILE_STRAP_PITCH) TILE_CHAINS=$(TILE_CHAINS) TILE_CHAIN_MAX=$(TILE_CHAIN_MAX) \
    TILE_PLACE_DENSITY=$(TILE_PLACE_DENSITY) TILE_MAX_FANOUT=$(TILE_MAX_FANOUT) TILE_PORT_BUFFER=$(TILE_PORT_BUFFER) \
    TILE_CTS_BUFFERS="$(TILE_CTS_BUFFERS)" TILE_CTS_CLUSTER=$(TILE_CTS_CLUSTER) \
    TILE_CLOCK_DELAY_BUFFERS="$(TILE_CLOCK_DELAY_BUFFERS)" \
    TILE_ROUTE_LAYERS=$(TILE_ROUTE_LAYERS) TILE_CLOCK_LAYERS=$(TILE_CLOCK_LAYERS) \
    TILE_RECOVERY_MARGIN=$(TILE_RECOVERY_MARGIN) TILE_SPARE_GRID=$(TILE_SPARE_GRID) TILE_FILL_CELLS="$(TILE_FILL_CELLS)"

HELP_TARGETS += tile tile-synth tile-floorplan tile-spares tile-place tile-cts tile-route tile-eco tile-final tile-timing tile-gds \
    tile-views tile-clean tile-script
.PHONY: tile tile-synth tile-floorplan tile-spares tile-place tile-cts tile-route tile-eco tile-final tile-timing tile-gds tile-views \
    tile-clean tile-script

tile: tile-gds tile-views tile-timing
tile-synth: $(TILE_BUILD)/synth.v
tile-floorplan: $(TILE_BUILD)/floorplan.odb
tile-spares: $(TILE_BUILD)/spares.odb
tile-place: $(TILE_BUILD)/place.odb
tile-cts: $(TILE_BUILD)/cts.odb
tile-route: $(TILE_BUILD)/route.odb
tile-eco: $(TILE_BUILD)/eco.odb
tile-final: $(TILE_BUILD)/final.odb
tile-timing: $(TILE_LOGS)/timing_final.log
tile-gds: $(TILE_BUILD)/final.gds
tile-views: $(TILE_BUILD)/ssbic_tile.lef $(foreach corner,slow typical fast,$(TILE_BUILD)/ssbic_tile_$(corner).lib)

# Synthesis
$(TILE_STAMPS)/synth.sum: FORCE
	@test -n "$(TILE_RTL)" || { echo "no tile RTL in rtl/"; exit 1; }
	$(call stamp,$@,$(TILE_SYNTH_INPUTS),$(TILE_SYNTH_WORDS))

$(TILE_BUILD)/synth.v: $(TILE_STAMPS)/synth.sum
	@mkdir -p $(TILE_LOGS)
	@echo "synthesis of $(TILE): log in $(TILE_LOGS)/synth.log"
	@SYNTH_TOP=$(TILE) SYNTH_SOURCES="$(abspath $(TILE_RTL))" SYNTH_SDC=$(abspath $(TILE_SDC)) \
	SYNTH_LIBS="$(ASAP7_LIBS_SS)" SYNTH_LEFS="$(ASAP7_LEFS)" SYNTH_DONT_USE="$(ASAP7_DONT_USE)" \
	SYNTH_LEAK_PRICE=$(TILE_LEAK_PRICE) SYNTH_NETLIST=$(abspath $@.part) \
	SYNTH_REPORTS=$(abspath $(TILE_BUILD)/synth) \
	$(call synthesize,$(TILE_LOGS)/synth.log) || { tail -20 $(TILE_LOGS)/synth.log; exit 1; }
	@mv $@.part $@
	@grep -E '^(cells|registers|area|worst slack)' $(TILE_BUILD)/synth/results.txt
	$(call stamp_done,$<)

# Layout stages
# $(call tile_stage,NAME,INPUT DATABASE,SCRIPTS)
# The input database is an order-only prerequisite: it is brought up to date first, and its
# content, not its date, decides through the stamp.
define tile_stage
$(TILE_STAMPS)/$(1).sum: FORCE | $(2)
	$$(call stamp,$$@,$(2) $(3) $(TILE_COMMON),$(TILE_LAYOUT_WORDS))

$(TILE_BUILD)/$(1).odb: $(TILE_STAMPS)/$(1).sum
	@mkdir -p $(TILE_LOGS) $(TILE_BUILD)/reports
	@echo "$(1) of $(TILE): log in $(TILE_LOGS)/$(1).log"
	@rm -f $$@
	@env $(TILE_LAYOUT_ENV) $$(call layout,flow/tile/$(1).tcl,$(TILE_LOGS)/$(1).log) || \
	    { tail -30 $(TILE_LOGS)/$(1).log; exit 1; }
	@test -f $$@ || { echo "$(1) wrote no database"; exit 1; }
	@grep -h '^tile ' $(TILE_LOGS)/$(1).log || true
	$$(call stamp_done,$$<)
endef

$(eval $(call tile_stage,floorplan,$(TILE_BUILD)/synth.v,flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/pdn.tcl flow/scripts/scan_swap.tcl))
$(eval $(call tile_stage,spares,$(TILE_BUILD)/floorplan.odb,flow/tile/spares.tcl flow/scripts/spare_cells.tcl))
$(eval $(call tile_stage,place,$(TILE_BUILD)/spares.odb,flow/tile/place.tcl flow/scripts/scan_stitch.tcl))
$(eval $(call tile_stage,cts,$(TILE_BUILD)/place.odb,flow/tile/cts.tcl))
$(eval $(call tile_stage,route,$(TILE_BUILD)/cts.odb,flow/tile/route.tcl))
$(eval $(call tile_stage,eco,$(TILE_BUILD)/route.odb,$(TILE_BUILD)/route.spef $(TILE_LOGS)/timing_route.log flow/tile/eco.tcl flow/scripts/eco_repair.tcl flow/scripts/threshold_recovery.tcl flow/scripts/extraction.tcl))
$(eval $(call tile_stage,final,$(TILE_BUILD)/eco.odb,flow/tile/final.tcl flow/scripts/extraction.tcl flow/scripts/final_figures.tcl))

# Extraction of the routed and the final layout, from the DEF
# $(call extraction,BUILD,LEFS,STAGE)
define extraction
	@echo "extraction of $(1)/$(3).def: log in $(1)/logs/extraction_$(3).log"
	@env PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_LEFS="$(2)" EXTRACT_DEF=$(1)/$(3).def EXTRACT_SPEF=$(1)/$(3).spef.part \
	    openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit flow/scripts/extract_def.tcl \
	    > $(1)/logs/extraction_$(3).log 2>&1 || { tail -20 $(1)/logs/extraction_$(3).log; exit 1; }
	@mv $(1)/$(3).spef.part $(1)/$(3).spef
endef

$(TILE_STAMPS)/extraction_route.sum: FORCE | $(TILE_BUILD)/route.odb
	$(call stamp,$@,$(TILE_BUILD)/route.def flow/scripts/extract_def.tcl flow/scripts/extraction.tcl,)

$(TILE_BUILD)/route.spef: $(TILE_STAMPS)/extraction_route.sum
	$(call extraction,$(TILE_BUILD),$(ASAP7_LEFS),route)
	$(call stamp_done,$<)

$(TILE_STAMPS)/eco.sum: | $(TILE_BUILD)/route.spef

$(TILE_STAMPS)/extraction.sum: FORCE | $(TILE_BUILD)/final.odb
	$(call stamp,$@,$(TILE_BUILD)/final.def flow/scripts/extract_def.tcl flow/scripts/extraction.tcl,)

$(TILE_BUILD)/final.spef: $(TILE_STAMPS)/extraction.sum
	$(call extraction,$(TILE_BUILD),$(ASAP7_LEFS),final)
	$(call stamp_done,$<)

# Timing of the routed and the final layout
# Each corner and mode is timed in a session of its own, in parallel, as sign-off times them.
# $(call stage_timing,LABEL,BUILD,STAGE,LEFS,SDC,SLOW LIBS,TYPICAL LIBS,FAST LIBS) reads STAGE.def and
# STAGE.spef, and writes one line a corner and mode to logs/timing_STAGE.log.
TIMING_SESSIONS := SS:func SS:shift TT:func TT:shift FF:func FF:shift

define stage_timing
	@echo "timing of $(2)/$(3).def: log in $(2)/logs/timing_$(3).log"
	@mkdir -p $(2)/logs/timing_$(3)
	@echo $(TIMING_SESSIONS) | tr ' ' '\n' | xargs -P $(TOOL_THREADS) -I{} sh -c \
	    'session={}; corner=$${session%:*}; mode=$${session#*:}; \
	    env TIMING_LABEL="$(1) $(3)" TIMING_CORNER=$$corner TIMING_MODE=$$mode TIMING_LEFS="$(4)" \
	    TIMING_DEF=$(2)/$(3).def TIMING_SPEF=$(2)/$(3).spef TIMING_SDC=$(5) \
	    TIMING_REPORTS=$(2)/reports/timing_$(3) TIMING_LIBS_SS="$(6)" TIMING_LIBS_TT="$(7)" TIMING_LIBS_FF="$(8)" \
	    openroad -no_init -no_splash -threads 1 -exit flow/scripts/final_timing.tcl \
	    > $(2)/logs/timing_$(3)/$$corner.$$mode.log 2>&1'
	@rm -f $(2)/logs/timing_$(3).log; for session in $(TIMING_SESSIONS); do \
	    log=$(2)/logs/timing_$(3)/$${session%:*}.$${session#*:}.log; \
	    grep -h "^$(1) $(3) timing " $$log >> $(2)/logs/timing_$(3).log || \
	        { tail -5 $$log; echo "timing: no figures in $$log"; exit 1; }; \
	done
	@cat $(2)/logs/timing_$(3).log
endef

$(TILE_STAMPS)/timing_route.sum: FORCE | $(TILE_BUILD)/route.spef
	$(call stamp,$@,$(TILE_BUILD)/route.def $(TILE_BUILD)/route.spef flow/scripts/final_timing.tcl $(TILE_SDC),)

$(TILE_LOGS)/timing_route.log: $(TILE_STAMPS)/timing_route.sum
	$(call stage_timing,tile,$(TILE_BUILD),route,$(ASAP7_LEFS),$(TILE_SDC),$(ASAP7_LIBS_SS),$(ASAP7_LIBS_TT),$(ASAP7_LIBS_FF))
	$(call stamp_done,$<)

$(TILE_STAMPS)/eco.sum: | $(TILE_LOGS)/timing_route.log

$(TILE_STAMPS)/timing_final.sum: FORCE | $(TILE_BUILD)/final.spef
	$(call stamp,$@,$(TILE_BUILD)/final.def $(TILE_BUILD)/final.spef flow/scripts/final_timing.tcl $(TILE_SDC),)

$(TILE_LOGS)/timing_final.log: $(TILE_STAMPS)/timing_final.sum
	$(call stage_timing,tile,$(TILE_BUILD),final,$(ASAP7_LEFS),$(TILE_SDC),$(ASAP7_LIBS_SS),$(ASAP7_LIBS_TT),$(ASAP7_LIBS_FF))
	$(call stamp_done,$<)

# GDS
# The stream merge reads the cells' LEFs relative to the DEF, so the technology file is made for
# the build folder.
$(TILE_STAMPS)/gds.sum: FORCE | $(TILE_BUILD)/final.odb
	$(call stamp,$@,$(TILE_BUILD)/final.def $(ASAP7_GDS) $(ASAP7_LEFS),)

$(TILE_BUILD)/final.gds: $(TILE_STAMPS)/gds.sum
	@echo "GDS of $(TILE): log in $(TILE_LOGS)/gds.log"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(TILE_BUILD)/klayout.lyt --lef-files $(ASAP7_LEFS) --reference-dir $(TILE_BUILD) \
	    > $(TILE_LOGS)/gds.log 2>&1
	@klayout -zz -rd design_name=$(TILE) -rd in_def=$(TILE_BUILD)/final.def -rd in_files="$(ASAP7_GDS)" \
	    -rd seal_file="" -rd out_file=$(TILE_BUILD)/final.part.gds -rd tech_file=$(TILE_BUILD)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(TILE_LOGS)/gds.log 2>&1 || { tail -20 $(TILE_LOGS)/gds.log; exit 1; }
	@mv $(TILE_BUILD)/final.part.gds $@
	@grep -E "ERROR|All LEF cells" $(TILE_LOGS)/gds.log || true
	$(call stamp_done,$<)

# Views
# Each corner's timing view is written in a session that loads that corner alone. The abstract and
# each corner have a stamp of their own.
$(addprefix $(TILE_STAMPS)/,abstract.sum views_slow.sum views_typical.sum views_fast.sum): FORCE | $(TILE_BUILD)/final.spef
	$(call stamp,$@,$(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef flow/tile/views.tcl flow/tile/abstract.tcl $(TILE_COMMON),$(TILE_LAYOUT_WORDS))

$(TILE_BUILD)/ssbic_tile.lef: $(TILE_STAMPS)/abstract.sum
	@env $(TILE_LAYOUT_ENV) $(call layout,flow/tile/abstract.tcl,$(TILE_LOGS)/abstract.log) || \
	    { tail -20 $(TILE_LOGS)/abstract.log; exit 1; }
	@grep -h '^tile ' $(TILE_LOGS)/abstract.log
	$(call stamp_done,$<)

$(TILE_BUILD)/ssbic_tile_%.lib: $(TILE_STAMPS)/views_%.sum
	@env $(TILE_LAYOUT_ENV) TILE_CORNERS=$* $(call layout,flow/tile/views.tcl,$(TILE_LOGS)/views_$*.log) || \
	    { tail -20 $(TILE_LOGS)/views_$*.log; exit 1; }
	@grep -h '^tile ' $(TILE_LOGS)/views_$*.log
	$(call stamp_done,$<)

tile-clean:
	rm -rf $(TILE_BUILD)

# Run a script of your own in a session with the tile's settings
# make tile-script SCRIPT=file.tcl LOG=file.log
tile-script:
	@test -n "$(SCRIPT)" || { echo "give SCRIPT=file.tcl"; exit 1; }
	env $(TILE_LAYOUT_ENV) $(call layout,$(SCRIPT),$(or $(LOG),$(TILE_LOGS)/script.log))
