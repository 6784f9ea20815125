# ============================================================================
# ci.mk : continuous-integration steps and their schedule
# ============================================================================

CI_OUT := $(BUILD)/ci

# The schedule gives each step its cores in CI_STEP_CORES, and a sign-off run
# takes that many. A step made by hand runs its sign-off on every core.
CI_STEP_CORES ?=
ci_signoff_cores = $(if $(CI_STEP_CORES),-j $(CI_STEP_CORES))

# Steps that read one build folder run side by side, so the make that writes
# or checks its patched sources or layout runs under the folder's lock.
ci_lock = mkdir -p $(CI_OUT) && flock $(CI_OUT)/$(1).lock

# ----------------------------------------------------------------------------
# Sign-off groups that need only the sources
# ----------------------------------------------------------------------------
# Each grade's design and bench, from its patched copy of the RTL and bench.
# The 1.0 GHz grade's top also runs the mutants and coverage.
CI_FUNCTION_GROUPS ?= lock,design,bench,mutants,coverage

.PHONY: ci-function-kaunas_bgs ci-function-bgs_slice
ci-function-kaunas_bgs:
	$(call ci_lock,bgs_slice$(GRADE_SUFFIX)) $(MAKE) --no-print-directory grade-sources
	signoff run signoff/kaunas_bgs$(GRADE_SUFFIX).toml --only $(CI_FUNCTION_GROUPS) $(ci_signoff_cores) \
	    --out $(CI_OUT)/function_kaunas_bgs$(GRADE_SUFFIX)

ci-function-bgs_slice:
	$(call ci_lock,bgs_slice$(GRADE_SUFFIX)) $(MAKE) --no-print-directory grade-sources
	signoff run signoff/bgs_slice$(GRADE_SUFFIX).toml --only lock,design,bench $(ci_signoff_cores) \
	    --out $(CI_OUT)/function_bgs_slice$(GRADE_SUFFIX)

# ----------------------------------------------------------------------------
# Constraints and taps before routing
# ----------------------------------------------------------------------------
# The slice is judged on its placed layout. The top is judged on its netlist,
# synthesized against slice views written from the placed slice, so that CI
# does not route the slice.
.PHONY: ci-early-bgs_slice ci-early-kaunas_bgs ci-synth-kaunas_bgs
ci-early-bgs_slice:
	$(call ci_lock,bgs_slice$(GRADE_SUFFIX)) $(MAKE) --no-print-directory $(BUILD)/bgs_slice$(GRADE_SUFFIX)/place.odb
	signoff run signoff/bgs_slice$(GRADE_SUFFIX).toml --early $(BUILD)/bgs_slice$(GRADE_SUFFIX)/place.def \
	    $(ci_signoff_cores) --out $(CI_OUT)/early_bgs_slice$(GRADE_SUFFIX)

ci-synth-kaunas_bgs:
	$(call ci_lock,bgs_slice$(GRADE_SUFFIX)) $(MAKE) --no-print-directory VIEW_STAGE_bgs_slice=place views-bgs_slice synth-kaunas_bgs

ci-early-kaunas_bgs: ci-synth-kaunas_bgs
	signoff run signoff/kaunas_bgs$(GRADE_SUFFIX).toml --early $(BUILD)/kaunas_bgs$(GRADE_SUFFIX)/synth.v \
	    $(ci_signoff_cores) --out $(CI_OUT)/early_kaunas_bgs$(GRADE_SUFFIX)

# ----------------------------------------------------------------------------
# 1.1 GHz grade
# ----------------------------------------------------------------------------
# The same steps on the grade's sources, constraints and folders: its design
# and bench, the slice through placement with its equivalence check, and the
# early runs of both levels, which catch a constraint that matches nothing
# or an endpoint left unconstrained.
.PHONY: ci-function-bgs_slice_1100 ci-function-kaunas_bgs_1100 ci-place-bgs_slice_1100 \
        ci-synth-kaunas_bgs_1100 ci-early-bgs_slice_1100 ci-early-kaunas_bgs_1100
ci-function-bgs_slice_1100:
	$(MAKE) --no-print-directory GRADE=1100 ci-function-bgs_slice

ci-function-kaunas_bgs_1100:
	$(MAKE) --no-print-directory GRADE=1100 ci-function-kaunas_bgs CI_FUNCTION_GROUPS=lock,design,bench

ci-place-bgs_slice_1100:
	$(MAKE) --no-print-directory GRADE=1100 place-bgs_slice equiv-bgs_slice

ci-synth-kaunas_bgs_1100 ci-early-bgs_slice_1100 ci-early-kaunas_bgs_1100: ci-%_1100:
	$(MAKE) --no-print-directory GRADE=1100 ci-$*

# ----------------------------------------------------------------------------
# Six-slice derivative
# ----------------------------------------------------------------------------
# Design, bench, mutants and coverage, and the early run of the top
.PHONY: ci-function-kaunas_bgs6 ci-early-kaunas_bgs6
ci-function-kaunas_bgs6:
	$(call ci_lock,kaunas_bgs6) $(MAKE) --no-print-directory DERIVATIVE=6 derivative-sources
	signoff run signoff/kaunas_bgs6_repair.toml --only lock,design,bench,mutants,coverage $(ci_signoff_cores) \
	    --out $(CI_OUT)/function_kaunas_bgs6_repair

# CI routes no slice. Where the 1.0 GHz slice's views are not built, the top
# is synthesized and judged against that slice's committed Liberty views,
# which its hand-off wrote from the final database. Without a slice LEF the
# early run takes the slice's ports from its RTL.
CI_SLICE_VIEWS_kaunas_bgs6 := $(if $(wildcard $(BUILD)/bgs_slice_repair/views/bgs_slice_ss.lib),$(BUILD)/bgs_slice_repair/views,views/bgs_slice_repair)

ci-early-kaunas_bgs6:
	$(call ci_lock,kaunas_bgs6) $(MAKE) --no-print-directory DERIVATIVE=6 SLICE_VIEWS=$(CI_SLICE_VIEWS_kaunas_bgs6) synth-kaunas_bgs
	signoff run signoff/kaunas_bgs6_repair.toml --early $(BUILD)/kaunas_bgs6_repair/synth.v \
	    -D slice_views=$(CI_SLICE_VIEWS_kaunas_bgs6) $(ci_signoff_cores) --out $(CI_OUT)/early_kaunas_bgs6_repair

# ----------------------------------------------------------------------------
# Repair bench
# ----------------------------------------------------------------------------
# The repair's run fails on the design before the repair and passes on the
# repaired one, at eight slices and at six
.PHONY: ci-repair-bench ci-repair-bench-6
ci-repair-bench:
	$(call ci_lock,bgs_slice$(GRADE_SUFFIX)) $(MAKE) --no-print-directory grade-sources
	$(MAKE) --no-print-directory repair-bench

ci-repair-bench-6:
	$(call ci_lock,kaunas_bgs6) $(MAKE) --no-print-directory DERIVATIVE=6 derivative-sources
	$(MAKE) --no-print-directory DERIVATIVE=6 repair-bench

# ----------------------------------------------------------------------------
# Bank schedule of the plan
# ----------------------------------------------------------------------------
.PHONY: check-bank-schedule
check-bank-schedule:
	tclsh doc/bank_schedule.tcl

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# In the order the schedule starts them. The runs with mutants take longest,
# and other steps wait on the layouts.
CI_STEPS = ci-function-kaunas_bgs place-bgs_slice ci-place-bgs_slice_1100 ci-synth-kaunas_bgs ci-synth-kaunas_bgs_1100 \
           ci-function-kaunas_bgs6 ci-early-bgs_slice ci-early-kaunas_bgs ci-early-bgs_slice_1100 ci-early-kaunas_bgs_1100 \
           ci-early-kaunas_bgs6 ci-function-bgs_slice_1100 ci-function-kaunas_bgs_1100 ci-function-bgs_slice \
           $(CI_TARGETS) ci-repair-bench ci-repair-bench-6 check-bank-schedule

# Cores of each step, at most CI_CORES. Layout runs take 8 threads and
# synthesis 4. A run with mutants takes 7, because it gains most from cores.
# A step not listed takes one.
CI_CORES := 15

ci_cores_place-bgs_slice           := 8
ci_cores_ci-place-bgs_slice_1100   := 8
ci_cores_ci-synth-kaunas_bgs       := 8
ci_cores_ci-synth-kaunas_bgs_1100  := 8
ci_cores_ci-early-bgs_slice        := 4
ci_cores_ci-early-kaunas_bgs       := 4
ci_cores_ci-early-bgs_slice_1100   := 4
ci_cores_ci-early-kaunas_bgs_1100  := 4
ci_cores_ci-early-kaunas_bgs6      := 4
ci_cores_equiv-bgs_slice           := 4
ci_cores_ci-function-kaunas_bgs    := 7
ci_cores_ci-function-kaunas_bgs6   := 7
ci_cores_ci-repair-bench           := 4
ci_cores_ci-repair-bench-6         := 4

# Steps that read what another step builds start after it, and fail unrun
# where it failed
ci_after_check-floorplan-bgs_slice := place-bgs_slice
ci_after_check-generated           := place-bgs_slice
ci_after_equiv-bgs_slice           := place-bgs_slice
ci_after_ci-synth-kaunas_bgs       := place-bgs_slice
ci_after_ci-early-bgs_slice        := place-bgs_slice
ci_after_ci-early-kaunas_bgs       := ci-synth-kaunas_bgs
ci_after_ci-synth-kaunas_bgs_1100  := ci-place-bgs_slice_1100
ci_after_ci-early-bgs_slice_1100   := ci-place-bgs_slice_1100
ci_after_ci-early-kaunas_bgs_1100  := ci-synth-kaunas_bgs_1100

# A step that builds in a folder has it to itself. Steps that take the
# folder's lock only for their make (ci_lock above) share it, and start
# neither with nor after a step that has it to itself.
ci_folder_place-bgs_slice           := bgs_slice_repair
ci_folder_check-floorplan-bgs_slice := bgs_slice_repair
ci_folder_check-generated           := bgs_slice_repair
ci_folder_equiv-bgs_slice           := bgs_slice_repair
ci_folder_ci-synth-kaunas_bgs       := bgs_slice_repair
ci_folder_ci-place-bgs_slice_1100   := bgs_slice_1100_repair
ci_folder_ci-synth-kaunas_bgs_1100  := bgs_slice_1100_repair

ci_shares_ci-function-kaunas_bgs      := bgs_slice_repair
ci_shares_ci-function-bgs_slice       := bgs_slice_repair
ci_shares_ci-early-bgs_slice          := bgs_slice_repair
ci_shares_ci-early-kaunas_bgs         := bgs_slice_repair
ci_shares_ci-repair-bench             := bgs_slice_repair
ci_shares_ci-early-bgs_slice_1100     := bgs_slice_1100_repair
ci_shares_ci-early-kaunas_bgs_1100    := bgs_slice_1100_repair
ci_shares_ci-function-bgs_slice_1100  := bgs_slice_1100_repair
ci_shares_ci-function-kaunas_bgs_1100 := bgs_slice_1100_repair
ci_shares_ci-function-kaunas_bgs6     := kaunas_bgs6
ci_shares_ci-early-kaunas_bgs6        := kaunas_bgs6
ci_shares_ci-repair-bench-6           := kaunas_bgs6

# ----------------------------------------------------------------------------
# Schedule and summary
# ----------------------------------------------------------------------------
# One entry a step, as step:cores:folder:shared folder:after, with commas
# between the steps of after. Each step logs to build/ci/STEP.log, and a
# line with its verdict and seconds is printed as it ends. The last line
# counts the steps that passed and failed.
ci_comma := ,
ci_empty :=
ci_space := $(ci_empty) $(ci_empty)
ci_entry  = $(1):$(or $(ci_cores_$(1)),1):$(or $(ci_folder_$(1)),-):$(or $(ci_shares_$(1)),-):$(subst $(ci_space),$(ci_comma),$(strip $(ci_after_$(1))))

.PHONY: ci
ci:
	@mkdir -p $(CI_OUT); waiting="$(strip $(foreach step,$(CI_STEPS),$(call ci_entry,$(step))))"; \
	free=$(CI_CORES); running=0; passed=0; failed=0; begin=$$(date +%s); \
	declare -A step_of verdict started entry_of owner sharers; \
	finish() { \
	    verdict[$$1]=$$2; \
	    if [ $$2 = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    printf '%-4s  %-34s %4d s\n' $$2 $$1 $$(( $$(date +%s) - $${started[$$1]} )); \
	    grep -h '^SIGNOFF\|^FAIL\|^ERROR' $(CI_OUT)/$$1.log | head -n 20 || true; \
	    test $$2 = pass || tail -n 30 $(CI_OUT)/$$1.log; \
	}; \
	while [ -n "$$waiting" ] || [ $$running -gt 0 ]; do \
	    left=""; moved=0; \
	    for entry in $$waiting; do \
	        IFS=: read -r step cores folder shared after <<< "$$entry"; \
	        test $$cores -le $(CI_CORES) || cores=$(CI_CORES); \
	        state=ready; \
	        for before in $${after//,/ }; do \
	            case "$${verdict[$$before]:-}" in \
	                "") state=wait ;; \
	                FAIL) test "$$state" = wait || state="not run: $$before failed" ;; \
	            esac; \
	        done; \
	        if [ "$$state" != ready ] && [ "$$state" != wait ]; then \
	            started[$$step]=$$(date +%s); echo "$$state" > $(CI_OUT)/$$step.log; finish $$step FAIL; moved=1; continue; \
	        fi; \
	        if [ $$state = wait ] || [ $$cores -gt $$free ] \
	           || { [ $$folder != - ] && { [ -n "$${owner[$$folder]:-}" ] || [ $${sharers[$$folder]:-0} -gt 0 ]; }; } \
	           || { [ $$shared != - ] && [ -n "$${owner[$$shared]:-}" ]; }; then \
	            left="$$left $$entry"; continue; \
	        fi; \
	        test $$folder = - || owner[$$folder]=$$step; \
	        test $$shared = - || sharers[$$shared]=$$(( $${sharers[$$shared]:-0} + 1 )); \
	        started[$$step]=$$(date +%s); entry_of[$$step]=$$entry; \
	        $(MAKE) --no-print-directory -j1 CI_STEP_CORES=$$cores $$step > $(CI_OUT)/$$step.log 2>&1 & \
	        step_of[$$!]=$$step; free=$$((free - cores)); running=$$((running + 1)); \
	    done; \
	    waiting="$${left# }"; \
	    if [ $$running -eq 0 ]; then \
	        test $$moved -eq 0 || continue; \
	        for entry in $$waiting; do \
	            step=$${entry%%:*}; started[$$step]=$$(date +%s); \
	            echo "not run: it comes after a step that never ran" > $(CI_OUT)/$$step.log; finish $$step FAIL; \
	        done; \
	        break; \
	    fi; \
	    status=0; wait -n -p ended || status=$$?; \
	    step=$${step_of[$$ended]}; unset "step_of[$$ended]"; \
	    IFS=: read -r step cores folder shared after <<< "$${entry_of[$$step]}"; \
	    test $$cores -le $(CI_CORES) || cores=$(CI_CORES); \
	    test $$folder = - || unset "owner[$$folder]"; \
	    test $$shared = - || sharers[$$shared]=$$(( $${sharers[$$shared]} - 1 )); \
	    free=$$((free + cores)); running=$$((running - 1)); \
	    if [ $$status -eq 0 ]; then finish $$step pass; else finish $$step FAIL; fi; \
	done; \
	echo "ci: $$(( $$(date +%s) - begin )) s, at most $(CI_CORES) cores"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
