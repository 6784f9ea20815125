# ============================================================================
# derivative.mk : sources, constraints and views of kaunas_bgs6
# ============================================================================

# The six-slice derivative builds only a top, into build/kaunas_bgs6_repair,
# around the 1.0 GHz grade's slice as it was signed off. Its function is the
# grades', so its RTL and bench are a copy of rtl/ and tb/ with the patches
# of releases 1.2 and 1.3, the derivative's own, and then the repair's.
ifneq ($(DERIVATIVE),6)
$(error DERIVATIVE=$(DERIVATIVE) names no derivative; the one derivative is 6)
endif

DERIVATIVE_SLICES  := 6
DERIVATIVE_BUILD   := $(BUILD)/kaunas_bgs6_repair
DERIVATIVE_SRC     := $(DERIVATIVE_BUILD)/src
DERIVATIVE_PATCHES := eco/rtl.patch eco/tb.patch eco/slice_rtl.patch eco/slice_tb.patch \
                      kaunas_bgs6/rtl.patch kaunas_bgs6/tb.patch repair/rtl.patch repair/tb.patch

LEVELS := kaunas_bgs

# ----------------------------------------------------------------------------
# Design file and RTL
# ----------------------------------------------------------------------------
DERIVATIVE_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv)) design.json $(DERIVATIVE_PATCHES) kaunas_bgs6/design.py

$(DERIVATIVE_BUILD)/sources.stamp: $(DERIVATIVE_SOURCES) FORCE
	@$(call write_stamp,$@,$(DERIVATIVE_SOURCES),$(DERIVATIVE_SLICES))

$(DERIVATIVE_BUILD)/design.json: $(DERIVATIVE_BUILD)/sources.stamp
	rm -rf $(DERIVATIVE_SRC)
	mkdir -p $(DERIVATIVE_SRC)
	cp -r rtl tb $(DERIVATIVE_SRC)/
	for patch in $(DERIVATIVE_PATCHES); do patch -s -p1 -d $(DERIVATIVE_SRC) --no-backup-if-mismatch < $$patch; done
	python3 kaunas_bgs6/design.py design.json $(DERIVATIVE_SRC) $(DERIVATIVE_SLICES) constraints/kaunas_bgs6.sdc \
	    flow/kaunas_bgs6/settings.tcl > $@.new
	mv $@.new $@

.PHONY: derivative-sources
derivative-sources: $(DERIVATIVE_BUILD)/design.json

DERIVATIVE_PATCHED := $(sort $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(DERIVATIVE_PATCHES) 2>/dev/null))
derivative_rtl      = $(foreach file,$(1),$(if $(filter $(file),$(DERIVATIVE_PATCHED)),$(DERIVATIVE_SRC)/$(file),$(file)))

DESIGN_kaunas_bgs := $(DERIVATIVE_BUILD)/design.json
RTL_kaunas_bgs     = $(call derivative_rtl,$(call design_files,design.json))

$(addprefix $(DERIVATIVE_SRC)/,$(DERIVATIVE_PATCHED)): $(DERIVATIVE_BUILD)/design.json
	test -f $@

# ----------------------------------------------------------------------------
# Constraints, layout settings and sign-off
# ----------------------------------------------------------------------------
SDC_kaunas_bgs := constraints/kaunas_bgs6.sdc

# The top's settings.tcl reads the derivative's after its own
export FLOW_DERIVATIVE := 6
DERIVATIVE_FLOW := $(sort $(wildcard flow/kaunas_bgs6/*.tcl))
GRADE_FLOW_kaunas_bgs := $(DERIVATIVE_FLOW)

SIGNOFF_NAME_kaunas_bgs := kaunas_bgs6_repair

# ----------------------------------------------------------------------------
# The 1.0 GHz grade's slice
# ----------------------------------------------------------------------------
# The derivative reads the slice's views and GDS where the 1.0 GHz grade
# builds them. kaunas_bgs6/slice.sha256 holds their checksums from that
# grade's release build, and derivative-slice-compare stops on any other file.
SLICE_BUILD  := $(BUILD)/bgs_slice_repair
SLICE_VIEWS  := $(SLICE_BUILD)/views
SLICE_LEF    := $(SLICE_VIEWS)/bgs_slice.lef
SLICE_LIB_SS := $(SLICE_VIEWS)/bgs_slice_ss.lib
SLICE_LIB_TT := $(SLICE_VIEWS)/bgs_slice_tt.lib
SLICE_LIB_FF := $(SLICE_VIEWS)/bgs_slice_ff.lib
SLICE_GDS    := $(SLICE_BUILD)/final.gds

HANDOFF                 := $(DERIVATIVE_BUILD)/handoff
HANDOFF_FROM_bgs_slice  := $(SLICE_BUILD)
HANDOFF_FROM_kaunas_bgs := $(DERIVATIVE_BUILD)
HANDOFF_LEF_bgs_slice   := $(SLICE_LEF)
HANDOFF_RELEASE         := views/kaunas_bgs6_repair

# The placement's drop estimate feeds the grid at these sources
$(DERIVATIVE_BUILD)/place.stamp: signoff/kaunas_bgs6.sources.toml

# ----------------------------------------------------------------------------
# Stages of the derivative's own
# ----------------------------------------------------------------------------
# The arch, pockets and pins, and the slice clock tree, follow the six-slice
# floorplan. Every other stage is the top's.
STAGE_SCRIPT_kaunas_bgs_floorplan := flow/kaunas_bgs6/floorplan.tcl
STAGE_SCRIPT_kaunas_bgs_cts       := flow/kaunas_bgs6/cts.tcl

# ----------------------------------------------------------------------------
# Checks of the slice files
# ----------------------------------------------------------------------------
include kaunas_bgs6/checks.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The derivative's top is built up to its GDS and hand-off views, the slice
# files that it read are compared with the listed ones, and the sign-off run
# judges it with the 1.0 GHz slice's run, which that grade made before. Every
# own check then runs on it. SIGNOFF_ARGS passes options such as --record to
# the run, and SIGNOFF_JOBS its cores.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 7

.PHONY: derivative-signoff derivative-picture
derivative-signoff: $(DERIVATIVE_BUILD)/final.gds signoff/kaunas_bgs6.sources.toml
	$(MAKE) --no-print-directory derivative-slice-compare check-derivative-slice-compare
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory check-port-skew-bgs_slice check-fault-inputs
	signoff run signoff/$(SIGNOFF_NAME_kaunas_bgs).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory check-own

# Pictures of the placed and the routed top
derivative-picture: doc/figures/kaunas_bgs_placed$(GRADE_SUFFIX).png doc/figures/kaunas_bgs$(GRADE_SUFFIX).png

# Stream port slack and the row channel's overflow on a stage's global routes
REPORT_STAGE ?= place
.PHONY: derivative-stream-report
derivative-stream-report: $(DERIVATIVE_BUILD)/$(REPORT_STAGE).odb flow/kaunas_bgs6/stream_report.tcl
	LEVEL=kaunas_bgs BUILD_DIR=$(DERIVATIVE_BUILD) SDC='$(SDC_kaunas_bgs)' REPORT_STAGE=$(REPORT_STAGE) \
	REPORT_OUT=$(DERIVATIVE_BUILD)/reports/stream_$(REPORT_STAGE).txt \
	$(LAYOUT_TOOL) -threads 4 -no_splash -exit flow/kaunas_bgs6/stream_report.tcl \
	    > $(DERIVATIVE_BUILD)/logs/stream_$(REPORT_STAGE).log 2>&1 || { tail -n 20 $(DERIVATIVE_BUILD)/logs/stream_$(REPORT_STAGE).log; exit 1; }
	cat $(DERIVATIVE_BUILD)/reports/stream_$(REPORT_STAGE).txt

# The derivative's abstract is new, so the hand-off copy does not compare it
# with a committed one
HANDOFF_SAME_LEF := 0
