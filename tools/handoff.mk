# ============================================================================
# handoff.mk : layout tool run of the hand-off views
# ============================================================================

# Kept out of tools.mk, whose content every stage stamp hashes, so that a
# change here rebuilds no level.
# $(call handoff_run,settings,log)
define handoff_run
	mkdir -p $(dir $(2))
	$(1) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit flow/common/handoff.tcl \
	    > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef
