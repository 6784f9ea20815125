# ============================================================================
# slice.mk : release 1.3 metal-only change of the release 1.1 slice
# ============================================================================

ECO_SLICE_BUILD     := $(BUILD)/bgs_slice_eco
ECO_SLICE_TOP_BUILD := $(BUILD)/kaunas_bgs_eco_slice
ECO_SLICE_SRC       := $(ECO_SLICE_BUILD)/src
ECO_SLICE_PATCHES   := eco/rtl.patch eco/tb.patch eco/slice_rtl.patch eco/slice_tb.patch

# ----------------------------------------------------------------------------
# Patched copy of the RTL and testbench
# ----------------------------------------------------------------------------
# Both releases' patches, in order, on one copy. The slice's design file and
# the top's read a file from the copy only where a patch changed it.
ECO_SLICE_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv)) design.json $(DESIGN_bgs_slice) $(ECO_SLICE_PATCHES) eco/design.py

$(ECO_SLICE_BUILD)/sources.stamp: $(ECO_SLICE_SOURCES) FORCE
	@$(call write_stamp,$@,$(ECO_SLICE_SOURCES),)

$(ECO_SLICE_BUILD)/design.json: $(ECO_SLICE_BUILD)/sources.stamp
	rm -rf $(ECO_SLICE_SRC)
	mkdir -p $(ECO_SLICE_SRC) $(ECO_SLICE_TOP_BUILD)
	cp -r rtl tb $(ECO_SLICE_SRC)/
	for patch in $(ECO_SLICE_PATCHES); do patch -s -p1 -d $(ECO_SLICE_SRC) --no-backup-if-mismatch < $$patch; done
	python3 eco/design.py design.json $(ECO_SLICE_SRC) > $(ECO_SLICE_TOP_BUILD)/design.json.new
	mv $(ECO_SLICE_TOP_BUILD)/design.json.new $(ECO_SLICE_TOP_BUILD)/design.json
	python3 eco/design.py $(DESIGN_bgs_slice) $(ECO_SLICE_SRC) > $@.new
	mv $@.new $@

$(ECO_SLICE_TOP_BUILD)/design.json: $(ECO_SLICE_BUILD)/design.json

.PHONY: eco-slice-sources
eco-slice-sources: $(ECO_SLICE_BUILD)/design.json

# The slice's RTL list with each patched file taken from the copy
ECO_SLICE_PATCHED := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_SLICE_PATCHES) 2>/dev/null)
ECO_SLICE_RTL     := $(foreach file,$(RTL_bgs_slice),$(if $(filter $(file),$(ECO_SLICE_PATCHED)),$(ECO_SLICE_SRC)/$(file),$(file)))

# ----------------------------------------------------------------------------
# Synthesis of the patched slice
# ----------------------------------------------------------------------------
$(ECO_SLICE_BUILD)/synth.stamp: $(SDC_bgs_slice) tools/synth.tcl $(FLOW_COMMON) FORCE | $(ECO_SLICE_BUILD)/design.json
	@$(call write_stamp,$@,$(ECO_SLICE_RTL) $(filter-out FORCE,$^),$(TOOL_SETTINGS) $(RESETS_bgs_slice))

$(ECO_SLICE_BUILD)/synth.v: $(ECO_SLICE_BUILD)/synth.stamp
	$(call synthesize,bgs_slice_eco,bgs_slice,$(SDC_bgs_slice),$(ECO_SLICE_RTL),$(RESETS_bgs_slice),,)

.PHONY: eco-slice-synth
eco-slice-synth: $(ECO_SLICE_BUILD)/synth.v

# ----------------------------------------------------------------------------
# Starts
# ----------------------------------------------------------------------------
# The release 1.1 slice and the release 1.2 top, rebuilt by their own
# stages. The change stops unless their final DEF and GDS files are those of
# the release records, byte for byte, as eco/slice_start.sha256 lists them.
.PHONY: eco-slice-start
eco-slice-start: $(BUILD)/bgs_slice/final.gds $(ECO_BUILD)/final.gds
	cd $(BUILD) && sha256sum --check --quiet $(CURDIR)/eco/slice_start.sha256 \
	    || { echo "the rebuilt starts are not releases 1.1 and 1.2: see eco/slice_start.sha256"; exit 1; }
	@echo "eco-slice-start: the slice of release 1.1 and the top of release 1.2 are as released"

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# First the spare-cell derivation of release 1.2, which must find that the
# groups within reach cannot hold the new logic. It lists the registers
# whose next state changed. The base-layer patch then copies their new cones
# from the patched synthesis (eco/slice_cone.py), and the committed patch
# eco/slice_patch.csv must equal the derived one.
ECO_SLICE_PATCH     := eco/slice_patch.csv
ECO_SLICE_DERIVED   := $(ECO_SLICE_BUILD)/patch/slice_patch.csv
ECO_SLICE_START_DEF := $(BUILD)/bgs_slice/final.def
ECO_SLICE_LIBERTY    = $(call kit_files,[kit_liberty ss])
ECO_SLICE_DERIVE_IN  = $(ECO_SLICE_BUILD)/synth.v $(BUILD)/bgs_slice/final.v $(ECO_SLICE_START_DEF) eco/slice_start.sha256 \
                       $(BUILD)/bgs_slice/spares/final.csv eco/derive.py eco/slice_cone.py

$(ECO_SLICE_BUILD)/patch.stamp: $(ECO_SLICE_BUILD)/synth.v eco-slice-start FORCE
	@$(call write_stamp,$@,$(ECO_SLICE_DERIVE_IN),)

$(ECO_SLICE_DERIVED): $(ECO_SLICE_BUILD)/patch.stamp
	mkdir -p $(@D)
	status=0; python3 eco/derive.py --top bgs_slice --block fakeram_256x64 --old-netlist $(BUILD)/bgs_slice/final.v \
	    --new-netlist $(ECO_SLICE_BUILD)/synth.v --def $(ECO_SLICE_START_DEF) --spares $(BUILD)/bgs_slice/spares/final.csv \
	    --liberty $(ECO_SLICE_LIBERTY) --lef $(ECO_CELL_LEFS) --out $(@D)/spare_patch.csv --report $(@D)/derive.txt \
	    --changed $(@D)/changed.txt > $(@D)/derive.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "the spares within reach hold the change: see $(@D)/spare_patch.csv"; exit 1; fi; \
	grep -q "the change needs base layers" $(@D)/derive.log \
	    || { tail -n 5 $(@D)/derive.log; echo "the spare-cell derivation stopped for another reason"; exit 1; }
	grep -E "^register|rectified|cells:|ERROR" $(@D)/derive.log
	python3 eco/slice_cone.py --old-netlist $(BUILD)/bgs_slice/final.v --new-netlist $(ECO_SLICE_BUILD)/synth.v \
	    --changed $(@D)/changed.txt --def $(ECO_SLICE_START_DEF) --liberty $(ECO_SLICE_LIBERTY) --out $@.new
	mv $@.new $@

.PHONY: eco-slice-patch eco-slice-patch-release
eco-slice-patch: $(ECO_SLICE_DERIVED)
	diff -q $(ECO_SLICE_DERIVED) $(ECO_SLICE_PATCH) \
	    || { echo "$(ECO_SLICE_PATCH) is not the derived patch $(ECO_SLICE_DERIVED)"; exit 1; }

eco-slice-patch-release: $(ECO_SLICE_DERIVED)
	cp $< $(ECO_SLICE_PATCH)

# ----------------------------------------------------------------------------
# Patched slice
# ----------------------------------------------------------------------------
# The patch applied to the release database (slice_base.tcl), the changed
# nets routed with every other net held (slice_hold.tcl, in a session read
# from a copy of the patched DEF) and spliced into a copy of the patched DEF
# (splice.py), the router's check on the result (slice_check.tcl), then the
# slice's own final stage, all in the change's folder
ECO_SLICE_STAGE_IN = $(ECO_SLICE_PATCH) eco/slice_base.tcl eco/slice_hold.tcl eco/splice.py eco/slice_check.tcl \
                     $(BUILD)/bgs_slice/final.odb $(SDC_bgs_slice) flow/bgs_slice/settings.tcl $(FLOW_COMMON)
ECO_SLICE_RUN      = LEVEL=bgs_slice BUILD_DIR=$(ECO_SLICE_BUILD) SDC='$(SDC_bgs_slice)'

$(ECO_SLICE_BUILD)/eco.stamp: eco-slice-patch FORCE
	@$(call write_stamp,$@,$(ECO_SLICE_STAGE_IN),$(TOOL_SETTINGS))

$(ECO_SLICE_BUILD)/eco.odb: $(ECO_SLICE_BUILD)/eco.stamp
	mkdir -p $(ECO_SLICE_BUILD)/logs $(ECO_SLICE_BUILD)/reports $(ECO_SLICE_BUILD)/hold
	$(ECO_SLICE_RUN) ECO_START=$(BUILD)/bgs_slice/final.odb ECO_PATCH=$(ECO_SLICE_PATCH) \
	$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit eco/slice_base.tcl \
	    > $(ECO_SLICE_BUILD)/logs/base.log 2>&1 || { tail -n 30 $(ECO_SLICE_BUILD)/logs/base.log; exit 1; }
	cp $(ECO_SLICE_BUILD)/patched.def $(ECO_SLICE_BUILD)/hold/patched.def
	$(ECO_SLICE_RUN) HOLD_DEF=$(ECO_SLICE_BUILD)/hold/patched.def HOLD_NETS=$(ECO_SLICE_BUILD)/changed_nets.txt \
	HOLD_OUT=$(ECO_SLICE_BUILD)/hold/routed.def \
	$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit eco/slice_hold.tcl \
	    > $(ECO_SLICE_BUILD)/logs/hold.log 2>&1 || { tail -n 30 $(ECO_SLICE_BUILD)/logs/hold.log; exit 1; }
	python3 eco/splice.py $(ECO_SLICE_BUILD)/patched.def $(ECO_SLICE_BUILD)/hold/routed.def \
	    $(ECO_SLICE_BUILD)/changed_nets.txt $(ECO_SLICE_BUILD)/spliced.def
	$(ECO_SLICE_RUN) SPLICED_DEF=$(ECO_SLICE_BUILD)/spliced.def \
	$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit eco/slice_check.tcl \
	    > $(ECO_SLICE_BUILD)/logs/check.log 2>&1 || { tail -n 30 $(ECO_SLICE_BUILD)/logs/check.log; exit 1; }
	grep -h "^patch:\|^legalization:\|^hold:\|^splice:\|^router violations" $(ECO_SLICE_BUILD)/logs/*.log
	test -s $@

$(ECO_SLICE_BUILD)/final.stamp: $(ECO_SLICE_BUILD)/eco.odb FORCE
	@$(call write_stamp,$@,$(ECO_SLICE_BUILD)/eco.odb flow/bgs_slice/final.tcl $(ECO_SLICE_STAGE_IN),$(TOOL_SETTINGS))

$(ECO_SLICE_BUILD)/final.odb: $(ECO_SLICE_BUILD)/final.stamp
	$(ECO_SLICE_RUN) SLICE_ECO=1 $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit flow/bgs_slice/final.tcl \
	    > $(ECO_SLICE_BUILD)/logs/final.log 2>&1 || { tail -n 30 $(ECO_SLICE_BUILD)/logs/final.log; exit 1; }
	test -s $@

$(ECO_SLICE_BUILD)/final.gds: $(ECO_SLICE_BUILD)/final.odb flow/common/gds_merge.py flow/common/kit.tcl
	@test -n '$(KIT_GDS)' || { echo "no kit GDS files: FLOW_HOME unset or kit.tcl unreadable"; exit 1; }
	klayout -zz -r flow/common/gds_merge.py -rd design=$(ECO_SLICE_BUILD)/final.def -rd lyt=$(KIT_LYT) \
	    -rd lefs='$(KIT_LEFS)' -rd gds='$(KIT_GDS)' -rd empty='$(KIT_EMPTY)' -rd out=$@.new \
	    > $(ECO_SLICE_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_SLICE_BUILD)/logs/gds.log; rm -f $@.new; exit 1; }
	mv $@.new $@

.PHONY: eco-slice eco-slice-gds
eco-slice: $(ECO_SLICE_BUILD)/final.odb
eco-slice-gds: $(ECO_SLICE_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Views of the patched slice
# ----------------------------------------------------------------------------
# Written as the release slice's are, one corner at a time, into the change's
# folder. The abstract must equal the release 1.1 slice's byte for byte, so
# that the top's layout needs no change.
ECO_SLICE_VIEWS := $(ECO_SLICE_BUILD)/views

$(ECO_SLICE_VIEWS)/bgs_slice_%.lib: $(ECO_SLICE_BUILD)/final.odb flow/bgs_slice/views.tcl $(SDC_bgs_slice)
	$(ECO_SLICE_RUN) SDC_NO_DRIVERS=1 VIEW_STAGE=final VIEW_CORNER=$* \
	$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit flow/bgs_slice/views.tcl \
	    > $(ECO_SLICE_BUILD)/logs/views_$*.log 2>&1 || { tail -n 30 $(ECO_SLICE_BUILD)/logs/views_$*.log; exit 1; }
	test -s $@

$(ECO_SLICE_VIEWS)/bgs_slice_drawn.lef: $(ECO_SLICE_VIEWS)/bgs_slice_ss.lib
	test -s $@

$(ECO_SLICE_VIEWS)/bgs_slice.lef: $(ECO_SLICE_VIEWS)/bgs_slice_drawn.lef flow/bgs_slice/abstract_pins.py flow/bgs_slice/abstract_cover.py
	{ python3 flow/bgs_slice/abstract_pins.py --band 1.0 $< $@.pins && $${PYTHON_EXE:-python3} flow/bgs_slice/abstract_cover.py \
	    --technology '$(call kit_files,$$kit_tech_lef)' --inset 0.5 $< $@.pins $@.new; } > $(ECO_SLICE_BUILD)/logs/abstract_pins.log 2>&1 \
	    || { cat $(ECO_SLICE_BUILD)/logs/abstract_pins.log; rm -f $@.pins $@.new; exit 1; }
	rm $@.pins
	cmp $@.new $(BUILD)/bgs_slice/views/bgs_slice.lef \
	    || { echo "the patched slice's abstract differs from release 1.1's ($@.new)"; exit 1; }
	mv $@.new $@

.PHONY: eco-slice-views
eco-slice-views: $(ECO_SLICE_VIEWS)/bgs_slice.lef $(ECO_SLICE_VIEWS)/bgs_slice_tt.lib $(ECO_SLICE_VIEWS)/bgs_slice_ff.lib

# ----------------------------------------------------------------------------
# Top with the patched slice
# ----------------------------------------------------------------------------
# The release 1.2 top's database, netlist, constraints, extraction and
# inventory are copied unchanged, held to the release 1.2 checksum of its
# DEF. Only the GDS is merged again, with the patched slice's.
ECO_SLICE_TOP_FILES := final.odb final.def final.v final.sdc final.spef synth.v spares/final.csv

$(ECO_SLICE_TOP_BUILD)/final.def: $(ECO_BUILD)/final.gds eco-slice-start
	mkdir -p $(ECO_SLICE_TOP_BUILD)/spares $(ECO_SLICE_TOP_BUILD)/logs
	for file in $(ECO_SLICE_TOP_FILES); do \
	    cmp -s $(ECO_BUILD)/$$file $(ECO_SLICE_TOP_BUILD)/$$file || cp $(ECO_BUILD)/$$file $(ECO_SLICE_TOP_BUILD)/$$file; \
	done
	cd $(BUILD) && grep kaunas_bgs_eco/final.def $(CURDIR)/eco/slice_start.sha256 | sed 's|kaunas_bgs_eco/|kaunas_bgs_eco_slice/|' \
	    | sha256sum --check --quiet

$(ECO_SLICE_TOP_BUILD)/final.gds: $(ECO_SLICE_TOP_BUILD)/final.def $(ECO_SLICE_BUILD)/final.gds $(ECO_SLICE_VIEWS)/bgs_slice.lef \
        flow/common/gds_merge.py flow/common/kit.tcl
	@test -n '$(KIT_GDS)' || { echo "no kit GDS files: FLOW_HOME unset or kit.tcl unreadable"; exit 1; }
	klayout -zz -r flow/common/gds_merge.py -rd design=$(ECO_SLICE_TOP_BUILD)/final.def -rd lyt=$(KIT_LYT) \
	    -rd lefs='$(KIT_LEFS) $(ECO_SLICE_VIEWS)/bgs_slice.lef' -rd gds='$(KIT_GDS) $(ECO_SLICE_BUILD)/final.gds' \
	    -rd empty='$(KIT_EMPTY)' -rd out=$@.new \
	    > $(ECO_SLICE_TOP_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_SLICE_TOP_BUILD)/logs/gds.log; rm -f $@.new; exit 1; }
	mv $@.new $@

.PHONY: eco-slice-top
eco-slice-top: $(ECO_SLICE_TOP_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Hand-off views and own checks of release 1.3
# ----------------------------------------------------------------------------
# The variables that point the hand-off, the checks and the top's GDS merge
# at the patched slice and at the top's folder. The release 1.1 and 1.2
# stages never see them.
ECO_SLICE_HANDOFF   := $(ECO_SLICE_TOP_BUILD)/handoff
ECO_SLICE_OVERRIDES  = HANDOFF=$(ECO_SLICE_HANDOFF) HANDOFF_FROM_bgs_slice=$(ECO_SLICE_BUILD) \
                       HANDOFF_FROM_kaunas_bgs=$(ECO_SLICE_TOP_BUILD) HANDOFF_LEF_bgs_slice=$(ECO_SLICE_VIEWS)/bgs_slice.lef \
                       SLICE_VIEWS=$(ECO_SLICE_VIEWS) SLICE_LEF=$(ECO_SLICE_VIEWS)/bgs_slice.lef \
                       SLICE_LIB_SS=$(ECO_SLICE_VIEWS)/bgs_slice_ss.lib SLICE_LIB_TT=$(ECO_SLICE_VIEWS)/bgs_slice_tt.lib \
                       SLICE_LIB_FF=$(ECO_SLICE_VIEWS)/bgs_slice_ff.lib SLICE_GDS=$(ECO_SLICE_BUILD)/final.gds

.PHONY: eco-slice-handoff
eco-slice-handoff: eco-slice-views eco-slice-top
	$(MAKE) --no-print-directory $(ECO_SLICE_OVERRIDES) handoff

# ----------------------------------------------------------------------------
# Masks of the change
# ----------------------------------------------------------------------------
# Every net of the patched slice against the release 1.1 slice, shape by
# shape and layer by layer. Only the nets of the patch may change, on M1 to
# M4 and V1 to V3, besides the nets, layers and cells that the allowance
# names with their trials. The committed frozen table
# signoff/bgs_slice_eco.frozen.toml must equal the one written here.
ECO_SLICE_ALLOWANCE := eco/slice_allowance.toml
ECO_SLICE_FROZEN    := signoff/bgs_slice_eco.frozen.toml
ECO_SLICE_COMPARE   := $(ECO_SLICE_BUILD)/reports/mask_compare.txt

$(ECO_SLICE_COMPARE): $(ECO_SLICE_BUILD)/final.odb $(ECO_SLICE_PATCH) $(ECO_SLICE_ALLOWANCE) eco/mask_compare.py
	mkdir -p $(@D)
	rm -f $@ $(@D)/frozen.toml
	python3 eco/mask_compare.py $(ECO_SLICE_START_DEF) $(ECO_SLICE_BUILD)/final.def $(ECO_SLICE_PATCH) \
	    $(ECO_SLICE_ALLOWANCE) $@ $(@D)/frozen.toml

.PHONY: eco-slice-compare eco-slice-frozen-release
eco-slice-compare: $(ECO_SLICE_COMPARE)
	diff -q $(ECO_SLICE_BUILD)/reports/frozen.toml $(ECO_SLICE_FROZEN) \
	    || { echo "$(ECO_SLICE_FROZEN) is not the frozen table of the built change"; exit 1; }

eco-slice-frozen-release: $(ECO_SLICE_COMPARE)
	cp $(ECO_SLICE_BUILD)/reports/frozen.toml $(ECO_SLICE_FROZEN)

# ----------------------------------------------------------------------------
# Failing inputs of the comparison
# ----------------------------------------------------------------------------
# Two damaged copies of the patched DEF: a wire of a net outside the patch
# moved one track, and a wire of a patched net lifted to M5. The comparison
# must stop on each with its own line and no other.
ECO_SLICE_FAULTS   := $(ECO_SLICE_BUILD)/faults
ECO_SLICE_FAULT_NET = sed -n 's/^[^ ]* net \([^ ]*\), .*/\1/p'

# $(call eco_slice_caught,NAME) compares NAME.def, which must fail with
# exactly the line in $expected
define eco_slice_caught
status=0; \
python3 eco/mask_compare.py $(ECO_SLICE_START_DEF) $(ECO_SLICE_FAULTS)/$(1).def $(ECO_SLICE_PATCH) \
    $(ECO_SLICE_ALLOWANCE) $(ECO_SLICE_FAULTS)/$(1).txt $(ECO_SLICE_FAULTS)/$(1).toml \
    > $(ECO_SLICE_FAULTS)/$(1).log 2>&1 || status=$$?; \
if [ $$status -ne 1 ] || [ "$$(cat $(ECO_SLICE_FAULTS)/$(1).log)" != "$$expected" ]; then \
    cat $(ECO_SLICE_FAULTS)/$(1).log; echo "$(1): not caught as expected, exit $$status"; exit 1; \
fi; \
echo "$(1): caught, $$expected"
endef

.PHONY: check-eco-slice-compare
check-eco-slice-compare: $(ECO_SLICE_COMPARE) tests/faults/eco_slice_moved_neighbour.py tests/faults/eco_slice_lifted_wire.py
	rm -rf $(ECO_SLICE_FAULTS)
	mkdir -p $(ECO_SLICE_FAULTS)
	net=$$(python3 tests/faults/eco_slice_moved_neighbour.py $(ECO_SLICE_BUILD)/final.def $(ECO_SLICE_PATCH) \
	    $(ECO_SLICE_ALLOWANCE) $(ECO_SLICE_FAULTS)/moved_neighbour.def | $(ECO_SLICE_FAULT_NET)); \
	expected="mask_compare: FAIL, net $$net changed on M3, which the patch does not change"; \
	$(call eco_slice_caught,moved_neighbour)
	net=$$(python3 tests/faults/eco_slice_lifted_wire.py $(ECO_SLICE_BUILD)/final.def $(ECO_SLICE_PATCH) \
	    $(ECO_SLICE_FAULTS)/lifted_wire.def | $(ECO_SLICE_FAULT_NET)); \
	expected="mask_compare: FAIL, net $$net changed on M5, outside M1 to M4 and V1 to V3"; \
	$(call eco_slice_caught,lifted_wire)
	rm -f $(ECO_SLICE_FAULTS)/*.def

# The committed views of release 1.3: the changed slice's Liberty views and
# inventory, and the top's Liberty views, which change with the slice's
.PHONY: eco-slice-views-release
eco-slice-views-release: eco-slice-handoff
	mkdir -p views/bgs_slice_eco views/kaunas_bgs_eco_slice
	cp $(ECO_SLICE_HANDOFF)/bgs_slice/bgs_slice_ss.lib $(ECO_SLICE_HANDOFF)/bgs_slice/bgs_slice_tt.lib \
	    $(ECO_SLICE_HANDOFF)/bgs_slice/bgs_slice_ff.lib $(ECO_SLICE_HANDOFF)/bgs_slice/bgs_slice_spares.csv views/bgs_slice_eco/
	cp $(ECO_SLICE_HANDOFF)/kaunas_bgs/kaunas_bgs_ss.lib $(ECO_SLICE_HANDOFF)/kaunas_bgs/kaunas_bgs_tt.lib \
	    $(ECO_SLICE_HANDOFF)/kaunas_bgs/kaunas_bgs_ff.lib views/kaunas_bgs_eco_slice/

# ----------------------------------------------------------------------------
# Slack of the patched paths, ports and halo
# ----------------------------------------------------------------------------
# The release 1.1 slice and the changed one, each extracted and timed alone
ECO_SLICE_SLACK := $(ECO_SLICE_BUILD)/slack

$(ECO_SLICE_SLACK)/%.txt: eco/slice_slack.tcl $(SDC_bgs_slice) $(ECO_SLICE_BUILD)/final.odb
	mkdir -p $(ECO_SLICE_SLACK)/$*
	LEVEL=bgs_slice BUILD_DIR=$(ECO_SLICE_SLACK)/$* SDC='$(SDC_bgs_slice)' \
	SLACK_DB=$(if $(filter start,$*),$(BUILD)/bgs_slice,$(ECO_SLICE_BUILD))/final.odb SLACK_OUT=$@.new \
	$(LAYOUT_TOOL) -threads 4 -no_splash -exit eco/slice_slack.tcl > $(ECO_SLICE_SLACK)/$*.log 2>&1 \
	    || { tail -n 20 $(ECO_SLICE_SLACK)/$*.log; exit 1; }
	mv $@.new $@

.PHONY: eco-slice-report
eco-slice-report: $(ECO_SLICE_SLACK)/start.txt $(ECO_SLICE_SLACK)/eco.txt
	paste $^ | awk 'NR == 1 { printf "%-34s %13s %13s %13s %13s\n", "paths", "setup_ss_1.1", "setup_ss_1.3", "hold_ff_1.1", "hold_ff_1.3"; next } \
	    { n = split($$0, field, "\t"); split(field[1], before, "  +"); split(field[2], after, "  +"); \
	      printf "%-34s %13s %13s %13s %13s\n", before[1], before[2], after[2], before[3], after[3] }'

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The changed slice around the prepare unit, with the added cells and the
# nets routed again highlighted
doc/figures/bgs_slice_eco.png: $(ECO_SLICE_BUILD)/final.odb eco/picture.tcl $(ECO_SLICE_PATCH)
	mkdir -p doc/figures
	PICTURE_DEF=$(ECO_SLICE_BUILD)/final.def PICTURE_OUT=$@ PICTURE_AREA='70 13 83 25' \
	PICTURE_CELLS="$$(awk -F, '$$1 == "add" { print $$2 }' $(ECO_SLICE_PATCH) | tr '\n' ' ')" \
	PICTURE_NETS="$$(tr '\n' ' ' < $(ECO_SLICE_BUILD)/changed_nets.txt)" SLICE_LEF=$(ECO_SLICE_VIEWS)/bgs_slice.lef \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit eco/picture.tcl > $(ECO_SLICE_BUILD)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(ECO_SLICE_BUILD)/logs/picture.log; exit 1; }
	test -s $@

.PHONY: picture-eco-slice
picture-eco-slice: doc/figures/bgs_slice_eco.png
