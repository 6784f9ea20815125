# ============================================================================
# checks.mk : make targets of the project's own checks
# ============================================================================

include tools/checks.mk

CHECKS_DIR    := $(BUILD)/checks
CHECK_TIMEOUT ?= 1800
CHECK_ENV      = CHECK_SIM_COMMAND='$(CHECK_SIM_COMMAND)' CHECK_TIMEOUT=$(CHECK_TIMEOUT)

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# The statement of work's SLVT target
SLVT_LIMIT_PCT := 35

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The last layout stage of a level and its netlist. The top's simulations
# take the slice's netlist of the same kind.
CHECK_BLOCK     := bgs_slice
CELL_MODELS     := $(CHECKS_DIR)/models/asap7_cells.v
RTL_MODELS      := models/ICGx1_ASAP7_75t_R.v models/fakeram_256x64.v
NETLIST_MODELS  := $(CELL_MODELS) models/fakeram_256x64.v

check_last     = $(BUILD)/$(1)/$(lastword $(STAGES_$(1)))
check_netlist  = $(if $(filter synth,$(2)),$(BUILD)/$(1)/synth.v,$(call check_last,$(1)).v)
check_netlists = $(call check_netlist,$(1),$(2)) $(if $(filter-out $(CHECK_BLOCK),$(1)),$(call check_netlist,$(CHECK_BLOCK),$(2)))

$(CELL_MODELS): checks/cell_models.tcl
	tclsh checks/cell_models.tcl $@

# ----------------------------------------------------------------------------
# Checks of each level
# ----------------------------------------------------------------------------
define own_check_rules
.PHONY: check-reset-xcheck-$(1)-rtl check-reset-xcheck-$(1)-synth check-reset-xcheck-$(1)-layout
check-reset-xcheck-$(1)-rtl:
	$$(CHECK_ENV) tclsh checks/reset_xcheck.tcl --top $(1) --design $$(DESIGN_$(1)) \
	    $$(addprefix --model ,$$(RTL_MODELS)) --out $$(CHECKS_DIR)/reset_xcheck/$(1)_rtl

check-reset-xcheck-$(1)-synth check-reset-xcheck-$(1)-layout: check-reset-xcheck-$(1)-%: $$(CELL_MODELS)
	$$(CHECK_ENV) tclsh checks/reset_xcheck.tcl --top $(1) $$(addprefix --netlist ,$$(call check_netlists,$(1),$$*)) \
	    $$(addprefix --model ,$$(NETLIST_MODELS)) --out $$(CHECKS_DIR)/reset_xcheck/$(1)_$$*

.PHONY: check-scan-shift-$(1)
check-scan-shift-$(1): $$(CELL_MODELS)
	$$(CHECK_ENV) tclsh checks/scan_shift.tcl --top $(1) $$(addprefix --netlist ,$$(call check_netlists,$(1),layout)) \
	    $$(addprefix --model ,$$(NETLIST_MODELS)) --out $$(CHECKS_DIR)/scan_shift/$(1)

.PHONY: check-slvt-share-$(1)
check-slvt-share-$(1):
	tclsh checks/slvt_share.tcl --def $$(call check_last,$(1)).def --limit $$(SLVT_LIMIT_PCT) \
	    --out $$(CHECKS_DIR)/slvt_share/$(1)

.PHONY: check-faults-scan-$(1)
check-faults-scan-$(1): $$(CELL_MODELS)
	for fault in input enable; do \
	    $$(CHECK_ENV) tclsh checks/scan_shift.tcl --top $(1) --fault $$$$fault \
	        $$(addprefix --netlist ,$$(call check_netlists,$(1),layout)) $$(addprefix --model ,$$(NETLIST_MODELS)) \
	        --out $$(CHECKS_DIR)/scan_shift/fault_$(1) || exit 1; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call own_check_rules,$(level))))

# ----------------------------------------------------------------------------
# Seen to fail
# ----------------------------------------------------------------------------
# Self-tests on small inputs that each check writes for itself, and the
# reset check on the slice RTL with the reset of splat_ready taken out
.PHONY: check-self-test
check-self-test: $(CELL_MODELS)
	tclsh checks/slvt_share.tcl --self-test --out $(CHECKS_DIR)/slvt_share/self_test
	$(CHECK_ENV) tclsh checks/scan_shift.tcl --self-test $(addprefix --model ,$(NETLIST_MODELS)) \
	    --out $(CHECKS_DIR)/scan_shift/self_test
	$(CHECK_ENV) tclsh checks/reset_xcheck.tcl --top bgs_slice --design $(DESIGN_bgs_slice) \
	    $(addprefix --model ,$(RTL_MODELS)) --out $(CHECKS_DIR)/reset_xcheck/self_test \
	    --fault-file rtl/bgs_splat_accum.sv --fault-regexp 'splat_ready\s*<=\s*1.b0\s*;'

# The same faults on the real design: a reset term taken out of the top's
# RTL, and a scan input and a scan enable rewired in each level's netlist
.PHONY: check-faults
check-faults: $(foreach level,$(LEVELS),check-faults-scan-$(level))
	$(CHECK_ENV) tclsh checks/reset_xcheck.tcl --top kaunas_bgs --design $(DESIGN_kaunas_bgs) \
	    $(addprefix --model ,$(RTL_MODELS)) --out $(CHECKS_DIR)/reset_xcheck/fault_kaunas_bgs \
	    --fault-file rtl/bgs_stream_port.sv --fault-regexp 'm_depth_tuser\s*<=\s*1.b0\s*;'

CI_TARGETS += check-self-test
