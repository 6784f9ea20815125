# ============================================================================
# handoff.mk : hand-off views of both levels for chip integration
# ============================================================================

include tools/handoff.mk

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

# Both levels are handed off, also where make builds only the top, since the
# top's views are written with the slice's
HANDOFF_LEVELS  := bgs_slice kaunas_bgs

# ----------------------------------------------------------------------------
# Sources of each level
# ----------------------------------------------------------------------------
# The final database and GDS of a level are read from HANDOFF_FROM_LEVEL.
# Release 1.2 hands off the top of its metal-only change, and
# HANDOFF_FROM_kaunas_bgs=$(BUILD)/kaunas_bgs gives the top of release 1.1.
HANDOFF_FROM_bgs_slice  ?= $(BUILD)/bgs_slice$(GRADE_SUFFIX)
HANDOFF_FROM_kaunas_bgs ?= $(ECO_BUILD)

# The slice's abstract is the one that the top reads, taken from the slice
# views. The top's is written by the hand-off run.
HANDOFF_LEF_bgs_slice  ?= $(BUILD)/bgs_slice$(GRADE_SUFFIX)/views/bgs_slice.lef
HANDOFF_LEF_kaunas_bgs ?=

# The top times its slices by their hand-off view of the same corner
handoff_blocks_bgs_slice   =
handoff_blocks_kaunas_bgs  = $(HANDOFF)/bgs_slice/bgs_slice_$(1).lib

handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _spares.csv \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# The folder that a level's views were written from. The file changes only
# with the folder, so that a switch to an older release, which file dates do
# not show, writes every view again.
define handoff_source_rules
$(HANDOFF)/$(1)/source.txt: FORCE
	mkdir -p $$(@D)
	echo '$(HANDOFF_FROM_$(1))' > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_source_rules,$(level))))

# ----------------------------------------------------------------------------
# One run a corner
# ----------------------------------------------------------------------------
# The slow corner's run also writes the netlist, and the abstract where
# the level has none of its own.
# $(call handoff_corner_rules,level,corner)
define handoff_corner_rules
$(HANDOFF)/$(1)/$(1)_$(2).lib $(HANDOFF)/$(1)/$(1)_$(2).spef \
$(if $(filter ss,$(2)),$(HANDOFF)/$(1)/$(1).v $(if $(HANDOFF_LEF_$(1)),,$(HANDOFF)/$(1)/$(1).lef)) &: \
        $(HANDOFF_FROM_$(1))/final.odb $(HANDOFF)/$(1)/source.txt $(call handoff_blocks_$(1),$(2)) $$(SDC_$(1)) \
        flow/$(1)/settings.tcl flow/common/handoff.tcl flow/common/stage.tcl flow/common/kit.tcl tools/handoff.mk
	$$(call handoff_run,LEVEL=$(1) BUILD_DIR=$(HANDOFF_FROM_$(1)) SDC='$$(SDC_$(1))' \
	    SDC_MODE=func SDC_NO_DRIVERS=1 HANDOFF_CORNER=$(2) HANDOFF_DIR=$(HANDOFF)/$(1) \
	    HANDOFF_BLOCK_LIBS='$(call handoff_blocks_$(1),$(2))' HANDOFF_LEF=$(if $(HANDOFF_LEF_$(1)),0,1),$(HANDOFF)/logs/$(1)_$(2).log)
	test -s $(HANDOFF)/$(1)/$(1)_$(2).lib
	test -s $(HANDOFF)/$(1)/$(1)_$(2).spef
endef
$(foreach level,$(HANDOFF_LEVELS),\
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_corner_rules,$(level),$(corner)))))

# ----------------------------------------------------------------------------
# One run a mode
# ----------------------------------------------------------------------------
# The constraints of each mode are read on the final layout with the slow
# corner's parasitics and written back standalone, drivers included.
# $(call handoff_mode_rules,level,mode)
define handoff_mode_rules
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF)/$(1)/$(1)_ss.spef $(HANDOFF_FROM_$(1))/final.odb $(HANDOFF)/$(1)/source.txt \
        $(call handoff_blocks_$(1),ss) $$(SDC_$(1)) \
        flow/$(1)/settings.tcl flow/common/handoff.tcl flow/common/stage.tcl flow/common/kit.tcl tools/handoff.mk
	$$(call handoff_run,LEVEL=$(1) BUILD_DIR=$(HANDOFF_FROM_$(1)) SDC='$$(SDC_$(1))' \
	    HANDOFF_MODE=$(2) HANDOFF_DIR=$(HANDOFF)/$(1) \
	    HANDOFF_BLOCK_LIBS='$(call handoff_blocks_$(1),ss)',$(HANDOFF)/logs/$(1)_$(2).log)
	test -s $$@
endef
$(foreach level,$(HANDOFF_LEVELS),\
  $(foreach mode,$(HANDOFF_MODES),\
    $(eval $(call handoff_mode_rules,$(level),$(mode)))))

# ----------------------------------------------------------------------------
# Copies and the folder's README
# ----------------------------------------------------------------------------
# The slice views are also written from the placed slice for CI, so the
# slice's abstract is copied only while VIEW_STAGE_bgs_slice is final.
define handoff_copy_rules
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_FROM_$(1))/final.gds $(HANDOFF)/$(1)/source.txt
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_spares.csv: $(HANDOFF_FROM_$(1))/spares/final.csv $(HANDOFF)/$(1)/source.txt
	mkdir -p $$(@D)
	{ echo '# Generated by make handoff-$(1) from the final database.'; cat $$<; } > $$@.new
	mv $$@.new $$@

# A copied abstract gets the same first line as one that the hand-off run
# writes
ifneq ($(HANDOFF_LEF_$(1)),)
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_LEF_$(1))
	@test '$$(VIEW_STAGE_$(1))' = final || { echo "the $(1) views come from $$(VIEW_STAGE_$(1)), not final"; exit 1; }
	mkdir -p $$(@D)
	{ echo '# Generated by make handoff-$(1) from the final database.'; sed '1{/^#/d}' $$<; } > $$@.new
	mv $$@.new $$@
endif

$(HANDOFF)/$(1)/README.rst: private export HANDOFF_README = $$(call handoff_readme,$(1))
$(HANDOFF)/$(1)/README.rst: $(call handoff_files,$(1))
	printf '%s\n' "$$$$HANDOFF_README" > $$@.new
	changes=$$$$(git status --porcelain | cut -c4-); \
	if [ -n "$$$$changes" ]; then \
	    printf '\nThe checkout also held uncommitted changes to the files below.\n\n'; \
	    printf -- '- ``%s``\n' $$$$changes; \
	fi >> $$@.new
	printf '\nThe sha256 checksums of the files are given below.\n\n::\n\n' >> $$@.new
	cd $$(@D) && sha256sum $$(notdir $$^) | sed 's/^/    /' >> README.rst.new
	mv $$@.new $$@

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF)/$(1)/README.rst
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copy_rules,$(level))))

# make handoff takes the levels as they were built and signed off. Their
# final databases, GDS files and the slice's abstract are marked old, so
# that no layout step is remade, also in a fresh checkout whose scripts are
# newer than the build.
handoff_taken = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_FROM_$(level))/final.odb $(HANDOFF_FROM_$(level))/final.gds \
                  $(HANDOFF_FROM_$(level))/spares/final.csv $(HANDOFF_LEF_$(level)))

.PHONY: handoff
handoff:
	@for file in $(handoff_taken); do \
	    test -s $$file || { echo "$$file is not built, and make handoff builds no level"; exit 1; }; \
	done
	$(MAKE) --no-print-directory $(addprefix -o ,$(handoff_taken)) handoff-bgs_slice handoff-kaunas_bgs

# ----------------------------------------------------------------------------
# Committed views of the top
# ----------------------------------------------------------------------------
# The top's abstract and timing views are committed under views/kaunas_bgs/,
# and its sign-off run compares them with the ones built here. After a
# layout change, make handoff-release copies the new views there, to be
# committed with the change.
HANDOFF_RELEASE  ?= views/kaunas_bgs
handoff_released := $(addprefix $(HANDOFF)/kaunas_bgs/kaunas_bgs,.lef _spares.csv $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)) \
                    $(HANDOFF)/bgs_slice/bgs_slice_spares.csv

# A metal-only change keeps the pins and obstructions of the top, so its
# abstract must come out equal to the committed one, and a LEF that differs
# stops the copy. HANDOFF_SAME_LEF=0 lets a base-layer release through.
HANDOFF_SAME_LEF ?= 1

.PHONY: handoff-release
handoff-release: $(handoff_released)
	$(if $(filter 1,$(HANDOFF_SAME_LEF)),cmp $(HANDOFF)/kaunas_bgs/kaunas_bgs.lef $(HANDOFF_RELEASE)/kaunas_bgs.lef)
	mkdir -p $(HANDOFF_RELEASE)
	cp $^ $(HANDOFF_RELEASE)/

# ----------------------------------------------------------------------------
# README text
# ----------------------------------------------------------------------------
handoff_gds                 := layout, copied from the final GDS
handoff_lef_bgs_slice       := abstract that the top reads: outline, signal and supply pins, obstructions
handoff_lef_kaunas_bgs      := abstract: outline, signal and supply pins, obstructions around the keep-out
handoff_lib                 := functional timing model at corner
handoff_netlist_bgs_slice   := final netlist, scan chains included
handoff_netlist_kaunas_bgs  := final netlist, scan chains included, each slice an instance of ``bgs_slice``
handoff_spef                := extracted parasitics at corner
handoff_sdc                 := standalone constraints of the
handoff_spares              := spare cells: name, kind, group, cell and centre in um

handoff_commit  = $(shell git rev-parse HEAD)
handoff_rule    = ======================  ==============================================================
handoff_row     = $(shell printf '%-22s  %s' '$(1)' '$(2)')

# $(call handoff_readme,level)
define handoff_readme
===============================
$(1) hand-off views
===============================

These views of ``$(1)`` were written by ``make handoff-$(1)`` from
``$(HANDOFF_FROM_$(1))/final.odb`` and ``final.gds``. The files are listed in
the table below.

$(handoff_rule)
$(call handoff_row,File,Content)
$(handoff_rule)
$(call handoff_row,$(1).gds,$(handoff_gds))
$(call handoff_row,$(1).lef,$(handoff_lef_$(1)))
$(call handoff_row,$(1)_ss.lib,$(handoff_lib) SS)
$(call handoff_row,$(1)_tt.lib,$(handoff_lib) TT)
$(call handoff_row,$(1)_ff.lib,$(handoff_lib) FF)
$(call handoff_row,$(1).v,$(handoff_netlist_$(1)))
$(call handoff_row,$(1)_spares.csv,$(handoff_spares))
$(call handoff_row,$(1)_ss.spef,$(handoff_spef) SS)
$(call handoff_row,$(1)_tt.spef,$(handoff_spef) TT)
$(call handoff_row,$(1)_ff.spef,$(handoff_spef) FF)
$(call handoff_row,$(1)_func.sdc,$(handoff_sdc) functional mode)
$(call handoff_row,$(1)_shift.sdc,$(handoff_sdc) scan shift mode)
$(handoff_rule)

Each timing model was written in a run with only its corner loaded, in
the functional mode, with propagated clocks, the wires of the SPEF file of
the same corner and no driving cell on any input. The kit has one set of
extraction rules, so the three SPEF files hold the same values. The first
line of each LEF and Liberty file names the make target that wrote it.
The models hold no on-chip variation and give the latency at each clock
pin as clock tree paths, so they are timed with propagated clocks and the
reader's own derate.

Each SDC file holds the constraints of one mode as the timer read them on
the final layout at SS, written back by the timer. It sources no other file
and reads no environment variable. The port delays count from the clock
arrival at one register (``-reference_pin``), the one nearest the mean
arrival of its clock at SS, as the committed constraints ask. A reader that
drops that option counts them from the clock edge instead. Every input has
the driving cell of the committed constraints.

The views were written at commit $(handoff_commit).
endef
