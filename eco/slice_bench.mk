# ============================================================================
# slice_bench.mk : testbench runs of the release 1.3 change
# ============================================================================

ECO_SLICE_BENCH := $(BUILD)/eco_slice_bench

# The patched bench must stop on the release 1.2 design in this frame of the
# sparse run, which holds a vertex of each reciprocal code that changed
ECO_SLICE_BENCH_FRAME := rounded codes
ECO_SLICE_BENCH_TEST  := +test=sparse

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The release 1.2 RTL is a copy of rtl/ patched by eco/rtl.patch alone, in
# this folder, so that the release 1.2 build is never written. Both designs
# run the bench of the fully patched copy.
ECO_SLICE_BENCH_OLD_SRC    := $(ECO_SLICE_BENCH)/release_1_2/src
ECO_SLICE_BENCH_OLD_DESIGN := $(ECO_SLICE_BENCH)/release_1_2/design.json
ECO_SLICE_BENCH_DESIGN     := $(ECO_SLICE_TOP_BUILD)/design.json

$(ECO_SLICE_BENCH_OLD_DESIGN): $(ECO_SLICE_BUILD)/sources.stamp
	rm -rf $(ECO_SLICE_BENCH_OLD_SRC)
	mkdir -p $(ECO_SLICE_BENCH_OLD_SRC)
	cp -r rtl $(ECO_SLICE_BENCH_OLD_SRC)/
	patch -s -p1 -d $(ECO_SLICE_BENCH_OLD_SRC) --no-backup-if-mismatch < eco/rtl.patch
	python3 eco/design.py design.json $(ECO_SLICE_BENCH_OLD_SRC) > $@.new
	mv $@.new $@

ECO_SLICE_BENCH_SOURCES    = $(call eco_bench_files,$(ECO_SLICE_BENCH_DESIGN))
ECO_SLICE_BENCH_RTL_OLD    = $(RTL_MODELS) $(call design_files,$(ECO_SLICE_BENCH_OLD_DESIGN)) $(ECO_SLICE_BENCH_SOURCES)
ECO_SLICE_BENCH_RTL_NEW    = $(RTL_MODELS) $(call design_files,$(ECO_SLICE_BENCH_DESIGN)) $(ECO_SLICE_BENCH_SOURCES)

# Both runs take the release 1.2 top netlist. The cell models are written
# into this folder, so that no other check's build is touched.
ECO_SLICE_BENCH_CELLS        := $(ECO_SLICE_BENCH)/models/asap7_cells.v
ECO_SLICE_BENCH_MODELS       := $(ECO_SLICE_BENCH_CELLS) $(filter-out $(CELL_MODELS),$(NETLIST_MODELS))
ECO_SLICE_BENCH_NETLIST_OLD   = $(ECO_SLICE_BENCH_MODELS) $(ECO_BUILD)/final.v $(BUILD)/bgs_slice/final.v $(ECO_SLICE_BENCH_SOURCES)
ECO_SLICE_BENCH_NETLIST_NEW   = $(ECO_SLICE_BENCH_MODELS) $(ECO_BUILD)/final.v $(ECO_SLICE_BUILD)/final.v $(ECO_SLICE_BENCH_SOURCES)

$(ECO_SLICE_BENCH_CELLS): checks/cell_models.tcl
	mkdir -p $(@D)
	tclsh checks/cell_models.tcl $@

# ----------------------------------------------------------------------------
# Judges
# ----------------------------------------------------------------------------
# The runs use eco_bench_run of eco/bench.mk, whose judge of an expected
# failure reads ECO_BENCH_FRAME. Each target that expects a failure sets it
# to this change's frame.
ECO_SLICE_BENCH_EXPECT_FAIL := eco-slice-bench-rtl-frozen eco-slice-bench-netlist-frozen
$(ECO_SLICE_BENCH_EXPECT_FAIL): ECO_BENCH_FRAME := $(ECO_SLICE_BENCH_FRAME)

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
.PHONY: eco-slice-bench-rtl eco-slice-bench-rtl-frozen eco-slice-bench-rtl-patched eco-slice-bench-rtl-runs
eco-slice-bench-rtl: eco-slice-bench-rtl-frozen eco-slice-bench-rtl-patched

eco-slice-bench-rtl-frozen: $(ECO_SLICE_BENCH_DESIGN) $(ECO_SLICE_BENCH_OLD_DESIGN)
	$(call eco_bench_run,$(ECO_SLICE_BENCH)/rtl_frozen,$(ECO_SLICE_BENCH_RTL_OLD),$(ECO_SLICE_BENCH_TEST),fail)

eco-slice-bench-rtl-patched: $(ECO_SLICE_BENCH_DESIGN)
	$(call eco_bench_run,$(ECO_SLICE_BENCH)/rtl_patched/$(call eco_bench_name,$(ECO_SLICE_BENCH_TEST)),$(ECO_SLICE_BENCH_RTL_NEW),$(ECO_SLICE_BENCH_TEST),pass)

# Every run of the top's design file on the fully patched RTL
define eco_slice_bench_run_rules
.PHONY: eco-slice-bench-rtl-run-$(call eco_bench_name,$(1))
eco-slice-bench-rtl-run-$(call eco_bench_name,$(1)): $$(ECO_SLICE_BENCH_DESIGN)
	$$(call eco_bench_run,$$(ECO_SLICE_BENCH)/rtl_patched/$(call eco_bench_name,$(1)),$$(ECO_SLICE_BENCH_RTL_NEW),$(subst $(eco_bench_comma), ,$(1)),pass)

eco-slice-bench-rtl-runs: eco-slice-bench-rtl-run-$(call eco_bench_name,$(1))
endef
ECO_SLICE_BENCH_RUNS := $(call eco_bench_plusargs,$(DESIGN_kaunas_bgs))
$(foreach run,$(ECO_SLICE_BENCH_RUNS),$(eval $(call eco_slice_bench_run_rules,$(run))))

eco-slice-bench-rtl-runs:
	@test -n '$(ECO_SLICE_BENCH_RUNS)' || { echo "eco_slice_bench: ERROR, $(DESIGN_kaunas_bgs) lists no bench runs"; exit 1; }
	@echo "eco_slice_bench: PASS, $(words $(ECO_SLICE_BENCH_RUNS)) runs on the patched RTL"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The patched slice's netlist comes from the change in eco/slice.mk and is
# never built here.
.PHONY: eco-slice-bench-netlist eco-slice-bench-netlist-frozen eco-slice-bench-netlist-patched
eco-slice-bench-netlist: eco-slice-bench-netlist-frozen eco-slice-bench-netlist-patched

eco-slice-bench-netlist-frozen: $(ECO_SLICE_BENCH_DESIGN) $(ECO_SLICE_BENCH_CELLS)
	$(call eco_bench_run,$(ECO_SLICE_BENCH)/netlist_frozen,$(ECO_SLICE_BENCH_NETLIST_OLD),$(ECO_SLICE_BENCH_TEST),fail)

eco-slice-bench-netlist-patched: $(ECO_SLICE_BENCH_DESIGN) $(ECO_SLICE_BENCH_CELLS)
	$(call eco_bench_run,$(ECO_SLICE_BENCH)/netlist_patched,$(ECO_SLICE_BENCH_NETLIST_NEW),$(ECO_SLICE_BENCH_TEST),pass)
