# ============================================================================
# checks.mk : make targets of the project's own checks
# ============================================================================

include tools/checks.mk

CHECK_TIMEOUT ?= 1800
CHECK_ENV      = CHECK_SIM_COMMAND='$(CHECK_SIM_COMMAND)' CHECK_TIMEOUT=$(CHECK_TIMEOUT)
LAYOUT_ENV     = CHECK_LAYOUT_COMMAND='$(CHECK_TIMER)' CHECK_TIMEOUT=$(CHECK_TIMEOUT)

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# The statement of work's SLVT target, and for clock arrival the bound that
# the sign-off command's clock check sets on ASAP7 port registers
SLVT_LIMIT_PCT      := 35
PORT_SKEW_LIMIT_PCT := 5

# The specification's 3% a rail at 1.25 times peak power, at the measured
# power, bump to cell
IR_SLICE_LIMIT_PCT  := 2.4

# ----------------------------------------------------------------------------
# Build under check
# ----------------------------------------------------------------------------
# Each check reads a level from CHECK_FROM_LEVEL. A speed grade (make
# GRADE=NAME) is read from its own folders and sign-off runs, with its own
# constraints and views, and writes the results under checks/grade_NAME/.
# The six-slice derivative (make DERIVATIVE=6) takes its top from its own
# folder and run, the 1.0 GHz grade's slice as that grade built and signed
# it off, and writes the results under checks/kaunas_bgs6/.
CHECK_LEVELS := bgs_slice kaunas_bgs

ifneq ($(DERIVATIVE),)
CHECKS_DIR              := $(BUILD)/checks/kaunas_bgs$(DERIVATIVE)
CHECK_FROM_bgs_slice     = $(SLICE_BUILD)
CHECK_FROM_kaunas_bgs   ?= $(DERIVATIVE_BUILD)
CHECK_DESIGN_bgs_slice  ?= $(SLICE_BUILD)/design.json
SIGNOFF_OUT_bgs_slice   ?= $(BUILD)/signoff/bgs_slice_repair
SIGNOFF_OUT_kaunas_bgs  ?= $(BUILD)/signoff/$(SIGNOFF_NAME_kaunas_bgs)
FAULT_INPUTS            := $(CHECKS_DIR)/fault_inputs
IR_SOURCES              ?= signoff/kaunas_bgs6.sources.toml
else
CHECKS_DIR             := $(BUILD)/checks/grade_$(GRADE)
CHECK_FROM_bgs_slice    = $(BUILD)/bgs_slice$(GRADE_SUFFIX)
CHECK_FROM_kaunas_bgs  ?= $(BUILD)/kaunas_bgs$(GRADE_SUFFIX)
SIGNOFF_OUT_bgs_slice  ?= $(BUILD)/signoff/$(SIGNOFF_NAME_bgs_slice)
SIGNOFF_OUT_kaunas_bgs ?= $(BUILD)/signoff/$(SIGNOFF_NAME_kaunas_bgs)
FAULT_INPUTS           := $(CHECKS_DIR)/fault_inputs
endif

CHECK_DESIGN_bgs_slice  ?= $(DESIGN_bgs_slice)
CHECK_DESIGN_kaunas_bgs ?= $(DESIGN_kaunas_bgs)

# The source of a design (1) that stands for a file of rtl/ (2): the patched
# copy where a release's patch changes the file, else the file itself
check_source = $(or $(firstword $(filter $(2) %/$(2),$(call design_files,$(1)))),$(2))

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The last layout stage of a level, the stage after the clock tree, and the
# netlist of either. The top's simulations take the slice's netlist of the
# same kind.
CHECK_BLOCK     := bgs_slice
CLOCKED_STAGE   ?= cts
CELL_MODELS     := $(BUILD)/checks/models/asap7_cells.v
RTL_MODELS      := models/ICGx1_ASAP7_75t_R.v models/fakeram_256x64.v
NETLIST_MODELS  := $(CELL_MODELS) models/fakeram_256x64.v
ASYNC_PORTS_kaunas_bgs ?= rst_core_n rst_stream_n
ASYNC_PORTS_bgs_slice  ?=

check_last     = $(CHECK_FROM_$(1))/$(lastword $(STAGES_$(1)))
check_clocked  = $(CHECK_FROM_$(1))/$(or $(CLOCKED_STAGE_$(1)),$(CLOCKED_STAGE)).odb
check_netlist  = $(if $(filter synth,$(2)),$(CHECK_FROM_$(1))/synth.v,$(call check_last,$(1)).v)
check_netlists = $(call check_netlist,$(1),$(2)) $(if $(filter-out $(CHECK_BLOCK),$(1)),$(call check_netlist,$(CHECK_BLOCK),$(2)))

$(CELL_MODELS): checks/cell_models.tcl
	tclsh checks/cell_models.tcl $@

# The reset check's clocks follow the level's constraints, which a grade or
# the derivative names. Without them the check reads constraints/LEVEL.sdc.
xcheck_sdc = $(if $(GRADE)$(DERIVATIVE),$(check_space)--sdc $(SDC_$(1)))

# ----------------------------------------------------------------------------
# Checks of each level
# ----------------------------------------------------------------------------
define own_check_rules
.PHONY: check-reset-xcheck-$(1)-rtl check-reset-xcheck-$(1)-synth check-reset-xcheck-$(1)-layout
check-reset-xcheck-$(1)-rtl:
	$$(CHECK_ENV) tclsh checks/reset_xcheck.tcl --top $(1)$$(call xcheck_sdc,$(1)) --design $$(CHECK_DESIGN_$(1)) \
	    $$(addprefix --model ,$$(RTL_MODELS)) --out $$(CHECKS_DIR)/reset_xcheck/$(1)_rtl

check-reset-xcheck-$(1)-synth check-reset-xcheck-$(1)-layout: check-reset-xcheck-$(1)-%: $$(CELL_MODELS)
	$$(CHECK_ENV) tclsh checks/reset_xcheck.tcl --top $(1)$$(call xcheck_sdc,$(1)) $$(addprefix --netlist ,$$(call check_netlists,$(1),$$*)) \
	    $$(addprefix --model ,$$(NETLIST_MODELS)) --out $$(CHECKS_DIR)/reset_xcheck/$(1)_$$*

.PHONY: check-scan-shift-$(1)
check-scan-shift-$(1): $$(CELL_MODELS)
	$$(CHECK_ENV) tclsh checks/scan_shift.tcl --top $(1) $$(addprefix --netlist ,$$(call check_netlists,$(1),layout)) \
	    $$(addprefix --model ,$$(NETLIST_MODELS)) --out $$(CHECKS_DIR)/scan_shift/$(1)

.PHONY: check-slvt-share-$(1)
check-slvt-share-$(1):
	tclsh checks/slvt_share.tcl --def $$(call check_last,$(1)).def --limit $$(SLVT_LIMIT_PCT) \
	    --out $$(CHECKS_DIR)/slvt_share/$(1)

.PHONY: check-port-skew-$(1)
check-port-skew-$(1):
	mkdir -p $$(CHECKS_DIR)/port_skew/$(1)
	CHECK_LEVEL=$(1) CHECK_DB=$$(call check_clocked,$(1)) CHECK_SDC='$$(SDC_$(1))' \
	CHECK_MACROS='$$(if $$(filter $(CHECK_BLOCK),$(1)),fakeram_256x64,$(CHECK_BLOCK))' \
	CHECK_ASYNC_PORTS='$$(ASYNC_PORTS_$(1))' CHECK_LIMIT_PCT=$$(PORT_SKEW_LIMIT_PCT) \
	CHECK_OUT=$$(CHECKS_DIR)/port_skew/$(1) \
	$$(if $$(filter $(CHECK_BLOCK),$(1)),,CHECK_BLOCK_LIB=$$(SLICE_LIB_SS) \
	    CHECK_BLOCK_FIGURES=$$(CHECKS_DIR)/port_skew/$(CHECK_BLOCK)/figures.txt) \
	$$(CHECK_TIMER) checks/port_skew.tcl > $$(CHECKS_DIR)/port_skew/$(1)/run.log 2>&1 \
	    || { grep -h '^port_skew:' $$(CHECKS_DIR)/port_skew/$(1)/run.log || tail -n 20 $$(CHECKS_DIR)/port_skew/$(1)/run.log; exit 1; }
	grep -h '^port_skew:' $$(CHECKS_DIR)/port_skew/$(1)/run.log

.PHONY: check-faults-scan-$(1)
check-faults-scan-$(1): $$(CELL_MODELS)
	for fault in input enable; do \
	    $$(CHECK_ENV) tclsh checks/scan_shift.tcl --top $(1) --fault $$$$fault \
	        $$(addprefix --netlist ,$$(call check_netlists,$(1),layout)) $$(addprefix --model ,$$(NETLIST_MODELS)) \
	        --out $$(CHECKS_DIR)/scan_shift/fault_$(1) || exit 1; \
	done
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call own_check_rules,$(level))))

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The groups of a level's final database against its inventory. SPARE_DB can
# name the DEF of the same stage, which at the top also reads SLICE_LEF. A
# level changed by an ECO also reads the spare pins that its patch rewires.
SPARE_REACH_UM  := 25
SPARE_SHARE_PCT := 1 2
SPARE_STAGE     ?= final
SPARE_DB        ?=

define spare_check_rules
.PHONY: check-spares-$(1)
check-spares-$(1):
	mkdir -p $$(CHECKS_DIR)/spares/$(1)
	CHECK_LEVEL=$(1) CHECK_DB=$$(or $$(SPARE_DB),$$(CHECK_FROM_$(1))/$$(SPARE_STAGE).odb) \
	CHECK_INVENTORY=$$(CHECK_FROM_$(1))/spares/$$(SPARE_STAGE).csv CHECK_SETTINGS=flow/$(1)/settings.tcl \
	$$(if $$(SPARE_PATCH_$(1)),CHECK_PATCH=$$(SPARE_PATCH_$(1))) \
	CHECK_SDC='$$(SDC_$(1))' CHECK_REACH_UM=$$(SPARE_REACH_UM) CHECK_SHARE_PCT='$$(SPARE_SHARE_PCT)' \
	$$(if $$(filter $(CHECK_BLOCK),$(1)),,CHECK_BLOCK_LEF=$$(SLICE_LEF)) CHECK_OUT=$$(CHECKS_DIR)/spares/$(1) \
	timeout --kill-after=30 $$(CHECK_TIMEOUT) $$(CHECK_TIMER) checks/spare_check.tcl \
	    > $$(CHECKS_DIR)/spares/$(1)/run.log 2>&1 \
	    || { status=$$$$?; grep -h -E '^(FAIL |spares:)' $$(CHECKS_DIR)/spares/$(1)/run.log \
	         || echo "spares: ERROR, $(1): the layout tool stopped with exit code $$$$status and no result (log $$(CHECKS_DIR)/spares/$(1)/run.log)"; \
	         exit 1; }
	grep -h '^spares:' $$(CHECKS_DIR)/spares/$(1)/run.log
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call spare_check_rules,$(level))))

# ----------------------------------------------------------------------------
# Checks across the levels
# ----------------------------------------------------------------------------
# Both read the levels' sign-off runs. Until the top is routed, FLAT_TOP_DB
# can name an earlier stage of it, whose parasitics are then estimated from
# its placement (FLAT_CLOCKS=ideal before its clock tree), and IR_TOP_DB any
# stage that holds its grid, with IR_TOP_POWER left empty.
SIGNOFF_OUT_bgs_slice  ?= $(BUILD)/signoff/bgs_slice
SIGNOFF_OUT_kaunas_bgs ?= $(BUILD)/signoff/kaunas_bgs
FLAT_TOP_DB      ?=
FLAT_CLOCKS      ?= propagated
IR_TOP_DB        ?= $(call check_last,kaunas_bgs).odb
IR_TOP_POWER     ?= $(SIGNOFF_OUT_kaunas_bgs)/power/instances.tsv
IR_SOURCES       ?= signoff/kaunas_bgs.sources.toml

flat_timing_args = --top kaunas_bgs --block $(CHECK_BLOCK) \
    $(if $(FLAT_TOP_DB),--top-database $(FLAT_TOP_DB) --block-views $(SLICE_VIEWS), \
        --top-netlist $(SIGNOFF_OUT_kaunas_bgs)/layout/final.v --top-parasitics $(SIGNOFF_OUT_kaunas_bgs)/parasitics) \
    --block-netlist $(SIGNOFF_OUT_bgs_slice)/layout/final.v --block-parasitics $(SIGNOFF_OUT_bgs_slice)/parasitics \
    --clocks $(FLAT_CLOCKS)
ir_slices_args = --top-database $(IR_TOP_DB) $(if $(IR_TOP_POWER),--top-power $(IR_TOP_POWER)) --block $(CHECK_BLOCK) \
    --block-report $(SIGNOFF_OUT_bgs_slice)/report.json --block-def $(call check_last,bgs_slice).def \
    --block-liberty $(SLICE_LIB_TT) --sdc $(SDC_kaunas_bgs) --mode func --corner tt --limit $(IR_SLICE_LIMIT_PCT)

.PHONY: check-flat-timing check-ir-slices
check-flat-timing:
	$(LAYOUT_ENV) tclsh checks/flat_timing.tcl $(flat_timing_args) --sdc $(SDC_kaunas_bgs) \
	    --out $(CHECKS_DIR)/flat_timing

check-ir-slices:
	$(LAYOUT_ENV) tclsh checks/ir_slices.tcl $(ir_slices_args) --sources $(IR_SOURCES) \
	    --out $(CHECKS_DIR)/ir_slices

# The functional core period cut to 70% in a copy of the top's constraints
# (1,000 to 700 ps, 909 to 636 ps in the 1.1 GHz grade), the bumps west of
# the die's centre line (292.5 um, 252.5 um in the derivative) taken out of a
# copy of the sources, and a missing input for each. Each must give FAIL or
# ERROR as due.
FAULTS_FLAT       := $(CHECKS_DIR)/flat_timing/fault
FAULTS_IR         := $(CHECKS_DIR)/ir_slices/fault
FAULT_PERIOD_PCT  := 70

.PHONY: check-faults-flat-timing check-faults-ir-slices
check-faults-flat-timing:
	mkdir -p $(FAULTS_FLAT)
	cp $(SDC_kaunas_bgs) $(FAULTS_FLAT)/kaunas_bgs.sdc
	tclsh tests/faults/check_cut_period.tcl $(FAULTS_FLAT)/kaunas_bgs.sdc $(FAULT_PERIOD_PCT)
	! cmp -s $(SDC_kaunas_bgs) $(FAULTS_FLAT)/kaunas_bgs.sdc
	status=0; $(LAYOUT_ENV) tclsh checks/flat_timing.tcl $(flat_timing_args) --sdc $(FAULTS_FLAT)/kaunas_bgs.sdc \
	    --mode func --corner ss --out $(FAULTS_FLAT)/period || status=$$?; test $$status -eq 1
	status=0; $(LAYOUT_ENV) tclsh checks/flat_timing.tcl $(flat_timing_args) --sdc $(SDC_kaunas_bgs) \
	    --block-netlist $(FAULTS_FLAT)/missing.v --out $(FAULTS_FLAT)/missing || status=$$?; test $$status -eq 2

check-faults-ir-slices:
	mkdir -p $(FAULTS_IR)
	centre=$$(echo 'source flow/kaunas_bgs/settings.tcl; puts [expr {$$die_width / 2.0}]' | tclsh); \
	awk -F', *' -v centre=$$centre '/\["M9"/ && $$2 + 0 < centre + 0 { next } { print }' $(IR_SOURCES) > $(FAULTS_IR)/sources.toml
	status=0; $(LAYOUT_ENV) tclsh checks/ir_slices.tcl $(ir_slices_args) --sources $(FAULTS_IR)/sources.toml \
	    --out $(FAULTS_IR)/west || status=$$?; test $$status -eq 1
	status=0; $(LAYOUT_ENV) tclsh checks/ir_slices.tcl $(ir_slices_args) --sources $(FAULTS_IR)/missing.toml \
	    --out $(FAULTS_IR)/missing || status=$$?; test $$status -eq 2

# ----------------------------------------------------------------------------
# Seen to fail
# ----------------------------------------------------------------------------
# Self-tests on small inputs that each check writes for itself, and the
# reset check on the slice RTL with the reset of splat_ready taken out
.PHONY: check-self-test
check-self-test: $(CELL_MODELS) $(DESIGN_bgs_slice)
	tclsh checks/slvt_share.tcl --self-test --out $(CHECKS_DIR)/slvt_share/self_test
	$(CHECK_ENV) tclsh checks/scan_shift.tcl --self-test $(addprefix --model ,$(NETLIST_MODELS)) \
	    --out $(CHECKS_DIR)/scan_shift/self_test
	$(CHECK_ENV) tclsh checks/reset_xcheck.tcl --top bgs_slice$(call xcheck_sdc,bgs_slice) --design $(DESIGN_bgs_slice) \
	    $(addprefix --model ,$(RTL_MODELS)) --out $(CHECKS_DIR)/reset_xcheck/self_test \
	    --fault-file $(call check_source,$(DESIGN_bgs_slice),rtl/bgs_splat_accum.sv) --fault-regexp 'splat_ready\s*<=\s*1.b0\s*;'
	for case in good skewed; do \
	    mkdir -p $(CHECKS_DIR)/port_skew/self_test_$$case; \
	    CHECK_SELF_TEST=$$case CHECK_LIMIT_PCT=$(PORT_SKEW_LIMIT_PCT) CHECK_OUT=$(CHECKS_DIR)/port_skew/self_test_$$case \
	        $(CHECK_TIMER) checks/port_skew.tcl > $(CHECKS_DIR)/port_skew/self_test_$$case/run.log 2>&1 \
	        || { tail -n 20 $(CHECKS_DIR)/port_skew/self_test_$$case/run.log; exit 1; }; \
	    grep -h 'self-test' $(CHECKS_DIR)/port_skew/self_test_$$case/run.log; \
	done

# The same faults on the real design: a reset term taken out of the top's
# RTL, and a scan input and a scan enable rewired in each level's netlist
.PHONY: check-faults check-faults-reset
check-faults: check-faults-reset $(foreach level,$(CHECK_LEVELS),check-faults-scan-$(level)) \
              check-faults-flat-timing check-faults-ir-slices

check-faults-reset: $(CHECK_DESIGN_kaunas_bgs)
	$(CHECK_ENV) tclsh checks/reset_xcheck.tcl --top kaunas_bgs$(call xcheck_sdc,kaunas_bgs) --design $(CHECK_DESIGN_kaunas_bgs) \
	    $(addprefix --model ,$(RTL_MODELS)) --out $(CHECKS_DIR)/reset_xcheck/fault_kaunas_bgs \
	    --fault-file $(call check_source,$(CHECK_DESIGN_kaunas_bgs),rtl/bgs_stream_port.sv) --fault-regexp 'm_depth_tuser\s*<=\s*1.b0\s*;'

# The floorplan check on the built DEF of the placed stage, run here rather
# than through the flow's target, which would remake a stage whose scripts
# are newer. The sign-off plants its faults in a copy whose file dates differ
# from the build's, and a stage must never be remade there. The failures and
# the count are shown, then the result line that check-own reads.
floorplan_from   = $(or $(FLOORPLAN_FROM_$(1)),$(CHECK_FROM_$(1)))
floorplan_def    = $(call floorplan_from,$(1))/$(or $(PLACED_STAGE_$(1)),$(CHECK_STAGE_$(1)),$(lastword $(STAGES_$(1)))).def
floorplan_report = $(CHECKS_DIR)/floorplan/$(1)/report.txt

define floorplan_built_rules
.PHONY: check-floorplan-built-$(1)
check-floorplan-built-$(1):
	mkdir -p $$(CHECKS_DIR)/floorplan/$(1)
	CHECK_LEVEL=$(1) CHECK_DEF=$$(call floorplan_def,$(1)) CHECK_NETLIST=$$(call floorplan_from,$(1))/synth.v \
	    $$(VIEWER) checks/floorplan_check.tcl > $$(call floorplan_report,$(1)) 2>&1 \
	    || { grep -h -E '^(FAIL|ERROR)|passed|^floorplan:' $$(call floorplan_report,$(1)) \
	         || echo "floorplan: ERROR, $(1): no result in $$(call floorplan_report,$(1))"; exit 1; }
	grep -h -E '^(FAIL|ERROR)|passed|^floorplan:' $$(call floorplan_report,$(1))
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call floorplan_built_rules,$(level))))

# The sign-off's copy of the build keeps only report.json of a sign-off run,
# so the slice's netlist and parasitics that flat timing reads are copied out
# of the slice's run for the top's planted faults. Make this after the
# slice's sign-off and before the top's.
FAULT_INPUTS ?= $(BUILD)/checks/fault_inputs

.PHONY: check-fault-inputs
check-fault-inputs:
	rm -rf $(FAULT_INPUTS)/bgs_slice
	mkdir -p $(FAULT_INPUTS)/bgs_slice/layout $(FAULT_INPUTS)/bgs_slice/parasitics
	cp $(SIGNOFF_OUT_bgs_slice)/layout/final.v $(FAULT_INPUTS)/bgs_slice/layout/
	cp $(SIGNOFF_OUT_bgs_slice)/parasitics/SS.spef $(SIGNOFF_OUT_bgs_slice)/parasitics/FF.spef \
	    $(FAULT_INPUTS)/bgs_slice/parasitics/

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Every corner's Liberty views of a level against the layout that they were
# written from, timed at that corner, and the level's abstract against the
# layout and the plan. The slice's views are those of the hand-off folder
# and those that the top reads, with the top's abstract of the slice. The
# views are read where they were written and are never remade here, so a
# damaged copy stays damaged.
VIEW_SLACK_LIMIT_PS := 10

view_args_bgs_slice  = --more-views $(SLICE_VIEWS) --lef $(SLICE_LEF)
view_args_kaunas_bgs = --block-liberty '$(HANDOFF)/bgs_slice/bgs_slice_%.lib' --settings flow/kaunas_bgs/settings.tcl

# The hand-off folder holds the views of one release, whose database its
# README names. Views written from another database than the one checked
# stop the check before it compares close figures.
view_readme = $(HANDOFF)/$(1)/README.rst

define view_check_rules
.PHONY: check-views-$(1)
check-views-$(1):
	test ! -e $$(call view_readme,$(1)) || grep -q -F '``$$(CHECK_FROM_$(1))/final.odb``' $$(call view_readme,$(1)) \
	    || { echo "view_check: ERROR, $(1): the views in $$(HANDOFF)/$(1) were not written from $$(CHECK_FROM_$(1))/final.odb"; exit 2; }
	$$(LAYOUT_ENV) tclsh checks/view_check.tcl --level $(1) --views $$(HANDOFF)/$(1) $$(view_args_$(1)) \
	    $$(addprefix --corner ,$$(HANDOFF_CORNERS)) --sdc $$(SDC_$(1)) --database $$(CHECK_FROM_$(1))/final.odb \
	    --def $$(CHECK_FROM_$(1))/final.def --targets checks/targets/$(1).tcl --tolerance $$(VIEW_SLACK_LIMIT_PS) \
	    --out $$(CHECKS_DIR)/view_check/$(1)
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call view_check_rules,$(level))))

.PHONY: check-views
check-views: $(foreach level,$(CHECK_LEVELS),check-views-$(level))

# ----------------------------------------------------------------------------
# Slice abstract
# ----------------------------------------------------------------------------
# Every drawn shape of the slice's final GDS on a routing or cut layer lies in
# a pin or under an obstruction of the LEF that the top reads. Both are read
# where they were built and are never remade here.
ABSTRACT_OUT := $(CHECKS_DIR)/abstract/bgs_slice

.PHONY: check-abstract-bgs_slice
check-abstract-bgs_slice:
	mkdir -p $(ABSTRACT_OUT)
	rm -f $(ABSTRACT_OUT)/result.txt
	CHECK_TIMEOUT=$(CHECK_TIMEOUT) timeout --kill-after=30 $$(( $(CHECK_TIMEOUT) + 60 )) \
	    $${PYTHON_EXE:-python3} checks/abstract_check.py --gds $(CHECK_FROM_bgs_slice)/final.gds --lef '$(SLICE_LEF)' \
	    --technology '$(call kit_files,$$kit_tech_lef)' --layer-map '$(KIT_LYT)' --out $(ABSTRACT_OUT) \
	    || { status=$$?; test -s $(ABSTRACT_OUT)/result.txt \
	         || echo "abstract: ERROR, stopped with exit code $$status and no result"; exit 1; }

# ----------------------------------------------------------------------------
# Drop-in of a speed grade
# ----------------------------------------------------------------------------
# The grade's hand-off LEF of the top against the committed release 1.1 LEF,
# its slice as drawn against the release 1.1 pin table, its slice abstract
# against the committed release 1.3 abstract, which is release 1.1's, its
# bump sources written again from its settings
# against the committed ones, and the M9 supply wiring of its final DEF
# against the committed LEF and, where it is built, release 1.1's final DEF.
# A reference that is missing stops the check. Only the reference DEF may be
# missing, since the committed LEF holds the same straps.
DROPIN_OUT             := $(CHECKS_DIR)/dropin
DROPIN_TOP_LEF         ?= $(HANDOFF)/kaunas_bgs/kaunas_bgs.lef
DROPIN_TOP_REFERENCE   := views/kaunas_bgs/kaunas_bgs.lef
DROPIN_SLICE_DRAWN     ?= $(CHECK_FROM_bgs_slice)/views/bgs_slice_drawn.lef
DROPIN_SLICE_TABLE     := flow/bgs_slice/release_1_1_pins.tcl
DROPIN_SLICE_REFERENCE ?= views/bgs_slice_eco/bgs_slice.lef
DROPIN_SOURCES         := signoff/kaunas_bgs.sources.toml
DROPIN_REFERENCE_DEF   ?= $(BUILD)/kaunas_bgs/final.def
DROPIN_BAND_UM         := 0.5

dropin_args = --top-reference $(DROPIN_TOP_REFERENCE) --slice-table $(DROPIN_SLICE_TABLE) \
    --slice-reference $(DROPIN_SLICE_REFERENCE) --slice-abstract $(SLICE_LEF) --band $(DROPIN_BAND_UM) \
    --sources $(DROPIN_OUT)/sources.toml --sources-reference $(DROPIN_SOURCES) \
    --top-def $(call check_last,kaunas_bgs).def --reference-def $(DROPIN_REFERENCE_DEF)

# One pin of the top moved by a track along the north edge, and one of the
# slice along the south edge, each in a copy. Each run must fail and name
# the pin.
DROPIN_FAULT           := $(DROPIN_OUT)/fault
DROPIN_FAULT_TOP_PIN   := m_depth_tdata[3]
DROPIN_FAULT_SLICE_PIN := ctl_alpha[0]

.PHONY: check-dropin check-faults-dropin
ifneq ($(GRADE),)
check-dropin:
	mkdir -p $(DROPIN_OUT)
	rm -f $(DROPIN_OUT)/result.txt $(DROPIN_OUT)/sources.toml
	FLOW_GRADE=$(GRADE) tclsh flow/kaunas_bgs/bump_sources.tcl $(DROPIN_OUT)/sources.toml > $(DROPIN_OUT)/sources.log 2>&1 \
	    || { cat $(DROPIN_OUT)/sources.log; echo "dropin: ERROR, cannot run: the bump sources of the grade were not written"; exit 2; }
	python3 checks/dropin_check.py $(dropin_args) --top-lef $(DROPIN_TOP_LEF) --slice-drawn $(DROPIN_SLICE_DRAWN) \
	    --out $(DROPIN_OUT)

check-faults-dropin:
	rm -rf $(DROPIN_FAULT)
	mkdir -p $(DROPIN_FAULT)
	cp $(DROPIN_TOP_LEF) $(DROPIN_FAULT)/kaunas_bgs.lef
	cp $(DROPIN_SLICE_DRAWN) $(DROPIN_FAULT)/bgs_slice_drawn.lef
	tclsh tests/faults/check_shift_pin.tcl $(DROPIN_FAULT)/kaunas_bgs.lef '$(DROPIN_FAULT_TOP_PIN)' 0.048 0
	tclsh tests/faults/check_shift_pin.tcl $(DROPIN_FAULT)/bgs_slice_drawn.lef '$(DROPIN_FAULT_SLICE_PIN)' 0.048 0
	FLOW_GRADE=$(GRADE) tclsh flow/kaunas_bgs/bump_sources.tcl $(DROPIN_OUT)/sources.toml > $(DROPIN_FAULT)/sources.log 2>&1
	status=0; python3 checks/dropin_check.py $(dropin_args) --top-lef $(DROPIN_FAULT)/kaunas_bgs.lef \
	    --slice-drawn $(DROPIN_FAULT)/bgs_slice_drawn.lef --out $(DROPIN_FAULT)/moved || status=$$?; test $$status -eq 1
	grep -q -F 'top pin $(DROPIN_FAULT_TOP_PIN) ' $(DROPIN_FAULT)/moved/report.txt
	grep -q -F 'slice pin $(DROPIN_FAULT_SLICE_PIN) ' $(DROPIN_FAULT)/moved/report.txt

check-faults: check-faults-dropin
else
check-dropin check-faults-dropin:
	@echo "dropin: ERROR, cannot run: the drop-in check compares a speed grade with release 1.1 (make GRADE=1000 $@)"
	@exit 2
endif

# ----------------------------------------------------------------------------
# All checks whose inputs exist
# ----------------------------------------------------------------------------
# Each entry is a target and the files it reads, joined by commas. A check
# whose files are not built yet is listed as skipped. One that fails or
# cannot run fails the lot.
check_empty :=
check_space := $(check_empty) $(check_empty)
check_comma := ,
check_entry  = $(1)=$(subst $(check_space),$(check_comma),$(strip $(2)))

own_check_list = \
    $(call check_entry,check-reset-xcheck-bgs_slice-rtl,$(CHECK_DESIGN_bgs_slice)) \
    $(call check_entry,check-reset-xcheck-kaunas_bgs-rtl,$(CHECK_DESIGN_kaunas_bgs)) \
    $(call check_entry,check-reset-xcheck-bgs_slice-synth,$(call check_netlists,bgs_slice,synth)) \
    $(call check_entry,check-reset-xcheck-kaunas_bgs-synth,$(call check_netlists,kaunas_bgs,synth)) \
    $(call check_entry,check-reset-xcheck-bgs_slice-layout,$(call check_netlists,bgs_slice,layout)) \
    $(call check_entry,check-reset-xcheck-kaunas_bgs-layout,$(call check_netlists,kaunas_bgs,layout)) \
    $(call check_entry,check-scan-shift-bgs_slice,$(call check_netlists,bgs_slice,layout)) \
    $(call check_entry,check-scan-shift-kaunas_bgs,$(call check_netlists,kaunas_bgs,layout)) \
    $(call check_entry,check-slvt-share-bgs_slice,$(call check_last,bgs_slice).def) \
    $(call check_entry,check-slvt-share-kaunas_bgs,$(call check_last,kaunas_bgs).def) \
    $(call check_entry,check-port-skew-bgs_slice,$(call check_clocked,bgs_slice)) \
    $(call check_entry,check-port-skew-kaunas_bgs,$(call check_clocked,kaunas_bgs) \
                                                  $(call check_clocked,bgs_slice) $(SLICE_LIB_SS)) \
    $(call check_entry,check-flat-timing,$(SIGNOFF_OUT_bgs_slice)/layout/final.v \
                                         $(or $(FLAT_TOP_DB),$(SIGNOFF_OUT_kaunas_bgs)/layout/final.v)) \
    $(call check_entry,check-ir-slices,$(IR_TOP_DB) $(IR_TOP_POWER) $(SIGNOFF_OUT_bgs_slice)/report.json) \
    $(call check_entry,check-views-bgs_slice,$(HANDOFF)/bgs_slice/bgs_slice.v $(HANDOFF)/bgs_slice/bgs_slice_ff.spef \
                                             $(SLICE_LIB_FF) $(SLICE_LEF) $(call check_last,bgs_slice).def) \
    $(call check_entry,check-views-kaunas_bgs,$(HANDOFF)/kaunas_bgs/README.rst $(call check_last,kaunas_bgs).def) \
    $(call check_entry,check-floorplan-built-bgs_slice,$(call floorplan_def,bgs_slice) $(call floorplan_from,bgs_slice)/synth.v) \
    $(call check_entry,check-floorplan-built-kaunas_bgs,$(call floorplan_def,kaunas_bgs) $(CHECK_FROM_kaunas_bgs)/synth.v) \
    $(call check_entry,check-spares-bgs_slice,$(CHECK_FROM_bgs_slice)/$(SPARE_STAGE).odb) \
    $(call check_entry,check-spares-kaunas_bgs,$(CHECK_FROM_kaunas_bgs)/$(SPARE_STAGE).odb) \
    $(call check_entry,check-abstract-bgs_slice,$(CHECK_FROM_bgs_slice)/final.gds $(SLICE_LEF))

ifneq ($(DERIVATIVE),)
own_check_list += $(call check_entry,derivative-slice-compare,$(SLICE_READ))
endif
ifneq ($(GRADE),)
own_check_list += $(call check_entry,check-dropin,$(DROPIN_TOP_LEF) $(DROPIN_SLICE_DRAWN) $(SLICE_LEF) \
                                                  $(call check_last,kaunas_bgs).def)
endif

.PHONY: check-own
check-own:
	@mkdir -p $(CHECKS_DIR)
	@passed=0; failed=0; skipped=0; : > $(CHECKS_DIR)/own.txt; \
	for entry in $(own_check_list); do \
	    target=$${entry%%=*}; missing=; \
	    for input in $$(echo $${entry#*=} | tr ',' ' '); do \
	        test -s $$input || missing="$$missing $$input"; \
	    done; \
	    if [ -n "$$missing" ]; then \
	        echo "skipped $$target: not built yet:$$missing" | tee -a $(CHECKS_DIR)/own.txt; \
	        skipped=$$((skipped + 1)); \
	    elif $(MAKE) --no-print-directory $$target > $(CHECKS_DIR)/$$target.log 2>&1; then \
	        echo "passed  $$target: $$(grep -h -E '^[a-z_]+: PASS' $(CHECKS_DIR)/$$target.log | tail -n 1)" | tee -a $(CHECKS_DIR)/own.txt; \
	        passed=$$((passed + 1)); \
	    else \
	        echo "FAILED  $$target: $$(grep -h -E '^[a-z_]+: (FAIL|ERROR)' $(CHECKS_DIR)/$$target.log | tail -n 1)" | tee -a $(CHECKS_DIR)/own.txt; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed, $$skipped skipped" | tee -a $(CHECKS_DIR)/own.txt; \
	test $$failed -eq 0

CI_TARGETS += check-self-test
