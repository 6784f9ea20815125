# ============================================================================
# ci.mk : continuous-integration steps and their summary
# ============================================================================

CI_OUT := $(BUILD)/ci

# ----------------------------------------------------------------------------
# Sign-off groups that need only the sources
# ----------------------------------------------------------------------------
.PHONY: ci-function-kaunas_bgs ci-function-bgs_slice
ci-function-kaunas_bgs:
	signoff run signoff/kaunas_bgs.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function_kaunas_bgs

ci-function-bgs_slice:
	signoff run signoff/bgs_slice.toml --only lock,design,bench --out $(CI_OUT)/function_bgs_slice

# The top after its metal-only change: the patched RTL and testbench
.PHONY: ci-function-kaunas_bgs_eco
ci-function-kaunas_bgs_eco: eco-sources
	signoff run signoff/kaunas_bgs_eco.toml --only lock,design,bench --out $(CI_OUT)/function_kaunas_bgs_eco

# Release 1.3: the slice and the top with both releases' patches
.PHONY: ci-function-bgs_slice_eco ci-function-kaunas_bgs_eco_slice
ci-function-bgs_slice_eco: eco-slice-sources
	signoff run signoff/bgs_slice_eco.toml --only lock,design,bench --out $(CI_OUT)/function_bgs_slice_eco

ci-function-kaunas_bgs_eco_slice: eco-slice-sources
	signoff run signoff/kaunas_bgs_eco_slice.toml --only lock,design,bench --out $(CI_OUT)/function_kaunas_bgs_eco_slice

# ----------------------------------------------------------------------------
# Constraints and taps before routing
# ----------------------------------------------------------------------------
# The slice is judged on its placed layout. The top is judged on its netlist,
# synthesized against slice views written from the placed slice, so that CI
# does not route the slice.
.PHONY: ci-early-bgs_slice ci-early-kaunas_bgs ci-synth-kaunas_bgs
ci-early-bgs_slice: $(BUILD)/bgs_slice$(GRADE_SUFFIX)/place.odb
	signoff run signoff/bgs_slice$(GRADE_SUFFIX).toml --early $(BUILD)/bgs_slice$(GRADE_SUFFIX)/place.def \
	    --out $(CI_OUT)/early_bgs_slice$(GRADE_SUFFIX)

ci-synth-kaunas_bgs:
	$(MAKE) --no-print-directory VIEW_STAGE_bgs_slice=place views-bgs_slice synth-kaunas_bgs

ci-early-kaunas_bgs: ci-synth-kaunas_bgs
	signoff run signoff/kaunas_bgs$(GRADE_SUFFIX).toml --early $(BUILD)/kaunas_bgs$(GRADE_SUFFIX)/synth.v \
	    --out $(CI_OUT)/early_kaunas_bgs$(GRADE_SUFFIX)

# ----------------------------------------------------------------------------
# 1.1 GHz grade
# ----------------------------------------------------------------------------
# The same steps on the grade's sources, constraints and folders: its design
# and bench, the slice through placement with its equivalence check, and the
# early runs of both levels, which catch a constraint that matches nothing
# or an endpoint left unconstrained.
.PHONY: ci-function-bgs_slice_1100 ci-function-kaunas_bgs_1100 ci-place-bgs_slice_1100 \
        ci-early-bgs_slice_1100 ci-early-kaunas_bgs_1100
ci-function-bgs_slice_1100:
	$(MAKE) --no-print-directory GRADE=1100 grade-sources
	signoff run signoff/bgs_slice_1100.toml --only lock,design,bench --out $(CI_OUT)/function_bgs_slice_1100

ci-function-kaunas_bgs_1100:
	$(MAKE) --no-print-directory GRADE=1100 grade-sources
	signoff run signoff/kaunas_bgs_1100.toml --only lock,design,bench --out $(CI_OUT)/function_kaunas_bgs_1100

ci-place-bgs_slice_1100:
	$(MAKE) --no-print-directory GRADE=1100 place-bgs_slice equiv-bgs_slice

ci-early-bgs_slice_1100 ci-early-kaunas_bgs_1100: ci-early-%_1100:
	$(MAKE) --no-print-directory GRADE=1100 ci-early-$*

# ----------------------------------------------------------------------------
# Bank schedule of the plan
# ----------------------------------------------------------------------------
.PHONY: check-bank-schedule
check-bank-schedule:
	tclsh doc/bank_schedule.tcl

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# Each step runs on its own, so one failure does not hide the others. The last
# line counts the steps that passed and failed.
CI_STEPS = ci-function-kaunas_bgs ci-function-bgs_slice ci-function-kaunas_bgs_eco eco-bench-rtl \
           ci-function-bgs_slice_eco ci-function-kaunas_bgs_eco_slice eco-slice-bench-rtl \
           check-bank-schedule place-bgs_slice \
           $(CI_TARGETS) ci-early-bgs_slice ci-early-kaunas_bgs \
           ci-function-bgs_slice_1100 ci-function-kaunas_bgs_1100 ci-place-bgs_slice_1100 \
           ci-early-bgs_slice_1100 ci-early-kaunas_bgs_1100

.PHONY: ci
ci:
	@mkdir -p $(CI_OUT); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); verdict=pass; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; \
	    fi; \
	    printf '%-4s  %-28s %4d s\n' $$verdict $$step $$(( $$(date +%s) - start )); \
	    grep -h '^SIGNOFF\|^FAIL\|^ERROR' $(CI_OUT)/$$step.log | head -n 20 || true; \
	    test $$verdict = pass || tail -n 30 $(CI_OUT)/$$step.log; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
