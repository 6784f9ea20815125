# ============================================================================
# grade.mk : the 1.1 GHz grade's sources, constraints and views
# ============================================================================

# The level rules build a speed grade into folders of its own when make gets
# GRADE. Its function is release 1.3's, so its RTL and bench are a copy of
# rtl/ and tb/ with the release 1.2 and 1.3 patches, and then the grade's own.
ifneq ($(GRADE),1100)
$(error GRADE=$(GRADE) names no speed grade; the one grade is 1100)
endif

GRADE_PERIOD_NS   := 0.909
GRADE_SLICE_BUILD := $(BUILD)/bgs_slice_1100
GRADE_TOP_BUILD   := $(BUILD)/kaunas_bgs_1100
GRADE_SRC         := $(GRADE_SLICE_BUILD)/src
GRADE_PATCHES     := eco/rtl.patch eco/tb.patch eco/slice_rtl.patch eco/slice_tb.patch \
                     $(sort $(wildcard grade/rtl/*.patch))

# ----------------------------------------------------------------------------
# Design files and RTL
# ----------------------------------------------------------------------------
GRADE_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv)) design.json designs/bgs_slice.json $(GRADE_PATCHES) grade/design.py \
                 constraints/bgs_slice_1100.sdc constraints/kaunas_bgs_1100.sdc

$(GRADE_SLICE_BUILD)/sources.stamp: $(GRADE_SOURCES) FORCE
	@$(call write_stamp,$@,$(GRADE_SOURCES),$(GRADE_PERIOD_NS))

$(GRADE_SLICE_BUILD)/design.json: $(GRADE_SLICE_BUILD)/sources.stamp
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC) $(GRADE_TOP_BUILD)
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) --no-backup-if-mismatch < $$patch; done
	python3 grade/design.py design.json $(GRADE_SRC) $(GRADE_PERIOD_NS) constraints/kaunas_bgs_1100.sdc > $(GRADE_TOP_BUILD)/design.json.new
	mv $(GRADE_TOP_BUILD)/design.json.new $(GRADE_TOP_BUILD)/design.json
	python3 grade/design.py designs/bgs_slice.json $(GRADE_SRC) $(GRADE_PERIOD_NS) constraints/bgs_slice_1100.sdc > $@.new
	mv $@.new $@

$(GRADE_TOP_BUILD)/design.json: $(GRADE_SLICE_BUILD)/design.json

.PHONY: grade-sources
grade-sources: $(GRADE_SLICE_BUILD)/design.json

GRADE_PATCHED := $(sort $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(GRADE_PATCHES) 2>/dev/null))
grade_rtl      = $(foreach file,$(1),$(if $(filter $(file),$(GRADE_PATCHED)),$(GRADE_SRC)/$(file),$(file)))

DESIGN_bgs_slice  := $(GRADE_SLICE_BUILD)/design.json
DESIGN_kaunas_bgs := $(GRADE_TOP_BUILD)/design.json
RTL_bgs_slice      = $(call grade_rtl,$(call design_files,designs/bgs_slice.json))
RTL_kaunas_bgs     = $(call grade_rtl,$(call design_files,design.json))

$(addprefix $(GRADE_SRC)/,$(GRADE_PATCHED)): $(GRADE_SLICE_BUILD)/design.json
	test -f $@

# ----------------------------------------------------------------------------
# Constraints, layout settings and sign-off
# ----------------------------------------------------------------------------
SDC_bgs_slice  := constraints/bgs_slice_1100.sdc
SDC_kaunas_bgs := constraints/kaunas_bgs_1100.sdc

# Each level's settings.tcl reads the grade's settings after its own
export FLOW_GRADE := 1100
GRADE_FLOW_bgs_slice  := flow/bgs_slice/grade_1100.tcl flow/bgs_slice/release_1_1_pins.tcl
GRADE_FLOW_kaunas_bgs := flow/kaunas_bgs/grade_1100.tcl flow/kaunas_bgs/release_1_1_pins.tcl

SIGNOFF_NAME_bgs_slice  := bgs_slice_1100
SIGNOFF_NAME_kaunas_bgs := kaunas_bgs_1100

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The grade's top reads the grade's slice. The release 1.1 slice views are
# the defaults elsewhere and have the same pins, so each is named here.
SLICE_VIEWS  := $(GRADE_SLICE_BUILD)/views
SLICE_LEF    := $(SLICE_VIEWS)/bgs_slice.lef
SLICE_LIB_SS := $(SLICE_VIEWS)/bgs_slice_ss.lib
SLICE_LIB_TT := $(SLICE_VIEWS)/bgs_slice_tt.lib
SLICE_LIB_FF := $(SLICE_VIEWS)/bgs_slice_ff.lib
SLICE_GDS    := $(GRADE_SLICE_BUILD)/final.gds

HANDOFF                 := $(GRADE_TOP_BUILD)/handoff
HANDOFF_FROM_bgs_slice  := $(GRADE_SLICE_BUILD)
HANDOFF_FROM_kaunas_bgs := $(GRADE_TOP_BUILD)
HANDOFF_LEF_bgs_slice   := $(SLICE_LEF)
HANDOFF_RELEASE         := views/kaunas_bgs_1100

# The slice's run compares the views of the hand-off folder with the
# committed ones
signoff-bgs_slice: handoff-bgs_slice

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# The stream reset reaches three stream outputs through five cells, which
# miss the bound of one core period less the output budget. Each output is
# rebuilt from its register, as bgs_stream_port has it, so that the reset
# enters its last gate.
GRADE_RESET_OUTPUTS := m_depth_tvalid=u_stream_port.depth_held s_match_tready=u_stream_port.match_ready \
                       s_guide_tready=u_stream_port.guide_ready
SYNTH_AFTER_INPUTS_kaunas_bgs := grade/reset_last.py
define SYNTH_AFTER_kaunas_bgs
python3 grade/reset_last.py $(GRADE_TOP_BUILD)/synth.v $(GRADE_TOP_BUILD)/synth.v.new rst_stream_n test_mode \
	    u_stream_port.u_stream_reset.second $(GRADE_RESET_OUTPUTS) > $(GRADE_TOP_BUILD)/logs/reset_last.log
	cat $(GRADE_TOP_BUILD)/logs/reset_last.log
	mv $(GRADE_TOP_BUILD)/synth.v.new $(GRADE_TOP_BUILD)/synth.v
endef

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
# Both levels' abstracts, timing views and spare inventories, copied from the
# hand-off folder after a layout change and committed with it
GRADE_VIEWS_bgs_slice  := $(addprefix $(HANDOFF)/bgs_slice/bgs_slice,.lef _ss.lib _tt.lib _ff.lib _spares.csv)
GRADE_VIEWS_kaunas_bgs := $(addprefix $(HANDOFF)/kaunas_bgs/kaunas_bgs,.lef _ss.lib _tt.lib _ff.lib _spares.csv)

.PHONY: grade-views-release
grade-views-release: $(GRADE_VIEWS_bgs_slice) $(GRADE_VIEWS_kaunas_bgs)
	mkdir -p views/bgs_slice_1100 views/kaunas_bgs_1100
	cp $(GRADE_VIEWS_bgs_slice) views/bgs_slice_1100/
	cp $(GRADE_VIEWS_kaunas_bgs) views/kaunas_bgs_1100/
