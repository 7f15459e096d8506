# Metal revision 1: a functional change in the metal and via layers alone
# The frozen design's RTL, testbench and scripts build the base layers of release 1.5. The change's
# RTL and bench edits are eco/revision1.patch, applied to a copy of rtl/ and tb/ in the build folder;
# each patched level (LEVEL_eco1) is made from its base level's routed database by the ECO stage.

ECO_PATCH := eco/revision1.patch
ECO_SOURCE := $(BUILD)/eco1/source
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(sort $(wildcard rtl/ssbic*.sv)))

HELP_TARGETS += eco-source
.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied

# Patched copy of the sources
$(BUILD)/eco1/stamps/source.sum: FORCE
	$(call stamp,$@,$(ECO_PATCH) $(sort $(wildcard rtl/* tb/*)),)

# Levels that are made side by side share the copy, so it is made under a lock, in a folder of its
# own that then takes the place of the last one.
$(ECO_SOURCE)/applied: $(BUILD)/eco1/stamps/source.sum
	@flock $(BUILD)/eco1/source.lock sh -c ' \
	    if [ -f $@ ] && [ $@ -nt $< ]; then exit 0; fi; \
	    rm -rf $(ECO_SOURCE).part && mkdir -p $(ECO_SOURCE).part && cp -r rtl tb $(ECO_SOURCE).part/ && \
	    patch -s -p1 -d $(ECO_SOURCE).part < $(ECO_PATCH) || { echo "eco-source: $(ECO_PATCH) does not apply"; exit 1; }; \
	    find $(ECO_SOURCE).part -name "*.orig" -delete; touch $(ECO_SOURCE).part/applied; \
	    rm -rf $(ECO_SOURCE) && mv $(ECO_SOURCE).part $(ECO_SOURCE) && \
	    echo "eco-source: $(ECO_PATCH) applied to a copy of rtl/ and tb/ in $(ECO_SOURCE)"'
	$(call stamp_done,$<)

# ECO stage of a patched level
# Expanded by flow/top.mk for a level whose settings name TOP_ECO_BASE. The base level is made to
# its final database first; the plan reads its DEF, the layout session edits and routes a copy,
# the changed nets' wiring is spliced into the edited DEF, and a last session reads the result.
ECO_SCRIPTS := flow/scripts/eco_revision1.py flow/top/eco_route.tcl flow/scripts/eco_splice.py flow/top/eco_final.tcl \
    flow/scripts/final_figures.tcl flow/scripts/extraction.tcl

define top_eco_stage
TOP_ECO_BASE_BUILD := $(BUILD)/$(TOP_ECO_BASE)

eco-picture: $(TOP_BUILD)/final.gds
TOP_LAYOUT_ENV += TOP_ECO_BASE_BUILD=$(BUILD)/$(TOP_ECO_BASE)

.PHONY: eco-base
eco-base:
	@$(MAKE) --no-print-directory top-final TOP_LEVEL=$(TOP_ECO_BASE)

$(TOP_STAMPS)/synth.sum: | $(ECO_SOURCE)/applied

$(TOP_STAMPS)/final.sum: FORCE | eco-base
	$$(call stamp,$$@,$(BUILD)/$(TOP_ECO_BASE)/final.def $(ECO_SCRIPTS) $$(TOP_COMMON) $$(ASAP7_LIBS_SS),$$(TOP_LAYOUT_WORDS))

$(TOP_BUILD)/final.odb: $(TOP_STAMPS)/final.sum
	@mkdir -p $(TOP_LOGS) $(TOP_BUILD)/reports $(TOP_BUILD)/eco
	@rm -f $$@
	@echo "ECO of $(TOP_LEVEL) on $(TOP_ECO_BASE): logs in $(TOP_LOGS)/eco_*.log"
	@python3 flow/scripts/eco_revision1.py --def $(BUILD)/$(TOP_ECO_BASE)/final.def --liberty $$(ASAP7_LIBS_SS) \
	    --tcl $(TOP_BUILD)/eco/edits.tcl --record $(TOP_BUILD)/eco/plan.txt > $(TOP_LOGS)/eco_plan.log 2>&1 || \
	    { tail -5 $(TOP_LOGS)/eco_plan.log; exit 1; }
	@tail -1 $(TOP_LOGS)/eco_plan.log
	@env $$(TOP_LAYOUT_ENV) $$(call layout,flow/top/eco_route.tcl,$(TOP_LOGS)/eco_route.log) || \
	    { tail -30 $(TOP_LOGS)/eco_route.log; exit 1; }
	@grep -h '^eco:' $(TOP_LOGS)/eco_route.log
	@python3 flow/scripts/eco_splice.py --edited $(TOP_BUILD)/eco/edited.def --routed $(TOP_BUILD)/eco/routed.def \
	    --edits $(TOP_BUILD)/eco/edits.tcl --output $(TOP_BUILD)/eco/spliced.def
	@env $$(TOP_LAYOUT_ENV) $$(call layout,flow/top/eco_final.tcl,$(TOP_LOGS)/final.log) || \
	    { tail -30 $(TOP_LOGS)/final.log; exit 1; }
	@test -f $$@ || { echo "the ECO wrote no database"; exit 1; }
	@grep -h '^top ' $(TOP_LOGS)/final.log || true
	$$(call stamp_done,$$<)
endef

# Patch region picture for the documents, from the patched level's merged GDS
HELP_TARGETS += eco-picture
.PHONY: eco-picture
eco-picture:
	@test -n "$(TOP_ECO_BASE)" || { echo "eco-picture: give TOP_LEVEL as one of $(ECO_LEVELS)"; exit 1; }
	@mkdir -p doc/images $(TOP_LOGS)
	@PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_GDS=$(TOP_BUILD)/final.gds PICTURE_PLAN=$(TOP_BUILD)/eco/plan.txt \
	    PICTURE_FILE=$(abspath doc/images/$(TOP_LEVEL)_patch.png) \
	    $(PYTHON_EXE) flow/scripts/eco_picture.py > $(TOP_LOGS)/eco_picture.log 2>&1 || \
	    { tail -20 $(TOP_LOGS)/eco_picture.log; exit 1; }
	@grep -h '^picture' $(TOP_LOGS)/eco_picture.log
