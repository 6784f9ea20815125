# ============================================================================
# eco.mk : release 1.2 metal-only change of the release 1.1 top
# ============================================================================

ECO_BUILD   := $(BUILD)/kaunas_bgs_eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch

# ----------------------------------------------------------------------------
# Patched copy of the RTL and testbench
# ----------------------------------------------------------------------------
# rtl/ and tb/ are copied and patched under the ECO's build folder. Its
# design file reads a file from the copy only where a patch changed it.
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv)) design.json $(ECO_PATCHES) eco/design.py

$(ECO_BUILD)/sources.stamp: $(ECO_SOURCES) FORCE
	@$(call write_stamp,$@,$(ECO_SOURCES),)

$(ECO_BUILD)/design.json: $(ECO_BUILD)/sources.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch; done
	python3 eco/design.py design.json $(ECO_SRC) > $@.new
	mv $@.new $@

.PHONY: eco-sources
eco-sources: $(ECO_BUILD)/design.json

include eco/bench.mk

# The top's RTL list with each patched file taken from the copy
ECO_PATCHED := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_PATCHES) 2>/dev/null)
ECO_RTL     := $(foreach file,$(RTL_kaunas_bgs),$(if $(filter $(file),$(ECO_PATCHED)),$(ECO_SRC)/$(file),$(file)))

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The same settings as the top's. The stamp hashes the RTL that synthesis
# reads, so a change of the test patch alone synthesizes nothing again.
$(ECO_BUILD)/synth.stamp: $(SDC_kaunas_bgs) $(LIBS_kaunas_bgs) tools/synth.tcl $(FLOW_COMMON) FORCE | $(ECO_BUILD)/design.json
	@$(call write_stamp,$@,$(ECO_RTL) $(filter-out FORCE,$^),$(TOOL_SETTINGS) $(RESETS_kaunas_bgs) $(BLACKBOX_kaunas_bgs))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp
	$(call synthesize,kaunas_bgs_eco,kaunas_bgs,$(SDC_kaunas_bgs),$(ECO_RTL),$(RESETS_kaunas_bgs),$(BLACKBOX_kaunas_bgs),$(LIBS_kaunas_bgs))

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth.v

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
# The release 1.1 levels, rebuilt by the frozen flow. The ECO stops unless
# their final DEF and GDS files are those of release 1.1, byte for byte, as
# eco/start.sha256 lists them from the release record.
ECO_START_DEF := $(BUILD)/kaunas_bgs/final.def

.PHONY: eco-start
eco-start: $(BUILD)/kaunas_bgs/final.gds $(BUILD)/bgs_slice/final.gds
	cd $(BUILD) && sha256sum --check --quiet $(CURDIR)/eco/start.sha256 \
	    || { echo "the rebuilt start is not release 1.1: see eco/start.sha256"; exit 1; }
	@echo "eco-start: the final DEF and GDS of both levels are those of release 1.1"

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# Derived from the patched synthesis and the rebuilt release netlist. The
# committed patch eco/spare_patch.csv must equal the derived one.
ECO_PATCH      := eco/spare_patch.csv
ECO_DERIVED    := $(ECO_BUILD)/patch/spare_patch.csv
ECO_LIBERTY     = $(call kit_files,[kit_liberty ss]) $(SLICE_LIB_SS)
ECO_CELL_LEFS   = $(call kit_files,$$kit_cell_lefs)
ECO_DERIVE_IN   = $(ECO_BUILD)/synth.v $(BUILD)/kaunas_bgs/final.v $(ECO_START_DEF) eco/start.sha256 \
                  $(BUILD)/kaunas_bgs/spares/final.csv $(SLICE_LIB_SS) eco/derive.py

$(ECO_BUILD)/patch.stamp: $(ECO_BUILD)/synth.v eco-start FORCE
	@$(call write_stamp,$@,$(ECO_DERIVE_IN),)

$(ECO_DERIVED): $(ECO_BUILD)/patch.stamp
	mkdir -p $(@D)
	python3 eco/derive.py --block bgs_slice --old-netlist $(BUILD)/kaunas_bgs/final.v --new-netlist $(ECO_BUILD)/synth.v \
	    --def $(ECO_START_DEF) --spares $(BUILD)/kaunas_bgs/spares/final.csv --liberty $(ECO_LIBERTY) \
	    --lef $(ECO_CELL_LEFS) --out $@.new --report $(@D)/derive.txt > $(@D)/derive.log 2>&1 \
	    || { tail -n 5 $(@D)/derive.log; rm -f $@.new; exit 1; }
	mv $@.new $@

.PHONY: eco-patch eco-patch-release
eco-patch: $(ECO_DERIVED)
	diff -q $(ECO_DERIVED) $(ECO_PATCH) \
	    || { echo "$(ECO_PATCH) is not the derived patch $(ECO_DERIVED)"; exit 1; }

eco-patch-release: $(ECO_DERIVED)
	cp $< $(ECO_PATCH)

# ----------------------------------------------------------------------------
# ECO stage and final database
# ----------------------------------------------------------------------------
# The patch applied to the release database in eco/eco.tcl, then the top's
# own final stage on the result, both in the ECO's folder
ECO_STAGE_IN = $(ECO_PATCH) eco/eco.tcl $(ECO_START_DEF) $(SDC_kaunas_bgs) flow/kaunas_bgs/settings.tcl \
               flow/kaunas_bgs/views.tcl $(FLOW_COMMON) $(SLICE_LIB_SS) $(SLICE_LIB_FF) $(SLICE_LEF)

$(ECO_BUILD)/eco.stamp: eco-patch FORCE
	@$(call write_stamp,$@,$(ECO_STAGE_IN),$(TOOL_SETTINGS))

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.stamp
	mkdir -p $(ECO_BUILD)/logs
	LEVEL=kaunas_bgs BUILD_DIR=$(ECO_BUILD) SDC='$(SDC_kaunas_bgs)' ECO_START=$(BUILD)/kaunas_bgs/final.odb \
	ECO_PATCH=$(ECO_PATCH) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit eco/eco.tcl \
	    > $(ECO_BUILD)/logs/eco.log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/eco.log; exit 1; }
	test -s $@

$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/eco.odb FORCE
	@$(call write_stamp,$@,$(ECO_BUILD)/eco.odb flow/kaunas_bgs/final.tcl flow/kaunas_bgs/clocks.tcl $(ECO_STAGE_IN),$(TOOL_SETTINGS))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.stamp
	LEVEL=kaunas_bgs BUILD_DIR=$(ECO_BUILD) SDC='$(SDC_kaunas_bgs)' \
	$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit flow/kaunas_bgs/final.tcl \
	    > $(ECO_BUILD)/logs/final.log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/final.log; exit 1; }
	test -s $@

# Nets whose wiring changed against the start, clock nets named, and the
# sign-off's frozen table, which names them as its exceptions. The committed
# table signoff/kaunas_bgs_eco.frozen.toml must equal the one written here.
ECO_FROZEN := signoff/kaunas_bgs_eco.frozen.toml

$(ECO_BUILD)/reports/rerouted.txt: $(ECO_BUILD)/final.odb eco/rerouted.py
	python3 eco/rerouted.py $(ECO_START_DEF) $(ECO_BUILD)/final.def $@ $(ECO_BUILD)/reports/frozen.toml

.PHONY: eco-frozen eco-frozen-release
eco-frozen: $(ECO_BUILD)/reports/rerouted.txt
	diff -q $(ECO_BUILD)/reports/frozen.toml $(ECO_FROZEN) \
	    || { echo "$(ECO_FROZEN) is not the frozen table of the built change"; exit 1; }

eco-frozen-release: $(ECO_BUILD)/reports/rerouted.txt
	cp $(ECO_BUILD)/reports/frozen.toml $(ECO_FROZEN)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(SLICE_GDS) $(SLICE_LEF) flow/common/gds_merge.py flow/common/kit.tcl
	@test -n '$(KIT_GDS)' || { echo "no kit GDS files: FLOW_HOME unset or kit.tcl unreadable"; exit 1; }
	klayout -zz -r flow/common/gds_merge.py -rd design=$(ECO_BUILD)/final.def -rd lyt=$(KIT_LYT) \
	    -rd lefs='$(KIT_LEFS) $(SLICE_LEF)' -rd gds='$(KIT_GDS) $(SLICE_GDS)' -rd empty='$(KIT_EMPTY)' -rd out=$@.new \
	    > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/gds.log; rm -f $@.new; exit 1; }
	mv $@.new $@

.PHONY: eco eco-gds
eco: $(ECO_BUILD)/final.odb $(ECO_BUILD)/reports/rerouted.txt
eco-gds: $(ECO_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Slack of the patched and rerouted nets
# ----------------------------------------------------------------------------
# Worst setup at SS and hold at FF through each net whose wiring changed, on
# the start and on the patched top, and the table of both by kind of net
ECO_SLACK := $(ECO_BUILD)/slack

$(ECO_SLACK)/%.txt: $(ECO_BUILD)/reports/rerouted.txt eco/path_slack.tcl
	mkdir -p $(ECO_SLACK)/$*
	awk 'NR > 2 && $$1 == "NETS" { print $$2 }' $< > $(ECO_SLACK)/nets.txt
	LEVEL=kaunas_bgs BUILD_DIR=$(ECO_SLACK)/$* SDC='$(SDC_kaunas_bgs)' SLACK_DB=$(BUILD)/$*/final.odb \
	SLACK_SPEF=$(BUILD)/$*/final.spef SLACK_NETS=$(ECO_SLACK)/nets.txt SLACK_OUT=$@.new \
	$(LAYOUT_TOOL) -threads 4 -no_splash -exit eco/path_slack.tcl > $(ECO_SLACK)/$*.log 2>&1 \
	    || { tail -n 20 $(ECO_SLACK)/$*.log; exit 1; }
	mv $@.new $@

$(ECO_BUILD)/reports/path_slack.txt: $(ECO_SLACK)/kaunas_bgs.txt $(ECO_SLACK)/kaunas_bgs_eco.txt eco/path_table.py
	python3 eco/path_table.py $(ECO_BUILD)/reports/rerouted.txt $(filter %.txt,$^) > $@.new
	mv $@.new $@
	cat $@

.PHONY: eco-report
eco-report: $(ECO_BUILD)/reports/path_slack.txt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The patched top between the row channel and the centre pocket, with the
# used spares and the nets that the patch joins highlighted
ECO_PICTURE_CELLS = $(shell awk -F, 'NR > 3 && $$2 != "" { print $$1 }' $(ECO_PATCH) | sort -u)
ECO_PICTURE_NETS  = $(shell awk -F, 'NR > 3 && $$6 !~ /^spare_/ { print $$6 }' $(ECO_PATCH) | sort -u)

doc/figures/kaunas_bgs_eco.png: $(ECO_BUILD)/final.odb eco/picture.tcl $(ECO_PATCH)
	mkdir -p doc/figures
	PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE_OUT=$@ PICTURE_AREA='190 110 280 150' \
	PICTURE_CELLS='$(ECO_PICTURE_CELLS)' PICTURE_NETS='$(ECO_PICTURE_NETS)' \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit eco/picture.tcl > $(ECO_BUILD)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(ECO_BUILD)/logs/picture.log; exit 1; }
	test -s $@

.PHONY: picture-eco
picture-eco: doc/figures/kaunas_bgs_eco.png
