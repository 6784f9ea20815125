# ============================================================================
# measure.mk : release 1.3 layouts timed at the grade's core period
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The release 1.3 slice and top as built, and their 1.0 GHz constraints. They
# are read where they lie and never remade here, so the target only needs
# them to exist.
MEASURE_PERIOD_PS     ?= 909
MEASURE_DIR           := $(BUILD)/measure_1100
MEASURE_SLICE         ?= $(BUILD)/bgs_slice_eco
MEASURE_TOP           ?= $(BUILD)/kaunas_bgs_eco_slice
MEASURE_VIEWS         ?= $(MEASURE_SLICE)/views
MEASURE_SDC_bgs_slice ?= constraints/bgs_slice.sdc
MEASURE_SDC_kaunas_bgs ?= constraints/kaunas_bgs.sdc
MEASURE_TIMER         ?= $(CHECK_TIMER)

MEASURE_INPUTS = $(MEASURE_SLICE)/final.odb $(MEASURE_SLICE)/final.v $(MEASURE_TOP)/final.v \
                 $(MEASURE_TOP)/final.spef $(MEASURE_VIEWS)/bgs_slice_ss.lib $(MEASURE_VIEWS)/bgs_slice_ff.lib \
                 $(MEASURE_SDC_bgs_slice) $(MEASURE_SDC_kaunas_bgs)

.PHONY: measure-1100 measure-1100-inputs
measure-1100-inputs:
	@test -n '$(MEASURE_TIMER)' || { echo "measure-1100: no timer command (CHECK_TIMER)"; exit 2; }
	@for file in $(MEASURE_INPUTS); do \
	    test -s $$file || { echo "measure-1100: $$file is missing or empty"; exit 2; }; \
	done

# ----------------------------------------------------------------------------
# Constraints at the grade's period
# ----------------------------------------------------------------------------
$(MEASURE_DIR)/sdc/%.sdc: measure-1100-inputs grade/measure_sdc.py
	mkdir -p $(@D)
	python3 grade/measure_sdc.py $(MEASURE_SDC_$*) $(MEASURE_PERIOD_PS) $@ | tee $(@D)/$*.log

# ----------------------------------------------------------------------------
# Parasitics, named as the sign-off run names them
# ----------------------------------------------------------------------------
# The slice is extracted here from its final database. The top's own
# extraction is that of its final stage. One file serves both corners.
MEASURE_SPEF_SLICE := $(MEASURE_DIR)/parasitics/bgs_slice
MEASURE_SPEF_TOP   := $(MEASURE_DIR)/parasitics/kaunas_bgs

$(MEASURE_SPEF_SLICE)/SS.spef: measure-1100-inputs grade/measure.tcl
	mkdir -p $(@D)
	MEASURE_RUN=parasitics MEASURE_OUT=$(@D) MEASURE_SLICE_DB=$(MEASURE_SLICE)/final.odb \
	$(MEASURE_TIMER) grade/measure.tcl > $(@D)/extract.log 2>&1 || { tail -n 20 $(@D)/extract.log; exit 1; }
	cp $@ $(@D)/FF.spef

$(MEASURE_SPEF_TOP)/SS.spef: measure-1100-inputs
	mkdir -p $(@D)
	cp $(MEASURE_TOP)/final.spef $@
	cp $(MEASURE_TOP)/final.spef $(@D)/FF.spef

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The slice alone, the top alone with the slice's Liberty view of the corner,
# and flat with every slice instance, each at SS and FF
MEASURE_RUNS := slice_ss slice_ff top_ss top_ff flat_ss flat_ff

measure_sdc_of  = $(MEASURE_DIR)/sdc/$(if $(filter slice,$(1)),bgs_slice,kaunas_bgs).sdc
measure_spef_of = $(if $(filter top,$(1)),,$(MEASURE_SPEF_SLICE)/SS.spef) \
                  $(if $(filter slice,$(1)),,$(MEASURE_SPEF_TOP)/SS.spef)

define measure_run_rules
$(MEASURE_DIR)/$(1)_$(2)/figures.txt: $(call measure_sdc_of,$(1)) $(call measure_spef_of,$(1)) grade/measure.tcl
	mkdir -p $$(@D)
	MEASURE_RUN=$(1) MEASURE_CORNER=$(2) MEASURE_OUT=$$(@D) MEASURE_SDC=$(call measure_sdc_of,$(1)) \
	MEASURE_SLICE_NETLIST=$(MEASURE_SLICE)/final.v MEASURE_SLICE_SPEF=$(MEASURE_SPEF_SLICE)/SS.spef \
	MEASURE_TOP_NETLIST=$(MEASURE_TOP)/final.v MEASURE_TOP_SPEF=$(MEASURE_SPEF_TOP)/SS.spef \
	MEASURE_SLICE_LIB=$(MEASURE_VIEWS)/bgs_slice_$(2).lib \
	$(MEASURE_TIMER) grade/measure.tcl > $$(@D).log 2>&1 || { rm -f $$@; tail -n 20 $$(@D).log; exit 1; }
	grep -q "^measure: $(1) at $(2) done" $$(@D).log
	test "$$$$(awk '$$$$1 == "unannotated" { print $$$$2 }' $$@)" = 0 \
	    || { echo "$(1) at $(2): loaded nets without parasitics, listed in $$(@D)/unannotated.txt"; exit 1; }
endef
$(foreach run,slice top flat,$(foreach corner,ss ff,$(eval $(call measure_run_rules,$(run),$(corner)))))

# ----------------------------------------------------------------------------
# The project's flat timing check on the same inputs
# ----------------------------------------------------------------------------
# It must run and give its verdict. A FAIL is the expected outcome at the
# grade's period and does not stop the target; a check that cannot run does.
$(MEASURE_DIR)/flat_timing/result.txt: $(MEASURE_DIR)/sdc/kaunas_bgs.sdc $(MEASURE_SPEF_SLICE)/SS.spef \
        $(MEASURE_SPEF_TOP)/SS.spef
	rm -f $@
	status=0; CHECK_LAYOUT_COMMAND='$(MEASURE_TIMER)' CHECK_TIMEOUT=1800 tclsh checks/flat_timing.tcl \
	    --top kaunas_bgs --block bgs_slice --top-netlist $(MEASURE_TOP)/final.v --top-parasitics $(MEASURE_SPEF_TOP) \
	    --block-netlist $(MEASURE_SLICE)/final.v --block-parasitics $(MEASURE_SPEF_SLICE) --clocks propagated \
	    --sdc $(MEASURE_DIR)/sdc/kaunas_bgs.sdc --mode func --out $(@D) > $(@D).log 2>&1 || status=$$?; \
	test $$status -le 1 || { tail -n 5 $(@D).log; exit 1; }
	test -s $@

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
measure-1100: $(foreach run,$(MEASURE_RUNS),$(MEASURE_DIR)/$(run)/figures.txt) $(MEASURE_DIR)/flat_timing/result.txt
	{ echo "release 1.3 at $(MEASURE_PERIOD_PS) ps: $(MEASURE_SLICE) and $(MEASURE_TOP)"; \
	  for run in $(MEASURE_RUNS); do \
	      echo; echo "== $$run"; \
	      grep -E '^(setup|hold)_' $(MEASURE_DIR)/$$run/figures.txt; \
	      tail -n +2 $(MEASURE_DIR)/$$run/classes.txt; \
	      cat $(MEASURE_DIR)/$$run/ports.txt; \
	      test ! -e $(MEASURE_DIR)/$$run/bounds.txt || cat $(MEASURE_DIR)/$$run/bounds.txt; \
	      test ! -e $(MEASURE_DIR)/$$run/clock_arrival.txt || cat $(MEASURE_DIR)/$$run/clock_arrival.txt; \
	  done; \
	  echo; echo "== flat_ss, worst path of each of the ten worst endpoint buses"; \
	  echo "rank slack depth cells wires longest_wire launch capture pessimism bus"; \
	  grep '^stages' $(MEASURE_DIR)/flat_ss/figures.txt | cut -d' ' -f2-; \
	  echo; cat $(MEASURE_DIR)/flat_timing/result.txt; } > $(MEASURE_DIR)/summary.txt
	cat $(MEASURE_DIR)/summary.txt
