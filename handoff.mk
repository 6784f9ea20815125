# ============================================================================
# handoff.mk : hand-off views of both levels for chip integration
# ============================================================================

include tools/handoff.mk

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff

# ----------------------------------------------------------------------------
# Sources of each level
# ----------------------------------------------------------------------------
# The final database and GDS of a level are read from HANDOFF_FROM_LEVEL.
HANDOFF_FROM_bgs_slice  ?= $(BUILD)/bgs_slice
HANDOFF_FROM_kaunas_bgs ?= $(BUILD)/kaunas_bgs

# The slice's abstract is the one that the top reads, taken from the slice
# views. The top's is written by the hand-off run.
HANDOFF_LEF_bgs_slice  ?= $(BUILD)/bgs_slice/views/bgs_slice.lef
HANDOFF_LEF_kaunas_bgs ?=

# The top times its slices by their hand-off view of the same corner
handoff_blocks_bgs_slice   =
handoff_blocks_kaunas_bgs  = $(HANDOFF)/bgs_slice/bgs_slice_$(1).lib

handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .sdc \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

# ----------------------------------------------------------------------------
# One run a corner
# ----------------------------------------------------------------------------
# The slow corner's run also writes the netlist, and the abstract where
# the level has none of its own.
# $(call handoff_corner_rules,level,corner)
define handoff_corner_rules
$(HANDOFF)/$(1)/$(1)_$(2).lib $(HANDOFF)/$(1)/$(1)_$(2).spef \
$(if $(filter ss,$(2)),$(HANDOFF)/$(1)/$(1).v $(if $(HANDOFF_LEF_$(1)),,$(HANDOFF)/$(1)/$(1).lef)) &: \
        $(HANDOFF_FROM_$(1))/final.odb $(call handoff_blocks_$(1),$(2)) $$(SDC_$(1)) \
        flow/$(1)/settings.tcl flow/common/handoff.tcl flow/common/stage.tcl flow/common/kit.tcl tools/handoff.mk
	$$(call handoff_run,LEVEL=$(1) BUILD_DIR=$(HANDOFF_FROM_$(1)) SDC='$$(SDC_$(1))' \
	    SDC_MODE=func SDC_NO_DRIVERS=1 HANDOFF_CORNER=$(2) HANDOFF_DIR=$(HANDOFF)/$(1) \
	    HANDOFF_BLOCK_LIBS='$(call handoff_blocks_$(1),$(2))' HANDOFF_LEF=$(if $(HANDOFF_LEF_$(1)),0,1),$(HANDOFF)/logs/$(1)_$(2).log)
	test -s $(HANDOFF)/$(1)/$(1)_$(2).lib
	test -s $(HANDOFF)/$(1)/$(1)_$(2).spef
endef
$(foreach level,$(LEVELS),\
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_corner_rules,$(level),$(corner)))))

# ----------------------------------------------------------------------------
# Copies and the folder's README
# ----------------------------------------------------------------------------
# The slice views are also written from the placed slice for CI, so the
# slice's abstract is copied only while VIEW_STAGE_bgs_slice is final.
define handoff_copy_rules
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_FROM_$(1))/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).sdc: $$(SDC_$(1))
	mkdir -p $$(@D)
	cp $$< $$@

ifneq ($(HANDOFF_LEF_$(1)),)
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_LEF_$(1))
	@test '$$(VIEW_STAGE_$(1))' = final || { echo "the $(1) views come from $$(VIEW_STAGE_$(1)), not final"; exit 1; }
	mkdir -p $$(@D)
	cp $$< $$@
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
$(foreach level,$(LEVELS),$(eval $(call handoff_copy_rules,$(level))))

.PHONY: handoff
handoff: handoff-bgs_slice handoff-kaunas_bgs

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
handoff_sdc                 := constraints of both modes, as committed
handoff_drivers_bgs_slice   := With ``SDC_NO_DRIVERS`` set it leaves out the driving cells of the inputs, as for the timing models.
handoff_drivers_kaunas_bgs  := It sets a driving cell on every input, and the timing models were written without those cells.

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
$(call handoff_row,$(1)_ss.spef,$(handoff_spef) SS)
$(call handoff_row,$(1)_tt.spef,$(handoff_spef) TT)
$(call handoff_row,$(1)_ff.spef,$(handoff_spef) FF)
$(call handoff_row,$(1).sdc,$(handoff_sdc))
$(handoff_rule)

Each timing model was written in a run with only its corner loaded,
with propagated clocks and the wires of the SPEF file of the same corner.
The kit has one set of extraction rules, so the three SPEF files hold the
same values.

The SDC file takes its mode from the environment variable ``SDC_MODE``
(``func`` or ``shift``, ``func`` when unset). It sources ``sdc.tcl`` of the
sign-off installation (``/opt/signoff/sdc.tcl``), whose ``at_mean_arrival``
counts the port delays from the mean clock arrival at the registers.
$(handoff_drivers_$(1))

The views were written at commit $(handoff_commit).
endef
