# ============================================================================
# rules.mk : kaunas_bgs stages, slice views, sources and picture
# ============================================================================

STAGES_kaunas_bgs := floorplan pdn place cts route eco final

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------
# LEF abstract and one Liberty view a corner of the hardened slice, as the
# slice flow writes them. SLICE_VIEWS can point elsewhere.
SLICE_VIEWS  ?= $(BUILD)/bgs_slice$(GRADE_SUFFIX)/views
SLICE_LEF    ?= $(SLICE_VIEWS)/bgs_slice.lef
SLICE_LIB_SS ?= $(SLICE_VIEWS)/bgs_slice_ss.lib
SLICE_LIB_TT ?= $(SLICE_VIEWS)/bgs_slice_tt.lib
SLICE_LIB_FF ?= $(SLICE_VIEWS)/bgs_slice_ff.lib
export SLICE_LEF SLICE_LIB_SS SLICE_LIB_TT SLICE_LIB_FF

LIBS_kaunas_bgs ?= $(SLICE_LIB_SS)

$(BUILD)/kaunas_bgs$(GRADE_SUFFIX)/synth.stamp: $(SLICE_LIB_SS)
$(foreach stage,$(STAGES_kaunas_bgs),$(BUILD)/kaunas_bgs$(GRADE_SUFFIX)/$(stage).stamp): \
    flow/kaunas_bgs/views.tcl flow/kaunas_bgs/settings.tcl flow/kaunas_bgs/pockets.tcl \
    $(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_FF)

# The placement's drop estimate feeds the grid at the sign-off sources. A
# derivative has sources of its own.
ifeq ($(DERIVATIVE),)
$(BUILD)/kaunas_bgs$(GRADE_SUFFIX)/place.stamp: signoff/kaunas_bgs.sources.toml
endif

# The floorplan places the pins of release 1.0 from their table
$(BUILD)/kaunas_bgs$(GRADE_SUFFIX)/floorplan.stamp: flow/kaunas_bgs/release_pins.tcl

# ----------------------------------------------------------------------------
# GDS and hand-off views
# ----------------------------------------------------------------------------
# The routed DEF merged by KLayout with the kit's cell layouts and the
# slice's own GDS, in which the SRAMs stay empty cells
SLICE_GDS ?= $(BUILD)/bgs_slice$(GRADE_SUFFIX)/final.gds

$(BUILD)/kaunas_bgs$(GRADE_SUFFIX)/final.gds: $(BUILD)/kaunas_bgs$(GRADE_SUFFIX)/final.odb $(SLICE_GDS) $(SLICE_LEF) flow/common/gds_merge.py flow/common/kit.tcl
	@test -n '$(KIT_GDS)' || { echo "no kit GDS files: FLOW_HOME unset or kit.tcl unreadable"; exit 1; }
	klayout -zz -r flow/common/gds_merge.py -rd design=$(BUILD)/kaunas_bgs$(GRADE_SUFFIX)/final.def -rd lyt=$(KIT_LYT) \
	    -rd lefs='$(KIT_LEFS) $(SLICE_LEF)' -rd gds='$(KIT_GDS) $(SLICE_GDS)' -rd empty='$(KIT_EMPTY)' -rd out=$@.new \
	    > $(BUILD)/kaunas_bgs$(GRADE_SUFFIX)/logs/gds.log 2>&1 || { tail -n 20 $(BUILD)/kaunas_bgs$(GRADE_SUFFIX)/logs/gds.log; rm -f $@.new; exit 1; }
	mv $@.new $@

.PHONY: gds-kaunas_bgs
gds-kaunas_bgs: $(BUILD)/kaunas_bgs$(GRADE_SUFFIX)/final.gds

# ----------------------------------------------------------------------------
# Supply sources for sign-off
# ----------------------------------------------------------------------------
signoff/kaunas_bgs.sources.toml: flow/kaunas_bgs/bump_sources.tcl flow/kaunas_bgs/settings.tcl
	env -u FLOW_DERIVATIVE tclsh flow/kaunas_bgs/bump_sources.tcl $@

# The derivative's, from its own outline. The 8-slice top's sources are
# included by every 8-slice configuration and are not shared.
signoff/kaunas_bgs6.sources.toml: flow/kaunas_bgs/bump_sources.tcl flow/kaunas_bgs/settings.tcl flow/kaunas_bgs6/settings.tcl
	FLOW_DERIVATIVE=6 tclsh flow/kaunas_bgs/bump_sources.tcl $@

.PHONY: sources-kaunas_bgs
sources-kaunas_bgs: signoff/kaunas_bgs.sources.toml

# ----------------------------------------------------------------------------
# Pictures of the placed and the routed top
# ----------------------------------------------------------------------------
doc/figures/kaunas_bgs_placed$(GRADE_SUFFIX).png: $(BUILD)/kaunas_bgs$(GRADE_SUFFIX)/place.odb flow/kaunas_bgs/picture.tcl
	mkdir -p doc/figures $(BUILD)/kaunas_bgs$(GRADE_SUFFIX)/logs
	LEVEL=kaunas_bgs BUILD_DIR=$(BUILD)/kaunas_bgs$(GRADE_SUFFIX) PICTURE_STAGE=place PICTURE_OUT=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/kaunas_bgs/picture.tcl \
	    > $(BUILD)/kaunas_bgs$(GRADE_SUFFIX)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(BUILD)/kaunas_bgs$(GRADE_SUFFIX)/logs/picture.log; exit 1; }

doc/figures/kaunas_bgs$(GRADE_SUFFIX).png: $(BUILD)/kaunas_bgs$(GRADE_SUFFIX)/final.odb flow/kaunas_bgs/picture.tcl
	mkdir -p doc/figures $(BUILD)/kaunas_bgs$(GRADE_SUFFIX)/logs
	LEVEL=kaunas_bgs BUILD_DIR=$(BUILD)/kaunas_bgs$(GRADE_SUFFIX) PICTURE_STAGE=final PICTURE_OUT=$@ PICTURE_WIDTH=640 \
	PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/kaunas_bgs/picture.tcl \
	    > $(BUILD)/kaunas_bgs$(GRADE_SUFFIX)/logs/picture_final.log 2>&1 \
	    || { tail -n 20 $(BUILD)/kaunas_bgs$(GRADE_SUFFIX)/logs/picture_final.log; exit 1; }

.PHONY: picture-kaunas_bgs
picture-kaunas_bgs: doc/figures/kaunas_bgs_placed$(GRADE_SUFFIX).png doc/figures/kaunas_bgs$(GRADE_SUFFIX).png
