# Hand-off views of the tile and the block

VIEWS := $(BUILD)/views
VIEWS_STAMPS := $(VIEWS)/stamps
VIEWS_LOGS := $(VIEWS)/logs
TILE_VIEWS := $(VIEWS)/$(TILE)
TOP_VIEWS := $(VIEWS)/$(TOP_LEVEL)
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift

# View files of a level
# $(call view_files,NAME) lists the GDS, LEF, netlist, pin order, spare cell table, and the Liberty
# and SPEF of each corner and the constraints of each mode.
view_files = $(1).gds $(1).lef $(1).v $(1)_pins.csv $(1)_spares.tsv $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib \
    $(1)_$(corner).spef) $(foreach mode,$(VIEW_MODES),$(1)_$(mode).sdc)

# Sample buses and their lanes
# Each entry is {bus edge bits-per-lane first-lane}. The tile's lanes are its own, so the
# exchange inputs from the west neighbour count from -7 and those from the east from 8.
TILE_PIN_BUSES := {raw_in south 10 0} {clean_in south 10 0} {return_out south 10 0} \
    {raw_out north 10 0} {clean_out north 10 0} {return_in north 10 0} \
    {west_real_in west 10 -7} {west_real_out west 10 0} {west_sum_in west 10 -2} {west_sum_out west 10 0} \
    {east_real_in east 10 8} {east_real_out east 10 1} {east_sum_in east 10 8} {east_sum_out east 10 6}
TILE_PIN_ORDERED := south north
TOP_PIN_BUSES := {in_data south 8 0} {out_data south 10 0}
TOP_PIN_ORDERED := south

# Typical corner of the block
# The top's layout loads only the slow and fast corners, so its typical view reads the kit's TT
# libraries and the tile's typical view from here.
TILE_LIBS_BUILT := $(foreach corner,$(VIEW_CORNERS),$(TILE_BUILD)/$(TILE)_$(corner).lib)
TOP_VIEWS_LIBS_TYPICAL = $(ASAP7_LIBS_TT) $(TILE_BUILD)/$(TILE)_typical.lib
TOP_VIEWS_ENV = $(TOP_LAYOUT_ENV) TOP_LIBS_TYPICAL="$(TOP_VIEWS_LIBS_TYPICAL)" TOP_VIEWS=$(TOP_VIEWS)

HELP_TARGETS += views
.PHONY: views views-tile views-level

# Views of the tile and of every block level
# A derivative's views keep the module's name, ssbic, in a folder named by the level.
views: views-tile
	@for level in $(BLOCK_LEVELS); do $(MAKE) --no-print-directory views-level TOP_LEVEL=$$level || exit 1; done

views-tile: $(addprefix $(TILE_VIEWS)/,$(call view_files,$(TILE)))

views-level: $(addprefix $(TOP_VIEWS)/,$(call view_files,$(TOP)))

# Copy a file of the final layout
# $(call view_copy,TARGET,SOURCE,RULE) copies SOURCE when its content changes. RULE is the target
# that makes SOURCE, brought up to date first.
define view_copy
$(VIEWS_STAMPS)/$(subst /,-,$(patsubst $(VIEWS)/%,%,$(1))).sum: FORCE | $(3)
	$$(call stamp,$$@,$(2),)

$(1): $(VIEWS_STAMPS)/$(subst /,-,$(patsubst $(VIEWS)/%,%,$(1))).sum
	@mkdir -p $$(dir $$@)
	cp $(2) $$@
	$$(call stamp_done,$$<)
endef

# Copy GDS, netlist and parasitics of both levels, and the tile's abstract and timing views
# The kit has one set of extraction rules, so the final SPEF is the one extraction for every
# corner. It is copied under each corner's name, because the chip's tools read one file a corner.
$(eval $(call view_copy,$(TILE_VIEWS)/$(TILE).gds,$(TILE_BUILD)/final.gds,$(TILE_BUILD)/final.gds))
$(eval $(call view_copy,$(TILE_VIEWS)/$(TILE).v,$(TILE_BUILD)/final.v,$(TILE_BUILD)/final.odb))
$(eval $(call view_copy,$(TILE_VIEWS)/$(TILE).lef,$(TILE_BUILD)/$(TILE).lef,$(TILE_BUILD)/$(TILE).lef))
$(eval $(call view_copy,$(TOP_VIEWS)/$(TOP).gds,$(TOP_BUILD)/final.gds,$(TOP_BUILD)/final.gds))
$(eval $(call view_copy,$(TOP_VIEWS)/$(TOP).v,$(TOP_BUILD)/final.v,$(TOP_BUILD)/final.odb))
$(foreach corner,$(VIEW_CORNERS),\
    $(eval $(call view_copy,$(TILE_VIEWS)/$(TILE)_$(corner).lib,$(TILE_BUILD)/$(TILE)_$(corner).lib,$(TILE_BUILD)/$(TILE)_$(corner).lib)) \
    $(eval $(call view_copy,$(TILE_VIEWS)/$(TILE)_$(corner).spef,$(TILE_BUILD)/final.spef,$(TILE_BUILD)/final.spef)) \
    $(eval $(call view_copy,$(TOP_VIEWS)/$(TOP)_$(corner).spef,$(TOP_BUILD)/final.spef,$(TOP_BUILD)/final.spef)))

# Spare cell tables
$(VIEWS_STAMPS)/$(TILE)-spares.sum: FORCE | $(TILE_BUILD)/final.odb
	$(call stamp,$@,$(TILE_BUILD)/final.def scripts/spare_table.py,)

$(TILE_VIEWS)/$(TILE)_spares.tsv: $(VIEWS_STAMPS)/$(TILE)-spares.sum
	@mkdir -p $(TILE_VIEWS)
	python3 scripts/spare_table.py $(TILE_BUILD)/final.def $@
	$(call stamp_done,$<)

$(VIEWS_STAMPS)/$(TOP_LEVEL)-spares.sum: FORCE | $(TOP_BUILD)/final.odb
	$(call stamp,$@,$(TOP_BUILD)/final.def scripts/spare_table.py,)

$(TOP_VIEWS)/$(TOP)_spares.tsv: $(VIEWS_STAMPS)/$(TOP_LEVEL)-spares.sum
	@mkdir -p $(TOP_VIEWS)
	python3 scripts/spare_table.py $(TOP_BUILD)/final.def $@
	$(call stamp_done,$<)

# Block abstract and timing views
# Each corner's view is written in a session that loads that corner alone, with the tile timed by
# its own view of the same corner. The abstract and each corner have a stamp of their own.
$(addprefix $(VIEWS_STAMPS)/$(TOP_LEVEL)-,abstract.sum $(foreach corner,$(VIEW_CORNERS),views-$(corner).sum)): \
    FORCE | $(TOP_BUILD)/final.spef $(TILE_LIBS_BUILT)
	$(call stamp,$@,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef flow/top/views.tcl flow/top/abstract.tcl \
	    $(TOP_COMMON) $(TILE_LIBS_BUILT),$(TOP_LAYOUT_WORDS) $(TOP_VIEWS_LIBS_TYPICAL))

$(TOP_VIEWS)/$(TOP).lef: $(VIEWS_STAMPS)/$(TOP_LEVEL)-abstract.sum
	@mkdir -p $(TOP_VIEWS) $(VIEWS_LOGS)
	@echo "abstract of $(TOP_LEVEL): log in $(VIEWS_LOGS)/$(TOP_LEVEL)_abstract.log"
	@rm -f $@
	@env $(TOP_VIEWS_ENV) $(call layout,flow/top/abstract.tcl,$(VIEWS_LOGS)/$(TOP_LEVEL)_abstract.log) || \
	    { rm -f $@; tail -20 $(VIEWS_LOGS)/$(TOP_LEVEL)_abstract.log; exit 1; }
	@grep -h '^top views' $(VIEWS_LOGS)/$(TOP_LEVEL)_abstract.log
	$(call stamp_done,$<)

$(TOP_VIEWS)/$(TOP)_%.lib: $(VIEWS_STAMPS)/$(TOP_LEVEL)-views-%.sum
	@mkdir -p $(TOP_VIEWS) $(VIEWS_LOGS)
	@echo "$* timing view of $(TOP_LEVEL): log in $(VIEWS_LOGS)/$(TOP_LEVEL)_$*.log"
	@rm -f $@
	@env $(TOP_VIEWS_ENV) TOP_CORNER=$* $(call layout,flow/top/views.tcl,$(VIEWS_LOGS)/$(TOP_LEVEL)_$*.log) || \
	    { rm -f $@; tail -20 $(VIEWS_LOGS)/$(TOP_LEVEL)_$*.log; exit 1; }
	@grep -h '^top views' $(VIEWS_LOGS)/$(TOP_LEVEL)_$*.log
	$(call stamp_done,$<)

# Constraints of each mode
# They are written out by the layout tool from a session on the final database with the mode set,
# rather than handed over as constraints/*.sdc. The written file holds the port budgets with the
# register that they count from resolved and scan_en held for the mode, so it reads in any timer
# without the sign-off command's SDC procedures or the flow's Tcl variables.
# $(call view_constraints,NAME,BUILD,VIEWS,SDC,OPEN,ENVIRONMENT) writes NAME_MODE.sdc into VIEWS, whose
# folder name, the level's, names its stamps and logs. Each mode has a stamp of its own.
define view_constraints
$(foreach mode,$(VIEW_MODES),$(VIEWS_STAMPS)/$(notdir $(3))-constraints-$(mode).sum): FORCE | $(2)/final.spef
	$$(call stamp,$$@,$(2)/final.odb $(2)/final.spef $(4) $(5) flow/scripts/mode_constraints.tcl,$$(LAYOUT_VERSION))

$(3)/$(1)_%.sdc: $(VIEWS_STAMPS)/$(notdir $(3))-constraints-%.sum
	@mkdir -p $(3) $(VIEWS_LOGS)
	@echo "$$* constraints of $(notdir $(3)): log in $(VIEWS_LOGS)/$(notdir $(3))_$$*_sdc.log"
	@rm -f $$@
	@env $$($(6)) VIEWS_OPEN=$(5) VIEWS_DATABASE=$(2)/final.odb VIEWS_SPEF=$(2)/final.spef VIEWS_SDC=$(4) \
	    VIEWS_MODE=$$* VIEWS_OUTPUT=$$@ $$(call layout,flow/scripts/mode_constraints.tcl,$(VIEWS_LOGS)/$(notdir $(3))_$$*_sdc.log) || \
	    { rm -f $$@; tail -20 $(VIEWS_LOGS)/$(notdir $(3))_$$*_sdc.log; exit 1; }
	@grep -h '^constraints' $(VIEWS_LOGS)/$(notdir $(3))_$$*_sdc.log
	$$(call stamp_done,$$<)
endef

$(eval $(call view_constraints,$(TILE),$(TILE_BUILD),$(TILE_VIEWS),$(TILE_SDC),flow/tile/open.tcl,TILE_LAYOUT_ENV))
$(eval $(call view_constraints,$(TOP),$(TOP_BUILD),$(TOP_VIEWS),$(TOP_SDC),flow/top/open.tcl,TOP_LAYOUT_ENV))

# Pin order
# $(call view_pins,NAME,BUILD,VIEWS,BUSES,ORDERED EDGES)
define view_pins
$(VIEWS_STAMPS)/$(notdir $(3))-pins.sum: FORCE | $(2)/final.odb
	$$(call stamp,$$@,$(2)/final.odb flow/scripts/pin_order.tcl,$$(LAYOUT_VERSION) $(4) $(5))

$(3)/$(1)_pins.csv: $(VIEWS_STAMPS)/$(notdir $(3))-pins.sum
	@mkdir -p $(3) $(VIEWS_LOGS)
	@rm -f $$@
	@env PINS_DESIGN=$(2)/final.odb PINS_BUSES="$(4)" PINS_ORDERED="$(5)" PINS_FILE=$$@ \
	    $$(call layout,flow/scripts/pin_order.tcl,$(VIEWS_LOGS)/$(notdir $(3))_pins.log) || \
	    { rm -f $$@; tail -20 $(VIEWS_LOGS)/$(notdir $(3))_pins.log; exit 1; }
	@grep -h '^pin order' $(VIEWS_LOGS)/$(notdir $(3))_pins.log
	$$(call stamp_done,$$<)
endef

$(eval $(call view_pins,$(TILE),$(TILE_BUILD),$(TILE_VIEWS),$(TILE_PIN_BUSES),$(TILE_PIN_ORDERED)))
$(eval $(call view_pins,$(TOP),$(TOP_BUILD),$(TOP_VIEWS),$(TOP_PIN_BUSES),$(TOP_PIN_ORDERED)))
