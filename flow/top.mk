# Top flow (ssbic)

include flow/top/config.mk

# Level
# TOP_LEVEL names the design file, build folder, views and sign-off configuration: ssbic, or the
# derivative ssbic_i2 of the same top module. Its design file's SSBIC_ITERATIONS (4 where it sets
# none) gives the iteration count, which synthesis takes as the same define. ITERATIONS=N on the
# command line builds another count under the level's folder, for the outline check.
TOP_LEVEL ?= ssbic
TOP := ssbic
level_iterations = $(shell python3 -c 'import json, sys; \
    print(json.load(open(sys.argv[1])).get("defines", {}).get("SSBIC_ITERATIONS", 4))' designs/$(1).json)
TOP_DESIGN_ITERATIONS := $(call level_iterations,$(TOP_LEVEL))
ITERATIONS ?= $(TOP_DESIGN_ITERATIONS)
-include flow/top/$(TOP_LEVEL).mk
TOP_BUILD := $(BUILD)/$(TOP_LEVEL)$(if $(filter $(TOP_DESIGN_ITERATIONS),$(ITERATIONS)),,/iterations_$(ITERATIONS))
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_LOGS := $(TOP_BUILD)/logs
TOP_SDC := constraints/$(TOP).sdc

# RTL of the top, with the tile as a black box
TOP_TILE_RTL ?= rtl/ssbic_tile.sv
TOP_RTL ?= $(sort $(wildcard rtl/ssbic*.sv) $(TOP_TILE_RTL))
TOP_HEADERS := $(wildcard rtl/*.svh)

# Views of the hardened tile, from the tile flow
TOP_TILE_LEF ?= $(BUILD)/ssbic_tile/ssbic_tile.lef
TOP_TILE_LIB_SLOW ?= $(wildcard $(BUILD)/ssbic_tile/ssbic_tile_slow.lib)
TOP_TILE_LIB_FAST ?= $(wildcard $(BUILD)/ssbic_tile/ssbic_tile_fast.lib)
TOP_TILE_GDS ?= $(wildcard $(BUILD)/ssbic_tile/final.gds)

# The tile's pin to flop latency at the slow corner, the mean over its registers from its final stage
TOP_TILE_LATENCY = $(shell sed -n 's/^tile final: all registers .* mean \([0-9.]*\),.*/\1/p' \
    $(BUILD)/ssbic_tile/logs/final.log 2>/dev/null)

# Stage inputs
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_HEADERS) $(TOP_SDC) $(SYNTH_SCRIPT) $(ASAP7_LIBS_SS) $(TOP_TILE_LIB_SLOW)
TOP_SYNTH_WORDS = $(SYNTH_VERSION) $(TOP_DONT_USE) $(TOP_LEAK_PRICE) $(ITERATIONS)
TOP_COMMON = flow/top/open.tcl flow/top/config.mk $(wildcard flow/top/$(TOP_LEVEL).mk) $(TOP_SDC) $(TOP_TILE_LEF) $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST)
TOP_LAYOUT_WORDS = $(LAYOUT_VERSION) $(LAYOUT_CTS_OPTIONS) $(ITERATIONS) $(TOP_TILE_LATENCY) $(TOP_SPARE_HEIGHT) $(TOP_LEAST_HEIGHT) \
    $(TOP_SPARE_MIX) $(TOP_SPARE_STRIP) $(TOP_SPARE_ROW)

TOP_LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) \
    TOP_LEFS="$(ASAP7_LEFS) $(TOP_TILE_LEF)" \
    TOP_LIBS_SLOW="$(ASAP7_LIBS_SS) $(TOP_TILE_LIB_SLOW)" TOP_LIBS_FAST="$(ASAP7_LIBS_FF) $(TOP_TILE_LIB_FAST)" \
    TOP_DONT_USE="$(TOP_DONT_USE)" TOP_TAP_DISTANCE=$(TOP_TAP_DISTANCE) \
    TOP_HALO_X=$(TOP_HALO_X) TOP_HALO_Y=$(TOP_HALO_Y) TOP_SPARE_HEIGHT=$(TOP_SPARE_HEIGHT) TOP_LEAST_HEIGHT=$(TOP_LEAST_HEIGHT) TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
    TOP_MAX_FANOUT=$(TOP_MAX_FANOUT) TOP_TREE_BUFFER=$(TOP_TREE_BUFFER) TOP_DELAY_BUFFER=$(TOP_DELAY_BUFFER) \
    TOP_CTS_BUFFERS="$(TOP_CTS_BUFFERS)" TOP_CTS_CLUSTER=$(TOP_CTS_CLUSTER) TOP_TILE_LATENCY=$(TOP_TILE_LATENCY) \
    TOP_ROUTE_LAYERS=$(TOP_ROUTE_LAYERS) TOP_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
    TOP_CORE_CHAINS=$(TOP_CORE_CHAINS) TOP_RING_CHAINS=$(TOP_RING_CHAINS) \
    TOP_CHAIN_MAX=$(TOP_CHAIN_MAX) TOP_LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT) TOP_RECOVERY_MARGIN=$(TOP_RECOVERY_MARGIN) TOP_SPARE_STRIP=$(TOP_SPARE_STRIP) \
    TOP_SPARE_MIX=$(TOP_SPARE_MIX) TOP_SPARE_ROW=$(TOP_SPARE_ROW) TOP_FILL_CELLS="$(TOP_FILL_CELLS)"

HELP_TARGETS += top-synth top-floorplan top-spares top-place top-cts top-groute top-route top-eco top-final top-timing top-gds \
    top-outlines top-clean top-script
.PHONY: top-synth top-floorplan top-spares top-place top-cts top-groute top-route top-eco top-final top-timing top-gds \
    top-outlines top-clean

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-spares: $(TOP_BUILD)/spares.odb
top-place: $(TOP_BUILD)/place.odb
top-cts: $(TOP_BUILD)/cts.odb
top-groute: $(TOP_BUILD)/groute.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.odb
top-timing: $(TOP_LOGS)/timing_final.log
top-gds: $(TOP_BUILD)/final.gds

# Synthesis
$(TOP_STAMPS)/synth.sum: FORCE
	@test -f $(TOP_TILE_RTL) || { echo "no tile RTL at $(TOP_TILE_RTL)"; exit 1; }
	$(call stamp,$@,$(TOP_SYNTH_INPUTS),$(TOP_SYNTH_WORDS))

$(TOP_BUILD)/synth.v: $(TOP_STAMPS)/synth.sum
	@mkdir -p $(TOP_LOGS)
	@echo "synthesis of $(TOP_LEVEL) at ITERATIONS=$(ITERATIONS): log in $(TOP_LOGS)/synth.log"
	SYNTH_TOP=$(TOP) SYNTH_DEFINES=SSBIC_ITERATIONS=$(ITERATIONS) SYNTH_BLACKBOXES=ssbic_tile \
	SYNTH_SOURCES="$(abspath $(TOP_RTL))" SYNTH_SDC=$(abspath $(TOP_SDC)) \
	SYNTH_LIBS="$(ASAP7_LIBS_SS)" SYNTH_LEFS="$(ASAP7_LEFS)" \
	SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_BLOCK_LIBERTY="$(abspath $(TOP_TILE_LIB_SLOW))" \
	SYNTH_LEAK_PRICE=$(TOP_LEAK_PRICE) SYNTH_NETLIST=$(abspath $@.part) \
	SYNTH_REPORTS=$(abspath $(TOP_BUILD)/synth) \
	$(call synthesize,$(TOP_LOGS)/synth.log) || { tail -20 $(TOP_LOGS)/synth.log; exit 1; }
	@mv $@.part $@
	@grep -E '^(cells|registers|area|worst slack)' $(TOP_BUILD)/synth/results.txt
	$(call stamp_done,$<)

# Layout stages
# $(call top_stage,NAME,INPUT DATABASE,SCRIPTS)
# The settings are expanded when a stage runs, not when this is read, because the tile's views and
# latency exist only once the tile flow has run in the same make.
define top_stage
$(TOP_STAMPS)/$(1).sum: FORCE | $(2)
	$$(call stamp,$$@,$(2) $(3) $$(TOP_COMMON),$$(TOP_LAYOUT_WORDS))

$(TOP_BUILD)/$(1).odb: $(TOP_STAMPS)/$(1).sum
	@mkdir -p $(TOP_LOGS) $(TOP_BUILD)/reports
	@echo "$(1) of $(TOP_LEVEL) at ITERATIONS=$(ITERATIONS): log in $(TOP_LOGS)/$(1).log"
	@rm -f $$@
	@env $$(TOP_LAYOUT_ENV) $$(call layout,flow/top/$(1).tcl,$(TOP_LOGS)/$(1).log) || \
	    { tail -30 $(TOP_LOGS)/$(1).log; exit 1; }
	@test -f $$@ || { echo "$(1) wrote no database"; exit 1; }
	@grep -h '^top ' $(TOP_LOGS)/$(1).log || true
	$$(call stamp_done,$$<)
endef

$(eval $(call top_stage,floorplan,$(TOP_BUILD)/synth.v,flow/top/floorplan.tcl flow/top/tiles.tcl flow/top/pins.tcl flow/top/pdn.tcl flow/scripts/top_geometry.tcl flow/scripts/scan_swap.tcl))
$(eval $(call top_stage,spares,$(TOP_BUILD)/floorplan.odb,flow/top/spares.tcl flow/scripts/spare_cells.tcl flow/scripts/top_geometry.tcl))
$(eval $(call top_stage,place,$(TOP_BUILD)/spares.odb,flow/top/place.tcl flow/scripts/scan_stitch.tcl))
$(eval $(call top_stage,cts,$(TOP_BUILD)/place.odb,flow/top/cts.tcl flow/scripts/top_geometry.tcl))
$(eval $(call top_stage,groute,$(TOP_BUILD)/cts.odb,flow/top/groute.tcl))
$(eval $(call top_stage,route,$(TOP_BUILD)/groute.odb,flow/top/route.tcl))
$(eval $(call top_stage,eco,$(TOP_BUILD)/route.odb,$(TOP_BUILD)/route.spef $(TOP_LOGS)/timing_route.log flow/top/eco.tcl flow/scripts/eco_repair.tcl flow/scripts/threshold_recovery.tcl flow/scripts/extraction.tcl))
$(eval $(call top_stage,final,$(TOP_BUILD)/eco.odb,flow/top/final.tcl flow/scripts/extraction.tcl flow/scripts/final_figures.tcl))

# Extraction of the routed and the final layout, from the DEF
$(TOP_STAMPS)/extraction_route.sum: FORCE | $(TOP_BUILD)/route.odb
	$(call stamp,$@,$(TOP_BUILD)/route.def $(TOP_TILE_LEF) flow/scripts/extract_def.tcl flow/scripts/extraction.tcl,)

$(TOP_BUILD)/route.spef: $(TOP_STAMPS)/extraction_route.sum
	$(call extraction,$(TOP_BUILD),$(ASAP7_LEFS) $(TOP_TILE_LEF),route)
	$(call stamp_done,$<)

$(TOP_STAMPS)/eco.sum: | $(TOP_BUILD)/route.spef

$(TOP_STAMPS)/extraction.sum: FORCE | $(TOP_BUILD)/final.odb
	$(call stamp,$@,$(TOP_BUILD)/final.def $(TOP_TILE_LEF) flow/scripts/extract_def.tcl flow/scripts/extraction.tcl,)

$(TOP_BUILD)/final.spef: $(TOP_STAMPS)/extraction.sum
	$(call extraction,$(TOP_BUILD),$(ASAP7_LEFS) $(TOP_TILE_LEF),final)
	$(call stamp_done,$<)

# Timing of the routed and the final layout, with the tiles by their views of each corner
TOP_TILE_LIB_TYPICAL ?= $(wildcard $(BUILD)/ssbic_tile/ssbic_tile_typical.lib)
TOP_TIMING_VIEWS = $(TOP_TILE_LEF) $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_TYPICAL) $(TOP_TILE_LIB_FAST)
top_timing = $(call stage_timing,top,$(TOP_BUILD),$(1),$(ASAP7_LEFS) $(TOP_TILE_LEF),$(TOP_SDC),\
    $(ASAP7_LIBS_SS) $(TOP_TILE_LIB_SLOW),$(ASAP7_LIBS_TT) $(TOP_TILE_LIB_TYPICAL),$(ASAP7_LIBS_FF) $(TOP_TILE_LIB_FAST))

$(TOP_STAMPS)/timing_route.sum: FORCE | $(TOP_BUILD)/route.spef
	$(call stamp,$@,$(TOP_BUILD)/route.def $(TOP_BUILD)/route.spef flow/scripts/final_timing.tcl $(TOP_SDC) $(TOP_TIMING_VIEWS),)

$(TOP_LOGS)/timing_route.log: $(TOP_STAMPS)/timing_route.sum
	$(call top_timing,route)
	$(call stamp_done,$<)

$(TOP_STAMPS)/eco.sum: | $(TOP_LOGS)/timing_route.log

$(TOP_STAMPS)/timing_final.sum: FORCE | $(TOP_BUILD)/final.spef
	$(call stamp,$@,$(TOP_BUILD)/final.def $(TOP_BUILD)/final.spef flow/scripts/final_timing.tcl $(TOP_SDC) $(TOP_TIMING_VIEWS),)

$(TOP_LOGS)/timing_final.log: $(TOP_STAMPS)/timing_final.sum
	$(call top_timing,final)
	$(call stamp_done,$<)

# GDS, merged with the tile's
# The stream merge reads the LEFs relative to the DEF, so the technology file is made for the
# build folder.
$(TOP_STAMPS)/gds.sum: FORCE | $(TOP_BUILD)/final.odb
	@test -n "$(TOP_TILE_GDS)" || { echo "no tile GDS in $(BUILD)/ssbic_tile: the merge would leave the tiles empty"; exit 1; }
	$(call stamp,$@,$(TOP_BUILD)/final.def $(ASAP7_GDS) $(ASAP7_LEFS) $(TOP_TILE_LEF) $(TOP_TILE_GDS),)

$(TOP_BUILD)/final.gds: $(TOP_STAMPS)/gds.sum
	@echo "GDS of $(TOP): log in $(TOP_LOGS)/gds.log"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(TOP_BUILD)/klayout.lyt --lef-files $(ASAP7_LEFS) $(TOP_TILE_LEF) --reference-dir $(TOP_BUILD) \
	    > $(TOP_LOGS)/gds.log 2>&1
	@klayout -zz -rd design_name=$(TOP) -rd in_def=$(TOP_BUILD)/final.def -rd in_files="$(ASAP7_GDS) $(TOP_TILE_GDS)" \
	    -rd seal_file="" -rd out_file=$(TOP_BUILD)/final.part.gds -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(TOP_LOGS)/gds.log 2>&1 || { tail -20 $(TOP_LOGS)/gds.log; exit 1; }
	@mv $(TOP_BUILD)/final.part.gds $@
	@grep -E "ERROR|All LEF cells|orphan" $(TOP_LOGS)/gds.log || true
	$(call stamp_done,$<)

# The tile's views come from the tile flow
.PHONY: top-tile-views
top-tile-views:
	@test -f $(TOP_TILE_LEF) || { echo "no tile LEF at $(TOP_TILE_LEF): build the tile's views first"; exit 1; }
	@test -n "$(TOP_TILE_LIB_SLOW)" || echo "no tile Liberty yet: paths through the tiles are not timed"
	@test -n "$(TOP_TILE_LATENCY)" || { echo "no tile latency in $(BUILD)/ssbic_tile/logs/final.log"; exit 1; }
	@echo "tile latency $(TOP_TILE_LATENCY) ps from its pin to its flops"

$(TOP_STAMPS)/floorplan.sum: | top-tile-views

# Layout picture for the documents, from the merged GDS
HELP_TARGETS += top-picture
.PHONY: top-picture
top-picture: $(TOP_BUILD)/final.gds
	@mkdir -p doc/images
	@PICTURE_GDS=$(TOP_BUILD)/final.gds PICTURE_DEF=$(TOP_BUILD)/final.def \
	    PICTURE_FILE=$(abspath doc/images/$(TOP_LEVEL)_layout.png) \
	    $(PYTHON_EXE) flow/scripts/top_picture.py > $(TOP_LOGS)/picture.log 2>&1 || \
	    { tail -20 $(TOP_LOGS)/picture.log; exit 1; }
	@grep -h '^picture' $(TOP_LOGS)/picture.log

# Outline check at every accepted size
top-outlines:
	$(MAKE) top-place ITERATIONS=2
	$(MAKE) top-place ITERATIONS=3
	$(MAKE) top-place ITERATIONS=4

top-clean:
	rm -rf $(BUILD)/$(TOP_LEVEL)

# Run a script of your own in a session with the top's settings
# make top-script SCRIPT=file.tcl LOG=file.log
top-script:
	@test -n "$(SCRIPT)" || { echo "give SCRIPT=file.tcl"; exit 1; }
	env $(TOP_LAYOUT_ENV) $(call layout,$(SCRIPT),$(or $(LOG),$(TOP_LOGS)/script.log))
