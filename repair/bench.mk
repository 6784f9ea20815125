# ============================================================================
# bench.mk : testbench runs of the repair
# ============================================================================

REPAIR_BENCH         := $(BUILD)/repair_bench/$(if $(DERIVATIVE),kaunas_bgs$(DERIVATIVE),grade_$(GRADE))
REPAIR_BENCH_TOP     := kaunas_bgs_tb
REPAIR_BENCH_TIMEOUT ?= 900

# The repair's run must stop on the design before the repair with this
# error, and pass on the repaired one
REPAIR_BENCH_RUN     := +test=splat_run
REPAIR_BENCH_ERROR   := splat phase of

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The design before the repair is a copy of rtl/ with the line's RTL patches
# but the repair's, in this folder. Both designs run the repaired bench.
REPAIR_LINE_PATCHES   := $(if $(DERIVATIVE),$(DERIVATIVE_PATCHES),$(GRADE_PATCHES))
REPAIR_BEFORE_PATCHES := $(filter-out repair/%,$(filter %rtl.patch,$(REPAIR_LINE_PATCHES)))
REPAIR_BEFORE_SRC     := $(REPAIR_BENCH)/before/src
REPAIR_BEFORE_LIST    := $(REPAIR_BENCH)/before/rtl.txt
REPAIR_DESIGN         := $(DESIGN_kaunas_bgs)
REPAIR_DEFINES         = $(if $(DERIVATIVE),+define+BGS_SLICES=$(DERIVATIVE_SLICES))
REPAIR_PERIOD_NS       = $(or $(GRADE_PERIOD_NS),1.0)

repair_design_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1) 2>/dev/null)

$(REPAIR_BEFORE_LIST): $(REPAIR_DESIGN) $(REPAIR_BEFORE_PATCHES)
	rm -rf $(REPAIR_BEFORE_SRC)
	mkdir -p $(REPAIR_BEFORE_SRC)
	cp -r rtl $(REPAIR_BEFORE_SRC)/
	for patch in $(REPAIR_BEFORE_PATCHES); do patch -s -p1 -d $(REPAIR_BEFORE_SRC) --no-backup-if-mismatch < $$patch; done
	for file in $(call repair_design_field,$(REPAIR_DESIGN),["files"]); do \
	    echo $(REPAIR_BEFORE_SRC)/rtl/$$(basename $$file); \
	done > $@

REPAIR_BENCH_SOURCES = $(call repair_design_field,$(REPAIR_DESIGN),["bench"]["files"])
REPAIR_RTL_BEFORE    = $(RTL_MODELS) $(shell cat $(REPAIR_BEFORE_LIST) 2>/dev/null) $(REPAIR_BENCH_SOURCES)
REPAIR_RTL_AFTER     = $(RTL_MODELS) $(call repair_design_field,$(REPAIR_DESIGN),["files"]) $(REPAIR_BENCH_SOURCES)

# The repaired netlists of the line's top and slice
REPAIR_BENCH_CELLS   := $(REPAIR_BENCH)/models/asap7_cells.v
REPAIR_NETLIST_AFTER  = $(REPAIR_BENCH_CELLS) models/fakeram_256x64.v $(CHECK_FROM_kaunas_bgs)/final.v \
                        $(CHECK_FROM_bgs_slice)/final.v $(REPAIR_BENCH_SOURCES)

$(REPAIR_BENCH_CELLS): checks/cell_models.tcl
	mkdir -p $(@D)
	tclsh checks/cell_models.tcl $@

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# $(call repair_bench_run,folder,files,pass or fail)
# Every file must exist before the simulator starts. The exit code and the
# wall time in seconds go to exit.txt.
define repair_bench_run
	rm -rf $(1)
	mkdir -p $(1)
	for file in $(2); do \
	    test -s $$file || { echo "repair_bench: ERROR, $(1): $$file is missing or empty" | tee $(1)/result.txt >&2; exit 1; }; \
	    realpath $$file; \
	done > $(1)/files.f
	test -s $(1)/files.f || { echo "repair_bench: ERROR, $(1): no source files" | tee $(1)/result.txt; exit 1; }
	start=$$(date +%s); status=0; \
	timeout --kill-after=30 $(REPAIR_BENCH_TIMEOUT) \
	    $(subst %TOP%,$(REPAIR_BENCH_TOP),$(subst %FILES%,$(1)/files.f,$(CHECK_SIM_COMMAND))) $(REPAIR_DEFINES) \
	    $(REPAIR_BENCH_RUN) +period_ns=$(REPAIR_PERIOD_NS) > $(1)/simulation.log 2>&1 || status=$$?; \
	echo "$$status $$(( $$(date +%s) - start ))" > $(1)/exit.txt
	$(call repair_bench_judge_$(3),$(1))
endef

# A pass needs exit code 0, BENCH PASS and no BENCH FAIL
define repair_bench_judge_pass
	read status seconds < $(1)/exit.txt; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1)/simulation.log && ! grep -q 'BENCH FAIL' $(1)/simulation.log; then \
	    grep -h -m 1 'cycles a match' $(1)/simulation.log || true; \
	    echo "repair_bench: PASS, $(1) $(REPAIR_BENCH_RUN) passed in $$seconds s" | tee $(1)/result.txt; \
	else \
	    grep -m 5 -E '^(ERROR|BENCH)' $(1)/simulation.log || tail -n 20 $(1)/simulation.log; \
	    echo "repair_bench: FAIL, $(1) $(REPAIR_BENCH_RUN) ended with exit code $$status in $$seconds s, not BENCH PASS" \
	        "(log $(1)/simulation.log)" | tee $(1)/result.txt; \
	    exit 1; \
	fi
endef

# The expected failure needs BENCH FAIL, an exit code below 124, and a first
# error that names the splat bound. A crash, a signal, a time-out or any
# other first error fails the target.
define repair_bench_judge_fail
	read status seconds < $(1)/exit.txt; \
	first=$$(grep -m 1 '^ERROR' $(1)/simulation.log || true); \
	if [ $$status -ne 0 ] && [ $$status -lt 124 ] && grep -q '^BENCH FAIL' $(1)/simulation.log \
	   && grep -q -F '$(REPAIR_BENCH_ERROR)' <<< "$$first"; then \
	    echo "$$first"; grep -m 1 '^BENCH FAIL' $(1)/simulation.log; \
	    echo "repair_bench: PASS, $(1) $(REPAIR_BENCH_RUN) failed on the splat bound as due, in $$seconds s" \
	        | tee $(1)/result.txt; \
	else \
	    grep -m 5 -E '^(ERROR|BENCH)' $(1)/simulation.log || tail -n 20 $(1)/simulation.log; \
	    echo "repair_bench: FAIL, $(1) $(REPAIR_BENCH_RUN) ended with exit code $$status in $$seconds s," \
	        "not the failure on the splat bound (log $(1)/simulation.log)" | tee $(1)/result.txt; \
	    exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
.PHONY: repair-bench repair-bench-rtl-before repair-bench-rtl-after repair-bench-netlist
repair-bench: repair-bench-rtl-before repair-bench-rtl-after

repair-bench-rtl-before: $(REPAIR_DESIGN) $(REPAIR_BEFORE_LIST)
	$(call repair_bench_run,$(REPAIR_BENCH)/rtl_before,$(REPAIR_RTL_BEFORE),fail)

repair-bench-rtl-after: $(REPAIR_DESIGN)
	$(call repair_bench_run,$(REPAIR_BENCH)/rtl_after,$(REPAIR_RTL_AFTER),pass)

# The run holds scan_en and test_mode low
repair-bench-netlist: $(REPAIR_DESIGN) $(REPAIR_BENCH_CELLS)
	$(call repair_bench_run,$(REPAIR_BENCH)/netlist_after,$(REPAIR_NETLIST_AFTER),pass)
