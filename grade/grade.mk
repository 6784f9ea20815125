# ============================================================================
# grade.mk : sources, constraints and views of each speed grade
# ============================================================================

# The engine is built as one of two speed grades, 1.0 GHz (GRADE=1000, the
# default) and 1.1 GHz (GRADE=1100), each level into a folder of its own
# (build/LEVEL_repair and build/LEVEL_1100_repair). Both grades have one
# function, so their RTL and bench are a copy of rtl/ and tb/ with the
# patches of releases 1.2 and 1.3 and the repair's.
GRADE_PERIOD_NS_1000 := 1.0
GRADE_PERIOD_NS_1100 := 0.909
GRADE_PERIOD_NS      := $(GRADE_PERIOD_NS_$(GRADE))
ifeq ($(GRADE_PERIOD_NS),)
$(error GRADE=$(GRADE) names no speed grade; the grades are 1000 and 1100)
endif

GRADE_NAME        := $(if $(filter 1100,$(GRADE)),_1100)
GRADE_SUFFIX      := $(GRADE_NAME)_repair
GRADE_SLICE_BUILD := $(BUILD)/bgs_slice$(GRADE_SUFFIX)
GRADE_TOP_BUILD   := $(BUILD)/kaunas_bgs$(GRADE_SUFFIX)
GRADE_SRC         := $(GRADE_SLICE_BUILD)/src
GRADE_PATCHES     := eco/rtl.patch eco/tb.patch eco/slice_rtl.patch eco/slice_tb.patch \
                     repair/rtl.patch repair/tb.patch

# ----------------------------------------------------------------------------
# Design files and RTL
# ----------------------------------------------------------------------------
GRADE_SDC_bgs_slice  := constraints/bgs_slice$(GRADE_NAME).sdc
GRADE_SDC_kaunas_bgs := constraints/kaunas_bgs$(GRADE_NAME).sdc
GRADE_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv)) design.json designs/bgs_slice.json $(GRADE_PATCHES) grade/design.py \
                 $(GRADE_SDC_bgs_slice) $(GRADE_SDC_kaunas_bgs)

$(GRADE_SLICE_BUILD)/sources.stamp: $(GRADE_SOURCES) FORCE
	@$(call write_stamp,$@,$(GRADE_SOURCES),$(GRADE_PERIOD_NS))

$(GRADE_SLICE_BUILD)/design.json: $(GRADE_SLICE_BUILD)/sources.stamp
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC) $(GRADE_TOP_BUILD)
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) --no-backup-if-mismatch < $$patch; done
	python3 grade/design.py design.json $(GRADE_SRC) $(GRADE_PERIOD_NS) $(GRADE_SDC_kaunas_bgs) > $(GRADE_TOP_BUILD)/design.json.new
	mv $(GRADE_TOP_BUILD)/design.json.new $(GRADE_TOP_BUILD)/design.json
	python3 grade/design.py designs/bgs_slice.json $(GRADE_SRC) $(GRADE_PERIOD_NS) $(GRADE_SDC_bgs_slice) > $@.new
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
SDC_bgs_slice  := $(GRADE_SDC_bgs_slice)
SDC_kaunas_bgs := $(GRADE_SDC_kaunas_bgs)

# Each level's settings.tcl reads the grade's settings after its own
export FLOW_GRADE := $(GRADE)
GRADE_FLOW_bgs_slice  := flow/bgs_slice/grade_$(GRADE).tcl flow/bgs_slice/release_1_1_pins.tcl
GRADE_FLOW_kaunas_bgs := flow/kaunas_bgs/grade_$(GRADE).tcl flow/kaunas_bgs/release_1_1_pins.tcl

SIGNOFF_NAME_bgs_slice  := bgs_slice$(GRADE_SUFFIX)
SIGNOFF_NAME_kaunas_bgs := kaunas_bgs$(GRADE_SUFFIX)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The grade's top reads the grade's slice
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
HANDOFF_RELEASE         := views/kaunas_bgs$(GRADE_SUFFIX)

# The slice's run compares the views of the hand-off folder with the
# committed ones
signoff-bgs_slice: handoff-bgs_slice

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# At 0.909 ns the stream reset reaches three stream outputs through five
# cells, which miss the bound of one core period less the output budget.
# Each output is rebuilt from its register, as bgs_stream_port has it, so
# that the reset enters its last gate.
ifeq ($(GRADE),1100)
GRADE_RESET_OUTPUTS := m_depth_tvalid=u_stream_port.depth_held s_match_tready=u_stream_port.match_ready \
                       s_guide_tready=u_stream_port.guide_ready
SYNTH_AFTER_INPUTS_kaunas_bgs := grade/reset_last.py
define SYNTH_AFTER_kaunas_bgs
python3 grade/reset_last.py $(GRADE_TOP_BUILD)/synth.v $(GRADE_TOP_BUILD)/synth.v.new rst_stream_n test_mode \
	    u_stream_port.u_stream_reset.second $(GRADE_RESET_OUTPUTS) > $(GRADE_TOP_BUILD)/logs/reset_last.log
	cat $(GRADE_TOP_BUILD)/logs/reset_last.log
	mv $(GRADE_TOP_BUILD)/synth.v.new $(GRADE_TOP_BUILD)/synth.v
endef
endif

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
# Both levels' abstracts, timing views and spare inventories, copied from the
# hand-off folder after a layout change and committed with it
GRADE_VIEWS_bgs_slice  := $(addprefix $(HANDOFF)/bgs_slice/bgs_slice,.lef _ss.lib _tt.lib _ff.lib _spares.csv)
GRADE_VIEWS_kaunas_bgs := $(addprefix $(HANDOFF)/kaunas_bgs/kaunas_bgs,.lef _ss.lib _tt.lib _ff.lib _spares.csv)

.PHONY: grade-views-release
grade-views-release: $(GRADE_VIEWS_bgs_slice) $(GRADE_VIEWS_kaunas_bgs)
	mkdir -p views/bgs_slice$(GRADE_SUFFIX) views/kaunas_bgs$(GRADE_SUFFIX)
	cp $(GRADE_VIEWS_bgs_slice) views/bgs_slice$(GRADE_SUFFIX)/
	cp $(GRADE_VIEWS_kaunas_bgs) views/kaunas_bgs$(GRADE_SUFFIX)/
