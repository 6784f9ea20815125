# ============================================================================
# equiv.mk : eqcheck of a level's netlists against its RTL
# ============================================================================

EQUIV_THREADS := 4

# Slow-corner Liberty of the kit, as a list for the job file
EQUIV_LIBS := $(shell echo 'source flow/common/kit.tcl; puts [join [kit_liberty ss] ", "]' | tclsh)

# ----------------------------------------------------------------------------
# Rules of one level
# ----------------------------------------------------------------------------
# eqcheck refuses a path through a link (build is one) and inputs in its own
# folder, so each check runs in the real folder with its inputs in in/.
# $(call equiv_rules,level,clocks,macros,scan outputs,held inputs,netlists)
# with held inputs as name:value
define equiv_rules
$(BUILD)/$(1)$(GRADE_SUFFIX)/equiv/ref.v: $$(RTL_$(1)) tools/equiv.mk flow/common/kit.tcl
	mkdir -p $(BUILD)/$(1)$(GRADE_SUFFIX)/equiv
	$(SYNTH_TOOL) ref --top $(1) $$(foreach lib,$$(subst $$(comma),,$(EQUIV_LIBS)),--lib $$(lib)) \
	    $(foreach macro,$(3),--blackbox $(macro)) $(foreach port,$(4),--remove-port $(port)) \
	    -o $$@ --findings $$@.findings $$(RTL_$(1)) > $(BUILD)/$(1)$(GRADE_SUFFIX)/equiv/ref.log 2>&1 \
	    || { tail -n 20 $(BUILD)/$(1)$(GRADE_SUFFIX)/equiv/ref.log; exit 1; }
	! grep -E '^(stop|undriven|z) ' $$@.findings

$(BUILD)/$(1)$(GRADE_SUFFIX)/equiv/%.pass: $(BUILD)/$(1)$(GRADE_SUFFIX)/%.v $(BUILD)/$(1)$(GRADE_SUFFIX)/equiv/ref.v tools/equiv.yaml tools/equiv_ports.tcl
	rm -rf $(BUILD)/$(1)$(GRADE_SUFFIX)/equiv/$$*
	mkdir -p $(BUILD)/$(1)$(GRADE_SUFFIX)/equiv/$$*/in
	cp $(BUILD)/$(1)$(GRADE_SUFFIX)/equiv/ref.v $(BUILD)/$(1)$(GRADE_SUFFIX)/equiv/ref.v.boxes $(BUILD)/$(1)$(GRADE_SUFFIX)/equiv/$$*/in/
	cp -r $(BUILD)/$(1)$(GRADE_SUFFIX)/reports/stages $(BUILD)/$(1)$(GRADE_SUFFIX)/equiv/$$*/in/stages
	tclsh tools/equiv_ports.tcl $$< $(BUILD)/$(1)$(GRADE_SUFFIX)/equiv/$$*/in/net.v $(4)
	sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(EQUIV_LIBS)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(2))|" -e "s|@CONSTANTS@|$(subst :,: ,$(subst $(space),$(comma) ,$(5)))|" \
	    tools/equiv.yaml > $(BUILD)/$(1)$(GRADE_SUFFIX)/equiv/$$*/job.yaml
	cd $$$$(cd $(BUILD)/$(1)$(GRADE_SUFFIX)/equiv/$$* && pwd -P) && { time -p $(EQUIV_TOOL) --config job.yaml; } > run.log 2>&1 \
	    || { tail -n 5 run.log; exit 1; }
	grep -h -o 'Verdict: [A-Z]* (exit [0-9])' $(BUILD)/$(1)$(GRADE_SUFFIX)/equiv/$$*/run.log
	grep -h '^real' $(BUILD)/$(1)$(GRADE_SUFFIX)/equiv/$$*/run.log
	touch $$@

.PHONY: equiv-$(1)
equiv-$(1): $(foreach netlist,$(6),$(BUILD)/$(1)$(GRADE_SUFFIX)/equiv/$(netlist).pass)
endef

comma := ,
empty :=
space := $(empty) $(empty)

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
# The synthesized and the placed netlist; the routed one is
# build/bgs_slice/equiv/final.pass.
$(BUILD)/bgs_slice$(GRADE_SUFFIX)/place.v: $(BUILD)/bgs_slice$(GRADE_SUFFIX)/place.odb
	test -s $@
$(BUILD)/bgs_slice$(GRADE_SUFFIX)/final.v: $(BUILD)/bgs_slice$(GRADE_SUFFIX)/final.odb
	test -s $@

$(eval $(call equiv_rules,bgs_slice,clk_core,fakeram_256x64,scan_out,scan_en:0,synth place))
