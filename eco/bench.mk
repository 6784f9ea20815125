# ============================================================================
# bench.mk : testbench runs of the release 1.2 change
# ============================================================================

ECO_BENCH         := $(BUILD)/eco_bench
ECO_BENCH_TOP     := kaunas_bgs_tb
ECO_BENCH_TIMEOUT ?= 600

# The patched bench must stop on the frozen design in this frame of the
# limits run, whose iteration count of 0 the patch takes as 1
ECO_BENCH_FRAME   := no iterations
ECO_BENCH_LIMITS  := +test=limits

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Design file fields are read when a recipe runs, after the patched copy is
# made. A run entry that holds spaces keeps them as commas here.
eco_bench_comma    := ,
eco_bench_files     = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1) 2>/dev/null)
eco_bench_plusargs  = $(shell python3 -c 'import json, sys; print(" ".join(run.replace(" ", ",") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1) 2>/dev/null)
eco_bench_name      = $(subst $(eco_bench_comma),_,$(subst =,_,$(subst +,,$(1))))

ECO_BENCH_DESIGN      := $(ECO_BUILD)/design.json
ECO_BENCH_SOURCES      = $(call eco_bench_files,$(ECO_BENCH_DESIGN))
ECO_BENCH_RTL_FROZEN   = $(RTL_MODELS) $(call design_files,$(DESIGN_kaunas_bgs)) $(ECO_BENCH_SOURCES)
ECO_BENCH_RTL_PATCHED  = $(RTL_MODELS) $(call design_files,$(ECO_BENCH_DESIGN)) $(ECO_BENCH_SOURCES)

# The slice netlist is the same for both tops. The cell models are written
# into this folder, so that no other check's build is touched.
ECO_BENCH_CELLS           := $(ECO_BENCH)/models/asap7_cells.v
ECO_BENCH_NETLIST_MODELS  := $(ECO_BENCH_CELLS) $(filter-out $(CELL_MODELS),$(NETLIST_MODELS))
ECO_BENCH_SLICE           := $(BUILD)/bgs_slice/final.v
ECO_BENCH_NETLIST_FROZEN   = $(ECO_BENCH_NETLIST_MODELS) $(BUILD)/kaunas_bgs/final.v $(ECO_BENCH_SLICE) $(ECO_BENCH_SOURCES)
ECO_BENCH_NETLIST_PATCHED  = $(ECO_BENCH_NETLIST_MODELS) $(ECO_BUILD)/final.v $(ECO_BENCH_SLICE) $(ECO_BENCH_SOURCES)

$(ECO_BENCH_CELLS): checks/cell_models.tcl
	mkdir -p $(@D)
	tclsh checks/cell_models.tcl $@

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# $(call eco_bench_run,folder,files,plusargs,pass or fail)
# Every file must exist before the simulator starts. The exit code and the
# wall time in seconds go to exit.txt.
define eco_bench_run
	rm -rf $(1)
	mkdir -p $(1)
	for file in $(2); do \
	    test -s $$file || { echo "eco_bench: ERROR, $(1): $$file is missing or empty" | tee $(1)/result.txt >&2; exit 1; }; \
	    realpath $$file; \
	done > $(1)/files.f
	test -s $(1)/files.f || { echo "eco_bench: ERROR, $(1): no source files" | tee $(1)/result.txt; exit 1; }
	start=$$(date +%s); status=0; \
	timeout --kill-after=30 $(ECO_BENCH_TIMEOUT) \
	    $(subst %TOP%,$(ECO_BENCH_TOP),$(subst %FILES%,$(1)/files.f,$(CHECK_SIM_COMMAND))) $(3) \
	    > $(1)/simulation.log 2>&1 || status=$$?; \
	echo "$$status $$(( $$(date +%s) - start ))" > $(1)/exit.txt
	$(call eco_bench_judge_$(4),$(1),$(3))
endef

# A pass needs exit code 0, BENCH PASS and no BENCH FAIL
define eco_bench_judge_pass
	read status seconds < $(1)/exit.txt; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1)/simulation.log && ! grep -q 'BENCH FAIL' $(1)/simulation.log; then \
	    echo "eco_bench: PASS, $(1) $(2) passed in $$seconds s" | tee $(1)/result.txt; \
	else \
	    grep -m 5 -E '^(ERROR|BENCH)' $(1)/simulation.log || tail -n 20 $(1)/simulation.log; \
	    echo "eco_bench: FAIL, $(1) $(2) ended with exit code $$status in $$seconds s, not BENCH PASS (log $(1)/simulation.log)" \
	        | tee $(1)/result.txt; \
	    exit 1; \
	fi
endef

# The expected failure needs BENCH FAIL, an exit code below 124, and a first
# error that names the frame. A crash, a signal or a time-out fails the target,
# and so does a first error in any other frame.
define eco_bench_judge_fail
	read status seconds < $(1)/exit.txt; \
	first=$$(grep -m 1 '^ERROR' $(1)/simulation.log || true); \
	if [ $$status -ne 0 ] && [ $$status -lt 124 ] && grep -q '^BENCH FAIL' $(1)/simulation.log \
	   && grep -q -E 'frame [0-9]+ $(ECO_BENCH_FRAME),' <<< "$$first"; then \
	    echo "$$first"; grep -m 1 '^BENCH FAIL' $(1)/simulation.log; \
	    echo "eco_bench: PASS, $(1) $(2) failed in frame '$(ECO_BENCH_FRAME)' as due, in $$seconds s" | tee $(1)/result.txt; \
	else \
	    grep -m 5 -E '^(ERROR|BENCH)' $(1)/simulation.log || tail -n 20 $(1)/simulation.log; \
	    echo "eco_bench: FAIL, $(1) $(2) ended with exit code $$status in $$seconds s, not the failure in frame '$(ECO_BENCH_FRAME)' (log $(1)/simulation.log)" \
	        | tee $(1)/result.txt; \
	    exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
.PHONY: eco-bench-rtl eco-bench-rtl-frozen eco-bench-rtl-patched eco-bench-rtl-runs
eco-bench-rtl: eco-bench-rtl-frozen eco-bench-rtl-patched

eco-bench-rtl-frozen: $(ECO_BENCH_DESIGN)
	$(call eco_bench_run,$(ECO_BENCH)/rtl_frozen,$(ECO_BENCH_RTL_FROZEN),$(ECO_BENCH_LIMITS),fail)

eco-bench-rtl-patched: $(ECO_BENCH_DESIGN)
	$(call eco_bench_run,$(ECO_BENCH)/rtl_patched/$(call eco_bench_name,$(ECO_BENCH_LIMITS)),$(ECO_BENCH_RTL_PATCHED),$(ECO_BENCH_LIMITS),pass)

# Every run of the design file on the patched RTL, one after another
define eco_bench_run_rules
.PHONY: eco-bench-rtl-run-$(call eco_bench_name,$(1))
eco-bench-rtl-run-$(call eco_bench_name,$(1)): $$(ECO_BENCH_DESIGN)
	$$(call eco_bench_run,$$(ECO_BENCH)/rtl_patched/$(call eco_bench_name,$(1)),$$(ECO_BENCH_RTL_PATCHED),$(subst $(eco_bench_comma), ,$(1)),pass)

eco-bench-rtl-runs: eco-bench-rtl-run-$(call eco_bench_name,$(1))
endef
ECO_BENCH_RUNS := $(call eco_bench_plusargs,$(DESIGN_kaunas_bgs))
$(foreach run,$(ECO_BENCH_RUNS),$(eval $(call eco_bench_run_rules,$(run))))

eco-bench-rtl-runs:
	@test -n '$(ECO_BENCH_RUNS)' || { echo "eco_bench: ERROR, $(DESIGN_kaunas_bgs) lists no bench runs"; exit 1; }
	@echo "eco_bench: PASS, $(words $(ECO_BENCH_RUNS)) runs on the patched RTL"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The limits run holds scan_en and test_mode low. The patched top's netlist
# is made by the metal-only change and is never built here.
.PHONY: eco-bench-netlist eco-bench-netlist-frozen eco-bench-netlist-patched
eco-bench-netlist: eco-bench-netlist-frozen eco-bench-netlist-patched

eco-bench-netlist-frozen: $(ECO_BENCH_DESIGN) $(ECO_BENCH_CELLS)
	$(call eco_bench_run,$(ECO_BENCH)/netlist_frozen,$(ECO_BENCH_NETLIST_FROZEN),$(ECO_BENCH_LIMITS),fail)

eco-bench-netlist-patched: $(ECO_BENCH_DESIGN) $(ECO_BENCH_CELLS)
	$(call eco_bench_run,$(ECO_BENCH)/netlist_patched,$(ECO_BENCH_NETLIST_PATCHED),$(ECO_BENCH_LIMITS),pass)
