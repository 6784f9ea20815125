# ============================================================================
# signoff.mk : whole sign-off of the engines and the own checks
# ============================================================================

# Each level is rebuilt from the committed files up to its GDS, then judged.
# The runs write to the sign-off command's default folder, where the top's
# levels check finds the slice's verdict. The slice's hand-off views are
# written ahead of its run, whose rebuilt check compares them with the
# committed ones. SIGNOFF_ARGS passes options such as --record to a run.
# Two lines of runs go side by side in make signoff, so each run takes
# SIGNOFF_JOBS of the cores.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 7

.PHONY: signoff signoff-bgs_slice signoff-kaunas_bgs signoff-grade signoff-grade-top
signoff-bgs_slice: $(BUILD)/bgs_slice$(GRADE_SUFFIX)/final.gds $(SLICE_LEF)
	signoff run signoff/$(SIGNOFF_NAME_bgs_slice).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The top's run reads the slice views of every corner, while its flow
# builds only the slow one. The top's hand-off views and both spare
# inventories are written from the databases just built, ahead of its run,
# whose rebuilt check compares them with the committed ones. Its planted
# faults also read the slice's clock arrival figures and a copy of the slice
# run's netlist and parasitics, since the faults' copy of the build keeps
# only the report of a sign-off run. SLICE_SIGNED=1 takes the slice's run
# as made before.
SLICE_SIGNED ?=
signoff-kaunas_bgs: $(if $(SLICE_SIGNED),,signoff-bgs_slice) views-bgs_slice $(BUILD)/kaunas_bgs$(GRADE_SUFFIX)/final.gds
	$(MAKE) --no-print-directory handoff-kaunas_bgs $(HANDOFF)/bgs_slice/bgs_slice_spares.csv
	$(MAKE) --no-print-directory check-port-skew-bgs_slice check-fault-inputs
	signoff run signoff/$(SIGNOFF_NAME_kaunas_bgs).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# A grade's top after its slice, then its own checks and the repair's bench
signoff-grade-top:
	$(MAKE) --no-print-directory SLICE_SIGNED=1 signoff-kaunas_bgs
	$(MAKE) --no-print-directory check-own
	$(MAKE) --no-print-directory repair-bench repair-bench-netlist

signoff-grade: signoff-bgs_slice
	$(MAKE) --no-print-directory signoff-grade-top

# ----------------------------------------------------------------------------
# Every engine
# ----------------------------------------------------------------------------
# The 1.1 GHz grade runs beside the 1.0 GHz grade, whose output goes to a log
# of its own. The six-slice derivative reads the 1.0 GHz slice's views, GDS
# and run, and is judged after the 1.0 GHz top, so that no more than two top
# runs share the memory, and with the cores that the 1.0 GHz top left. The
# grades share no built file but the cell models of the own checks, which
# are made first.
.PHONY: signoff-grade-1000 signoff-grade-1100 signoff-derivative
signoff-grade-1100:
	$(MAKE) --no-print-directory GRADE=1100 signoff-grade

signoff-derivative:
	$(MAKE) --no-print-directory DERIVATIVE=6 SIGNOFF_JOBS=8 derivative-signoff
	$(MAKE) --no-print-directory DERIVATIVE=6 repair-bench repair-bench-netlist

signoff-grade-1000:
	$(MAKE) --no-print-directory GRADE=1000 signoff-grade
	$(MAKE) --no-print-directory signoff-derivative

signoff: $(CELL_MODELS) signoff/kaunas_bgs.sources.toml signoff/kaunas_bgs6.sources.toml
	mkdir -p $(BUILD)
	$(MAKE) --no-print-directory signoff-grade-1000 > $(BUILD)/signoff_grade_1000.log 2>&1 & grade_1000=$$!; \
	status=0; $(MAKE) --no-print-directory signoff-grade-1100 || status=1; \
	wait $$grade_1000 || { status=1; echo "the 1.0 GHz grade or the derivative failed: see $(BUILD)/signoff_grade_1000.log"; }; \
	tail -n 40 $(BUILD)/signoff_grade_1000.log; \
	exit $$status
