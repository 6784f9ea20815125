# ============================================================================
# tools.mk : commands and options of the synthesis, layout and check tools
# ============================================================================

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
SYNTH_TOOL     := gatesyn
SYNTH_THREADS  := 4
LAYOUT_TOOL    := laypnr
LAYOUT_THREADS := 8
SIM_TOOL       := poppy sim
EQUIV_TOOL     := eqcheck

# Anything that changes these changes every result, so stamps hash them.
TOOL_SETTINGS  := $(SYNTH_TOOL) $(SYNTH_THREADS) $(LAYOUT_TOOL) $(LAYOUT_THREADS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,level,top,sdc,rtl files,resets,black boxes,extra liberty)
define synthesize
	mkdir -p $(BUILD)/$(1)$(GRADE_SUFFIX)/logs
	SYNTH_TOP='$(2)' SYNTH_SDC='$(3)' SYNTH_FILES='$(4)' SYNTH_RESETS='$(5)' \
	SYNTH_BLACKBOX='$(6)' SYNTH_EXTRA_LIBS='$(7)' \
	SYNTH_OUT=$(BUILD)/$(1)$(GRADE_SUFFIX)/synth.v SYNTH_REPORTS=$(BUILD)/$(1)$(GRADE_SUFFIX)/reports \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH_TOOL) tools/synth.tcl > $(BUILD)/$(1)$(GRADE_SUFFIX)/logs/synth.log 2>&1 \
	    || { tail -n 30 $(BUILD)/$(1)$(GRADE_SUFFIX)/logs/synth.log; exit 1; }
	grep -h "FLOW-040" $(BUILD)/$(1)$(GRADE_SUFFIX)/logs/synth.log || true
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call layout_stage,level,stage,sdc)
define layout_stage
	mkdir -p $(BUILD)/$(1)$(GRADE_SUFFIX)/logs
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1)$(GRADE_SUFFIX) SDC='$(3)' \
	$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit $(call stage_script,$(1),$(2)) \
	    > $(BUILD)/$(1)$(GRADE_SUFFIX)/logs/$(2).log 2>&1 \
	    || { tail -n 30 $(BUILD)/$(1)$(GRADE_SUFFIX)/logs/$(2).log; exit 1; }
	test -s $(BUILD)/$(1)$(GRADE_SUFFIX)/$(2).odb
endef
