# ============================================================================
# Makefile : synthesis and layout stages of both levels
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD  := build
LEVELS := bgs_slice kaunas_bgs

# make builds the 1.0 GHz grade of the engine, and make GRADE=1100 its 1.1 GHz
# grade, each level into a folder of its own (build/LEVEL_repair and
# build/LEVEL_1100_repair), from the sources that grade/grade.mk names.
# make DERIVATIVE=6 builds the six-slice derivative's top into
# build/kaunas_bgs6_repair around the 1.0 GHz grade's slice, as
# kaunas_bgs6/derivative.mk sets it up.
DERIVATIVE   ?=
ifneq ($(DERIVATIVE),)
ifneq ($(GRADE),)
$(error give GRADE or DERIVATIVE, not both)
endif
GRADE_SUFFIX := $(DERIVATIVE)_repair
else
GRADE        ?= 1000
endif

include tools/tools.mk
ifeq ($(DERIVATIVE),)
include grade/grade.mk
else
include kaunas_bgs6/derivative.mk
endif
-include flow/kaunas_bgs/rules.mk
-include checks/checks.mk

.PHONY: all ci FORCE
all: place-bgs_slice

# The open layout viewer reads the DEF of a stage
VIEWER := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# Each level's RTL list is the one that sign-off reads from its design file.
DESIGN_bgs_slice   ?= designs/bgs_slice.json
DESIGN_kaunas_bgs  ?= design.json
SDC_bgs_slice      ?= constraints/bgs_slice.sdc
SDC_kaunas_bgs     ?= constraints/kaunas_bgs.sdc
STAGES_bgs_slice   ?= floorplan macros pdn pins place cts route $(if $(filter 1,$(SLICE_ECO)),eco) final
STAGES_kaunas_bgs  ?= floorplan macros pdn pins place

# The slice's ECO stage repairs the routed slice before its final database,
# once a sign-off run has shown a few violations (make SLICE_ECO=1, with
# ECO_PARASITICS naming that run's parasitics folder).
SLICE_ECO          ?= 0
ECO_PARASITICS     ?=
export SLICE_ECO ECO_PARASITICS

RESETS_bgs_slice   ?= rst_n
RESETS_kaunas_bgs  ?= rst_core_n rst_stream_n

# The top reads the slice as a hardened block, with its slow timing view in
# LIBS_kaunas_bgs once the slice has one
BLACKBOX_kaunas_bgs ?= bgs_slice
LIBS_kaunas_bgs     ?=

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
RTL_bgs_slice  ?= $(call design_files,$(DESIGN_bgs_slice))
RTL_kaunas_bgs ?= $(call design_files,$(DESIGN_kaunas_bgs))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage depends on a stamp that holds the sha256 of its inputs and the tool
# settings. The stamp is rewritten only when that content changes, so a new
# date alone redoes nothing.
# $(call write_stamp,stamp,inputs,settings)
define write_stamp
	mkdir -p $(dir $(1))
	{ sha256sum $(2); echo '$(3)' | sha256sum; } > $(1).new
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FLOW_COMMON := $(filter-out flow/common/picture.tcl flow/common/handoff.tcl,$(sort $(wildcard flow/common/*.tcl))) \
               flow/common/spare_sites.py tools/tools.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
define synth_rules
$(BUILD)/$(1)$(GRADE_SUFFIX)/synth.stamp: $$(RTL_$(1)) $$(SDC_$(1)) $$(LIBS_$(1)) tools/synth.tcl $$(SYNTH_AFTER_INPUTS_$(1)) $(FLOW_COMMON) FORCE
	@test -n '$$(RTL_$(1))' || { echo "no RTL files for $(1): $$(DESIGN_$(1)) missing or empty"; exit 1; }
	@$$(call write_stamp,$$@,$$(filter-out FORCE,$$^),$(TOOL_SETTINGS) $$(RESETS_$(1)) $$(BLACKBOX_$(1)))

$(BUILD)/$(1)$(GRADE_SUFFIX)/synth.v: $(BUILD)/$(1)$(GRADE_SUFFIX)/synth.stamp
	$$(call synthesize,$(1),$(1),$$(SDC_$(1)),$$(RTL_$(1)),$$(RESETS_$(1)),$$(BLACKBOX_$(1)),$$(LIBS_$(1)))
	$$(SYNTH_AFTER_$(1))

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)$(GRADE_SUFFIX)/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Each stage reads the database of the stage before it (the first reads the
# netlist) and writes its own .odb and .def under build/LEVEL/.
# $(call stage_rules,level,stage,previous result)
# A build may give a stage a script of its own in STAGE_SCRIPT_level_stage.
stage_script = $(or $(STAGE_SCRIPT_$(1)_$(2)),flow/$(1)/$(2).tcl)

define stage_rules
$(BUILD)/$(1)$(GRADE_SUFFIX)/$(2).stamp: $(3) $$(SDC_$(1)) $$(call stage_script,$(1),$(2)) $(wildcard flow/$(1)/settings.tcl) $$(GRADE_FLOW_$(1)) $(FLOW_COMMON) FORCE
	@$$(call write_stamp,$$@,$$(filter-out FORCE,$$^),$(TOOL_SETTINGS))

$(BUILD)/$(1)$(GRADE_SUFFIX)/$(2).odb: $(BUILD)/$(1)$(GRADE_SUFFIX)/$(2).stamp
	$$(call layout_stage,$(1),$(2),$$(SDC_$(1)))

.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)$(GRADE_SUFFIX)/$(2).odb
endef

# $(call stage_before,stage,before,remaining stages)
stage_before = $(if $(3),$(if $(filter $(1),$(firstword $(3))),$(2),$(call stage_before,$(1),$(firstword $(3)),$(wordlist 2,$(words $(3)),$(3)))))
previous_result = $(if $(filter synth,$(1)),$(BUILD)/$(2)$(GRADE_SUFFIX)/synth.v,$(BUILD)/$(2)$(GRADE_SUFFIX)/$(1).odb)

$(foreach level,$(LEVELS),\
  $(foreach stage,$(STAGES_$(level)),\
    $(eval $(call stage_rules,$(level),$(stage),$(call previous_result,$(call stage_before,$(stage),synth,$(STAGES_$(level))),$(level))))))

# ----------------------------------------------------------------------------
# Floorplan check of the placed stage, and the slice picture
# ----------------------------------------------------------------------------
# The check reads the placed layout, before the clock tree and fill change
# what it measures. A level without CHECK_STAGE takes its last stage.
CHECK_STAGE_bgs_slice  ?= place
CHECK_STAGE_kaunas_bgs ?= place
last_result = $(BUILD)/$(1)$(GRADE_SUFFIX)/$(or $(CHECK_STAGE_$(1)),$(lastword $(STAGES_$(1))))

define check_rules
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(call last_result,$(1)).odb
	mkdir -p $(BUILD)/$(1)$(GRADE_SUFFIX)/reports
	CHECK_LEVEL=$(1) CHECK_DEF=$(call last_result,$(1)).def CHECK_NETLIST=$(BUILD)/$(1)$(GRADE_SUFFIX)/synth.v \
	    $(VIEWER) checks/floorplan_check.tcl > $(BUILD)/$(1)$(GRADE_SUFFIX)/reports/floorplan_check.txt 2>&1 \
	    || { grep -E '^(FAIL|ERROR)|passed' $(BUILD)/$(1)$(GRADE_SUFFIX)/reports/floorplan_check.txt; exit 1; }
	grep -E '^(FAIL|ERROR)|passed' $(BUILD)/$(1)$(GRADE_SUFFIX)/reports/floorplan_check.txt
endef
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

.PHONY: picture-bgs_slice
picture-bgs_slice: $(BUILD)/bgs_slice$(GRADE_SUFFIX)/place.png

$(BUILD)/bgs_slice$(GRADE_SUFFIX)/place.png: $(BUILD)/bgs_slice$(GRADE_SUFFIX)/place.odb flow/common/picture.tcl
	PICTURE_DEF=$(BUILD)/bgs_slice$(GRADE_SUFFIX)/place.def PICTURE_PNG=$@ PICTURE_WIDTH=1600 \
	    $(VIEWER) flow/common/picture.tcl > $(BUILD)/bgs_slice$(GRADE_SUFFIX)/logs/picture.log 2>&1
	test -s $@

# ----------------------------------------------------------------------------
# Slice GDS
# ----------------------------------------------------------------------------
# The routed DEF merged with the kit's cell layouts by KLayout
kit_files = $(shell echo 'source flow/common/kit.tcl; puts [join [concat $(1)]]' | tclsh)
KIT_LEFS  := $(call kit_files,$$kit_tech_lef $$kit_cell_lefs $$kit_sram_lef)
KIT_GDS   := $(call kit_files,$$kit_cell_gds)
KIT_LYT   := $(call kit_files,$$kit_lyt)
KIT_EMPTY := $(call kit_files,$$kit_empty_cells)

$(BUILD)/bgs_slice$(GRADE_SUFFIX)/final.gds: $(BUILD)/bgs_slice$(GRADE_SUFFIX)/final.odb flow/common/gds_merge.py flow/common/kit.tcl
	@test -n '$(KIT_GDS)' || { echo "no kit GDS files: FLOW_HOME unset or kit.tcl unreadable"; exit 1; }
	klayout -zz -r flow/common/gds_merge.py -rd design=$(BUILD)/bgs_slice$(GRADE_SUFFIX)/final.def -rd lyt=$(KIT_LYT) \
	    -rd lefs='$(KIT_LEFS)' -rd gds='$(KIT_GDS)' -rd empty='$(KIT_EMPTY)' -rd out=$@.new \
	    > $(BUILD)/bgs_slice$(GRADE_SUFFIX)/logs/gds.log 2>&1 || { tail -n 20 $(BUILD)/bgs_slice$(GRADE_SUFFIX)/logs/gds.log; rm -f $@.new; exit 1; }
	mv $@.new $@

.PHONY: gds-bgs_slice
gds-bgs_slice: $(BUILD)/bgs_slice$(GRADE_SUFFIX)/final.gds

# ----------------------------------------------------------------------------
# Slice views for the top
# ----------------------------------------------------------------------------
# Written from the routed slice, one corner at a time. The LEF comes with the
# slow view.
VIEW_STAGE_bgs_slice ?= final

$(BUILD)/bgs_slice$(GRADE_SUFFIX)/views/bgs_slice_%.lib: $(BUILD)/bgs_slice$(GRADE_SUFFIX)/$(VIEW_STAGE_bgs_slice).odb flow/bgs_slice/views.tcl $(SDC_bgs_slice)
	mkdir -p $(BUILD)/bgs_slice$(GRADE_SUFFIX)/logs
	LEVEL=bgs_slice BUILD_DIR=$(BUILD)/bgs_slice$(GRADE_SUFFIX) SDC='$(SDC_bgs_slice)' SDC_NO_DRIVERS=1 \
	VIEW_STAGE=$(VIEW_STAGE_bgs_slice) VIEW_CORNER=$* \
	$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit flow/bgs_slice/views.tcl \
	    > $(BUILD)/bgs_slice$(GRADE_SUFFIX)/logs/views_$*.log 2>&1 \
	    || { tail -n 30 $(BUILD)/bgs_slice$(GRADE_SUFFIX)/logs/views_$*.log; exit 1; }
	test -s $@

$(BUILD)/bgs_slice$(GRADE_SUFFIX)/views/bgs_slice_drawn.lef: $(BUILD)/bgs_slice$(GRADE_SUFFIX)/views/bgs_slice_ss.lib
	test -s $@

# Each pin takes the metal of its net that touches it on its layer, which the
# drawn abstract holds as obstruction, and of the drawn obstructions only those
# within 1 um of the edges are kept. Then every routing and cut layer up to
# the slice's highest metal is obstructed over the outline, 0.5 um inside it on
# the signal pin layers, where the signal pins now end, and open around the
# supply pins, so that the top needs no blockage of its own.
$(BUILD)/bgs_slice$(GRADE_SUFFIX)/views/bgs_slice.lef: $(BUILD)/bgs_slice$(GRADE_SUFFIX)/views/bgs_slice_drawn.lef flow/bgs_slice/abstract_pins.py flow/bgs_slice/abstract_cover.py
	{ python3 flow/bgs_slice/abstract_pins.py --band 1.0 $< $@.pins && $${PYTHON_EXE:-python3} flow/bgs_slice/abstract_cover.py \
	    --technology '$(call kit_files,$$kit_tech_lef)' --inset 0.5 $< $@.pins $@.new; } > $(BUILD)/bgs_slice$(GRADE_SUFFIX)/logs/abstract_pins.log 2>&1 \
	    || { cat $(BUILD)/bgs_slice$(GRADE_SUFFIX)/logs/abstract_pins.log; rm -f $@.pins $@.new; exit 1; }
	cat $(BUILD)/bgs_slice$(GRADE_SUFFIX)/logs/abstract_pins.log
	rm $@.pins
	mv $@.new $@

.PHONY: views-bgs_slice
views-bgs_slice: $(BUILD)/bgs_slice$(GRADE_SUFFIX)/views/bgs_slice.lef \
                 $(BUILD)/bgs_slice$(GRADE_SUFFIX)/views/bgs_slice_tt.lib \
                 $(BUILD)/bgs_slice$(GRADE_SUFFIX)/views/bgs_slice_ff.lib

# ----------------------------------------------------------------------------
# Committed results
# ----------------------------------------------------------------------------
# Each is made again by its own target and compared with the committed copy
# by check-generated.
.PHONY: figures power-sources check-generated
figures: $(BUILD)/bgs_slice$(GRADE_SUFFIX)/place.odb $(BUILD)/bgs_slice$(GRADE_SUFFIX)/final.odb
	mkdir -p doc/figures
	PICTURE_DEF=$(BUILD)/bgs_slice$(GRADE_SUFFIX)/place.def PICTURE_PNG=doc/figures/bgs_slice_placed$(GRADE_SUFFIX).png PICTURE_WIDTH=480 \
	    $(VIEWER) flow/common/picture.tcl > $(BUILD)/bgs_slice$(GRADE_SUFFIX)/logs/figures.log 2>&1
	PICTURE_DEF=$(BUILD)/bgs_slice$(GRADE_SUFFIX)/final.def PICTURE_PNG=doc/figures/bgs_slice$(GRADE_SUFFIX).png PICTURE_WIDTH=480 PICTURE_ROUTING=1 \
	    $(VIEWER) flow/common/picture.tcl >> $(BUILD)/bgs_slice$(GRADE_SUFFIX)/logs/figures.log 2>&1
	test -s doc/figures/bgs_slice$(GRADE_SUFFIX).png

$(BUILD)/bgs_slice$(GRADE_SUFFIX)/power_sources.toml: $(BUILD)/bgs_slice$(GRADE_SUFFIX)/place.odb flow/bgs_slice/ir_sources.tcl flow/common/grid.tcl
	SOURCES_DEF=$(BUILD)/bgs_slice$(GRADE_SUFFIX)/place.def SOURCES_OUT=$@ \
	    $(VIEWER) flow/bgs_slice/ir_sources.tcl > $(BUILD)/bgs_slice$(GRADE_SUFFIX)/logs/ir_sources.log 2>&1
	test -s $@

power-sources: $(BUILD)/bgs_slice$(GRADE_SUFFIX)/power_sources.toml
	cp $< flow/bgs_slice/power_sources.toml

check-generated: $(BUILD)/bgs_slice$(GRADE_SUFFIX)/power_sources.toml
	diff -q $< flow/bgs_slice/power_sources.toml

# ----------------------------------------------------------------------------
# Netlist DEF of a planted fault
# ----------------------------------------------------------------------------
# A planted fault in the crossings or the structure needs no layout. In the
# fault's copy of the build, the level is synthesized again from its sources
# and the netlist, unplaced, is written over the final DEF that sign-off reads.
.PHONY: fault-netlist-def-kaunas_bgs
fault-netlist-def-kaunas_bgs:
	$(call synthesize,kaunas_bgs,kaunas_bgs,$(SDC_kaunas_bgs),$(RTL_kaunas_bgs),$(RESETS_kaunas_bgs),$(BLACKBOX_kaunas_bgs),$(LIBS_kaunas_bgs))
	$(SYNTH_AFTER_kaunas_bgs)
	NETLIST_IN=$(BUILD)/kaunas_bgs$(GRADE_SUFFIX)/synth.v NETLIST_TOP=kaunas_bgs NETLIST_LEFS='$(SLICE_LEF)' \
	NETLIST_DEF=$(BUILD)/kaunas_bgs$(GRADE_SUFFIX)/final.def \
	$(LAYOUT_TOOL) -threads 4 -no_splash -exit flow/common/netlist_def.tcl \
	    > $(BUILD)/kaunas_bgs$(GRADE_SUFFIX)/logs/netlist_def.log 2>&1 \
	    || { tail -n 20 $(BUILD)/kaunas_bgs$(GRADE_SUFFIX)/logs/netlist_def.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# equiv-bgs_slice proves the synthesized and the placed slice equal to the RTL.
include tools/equiv.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
CI_TARGETS += check-floorplan-bgs_slice check-generated equiv-bgs_slice
include ci.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
include repair/bench.mk
include signoff.mk
include handoff.mk

FORCE:
