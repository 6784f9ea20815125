# ============================================================================
# signoff.mk : whole sign-off of the release and the own checks
# ============================================================================

# Each level is rebuilt from the committed files up to its GDS, then judged.
# The runs write to the sign-off command's default folder, where the top's
# levels check finds the slice's verdict. The slice's abstract is built
# ahead of its run, whose planted faults check it.
.PHONY: signoff signoff-bgs_slice signoff-kaunas_bgs signoff-kaunas_bgs_eco signoff-bgs_slice_eco \
        signoff-kaunas_bgs_eco_slice
signoff-bgs_slice: $(BUILD)/bgs_slice$(GRADE_SUFFIX)/final.gds $(SLICE_LEF)
	signoff run signoff/bgs_slice$(GRADE_SUFFIX).toml

# The top's run reads the slice views of every corner, while its flow
# builds only the slow one. The top's hand-off views and both spare
# inventories are written from the databases just built, ahead of its run,
# whose rebuilt check compares them with the committed ones. Its planted
# faults also read the slice's clock arrival figures and a copy of the slice
# run's netlist and parasitics, since the faults' copy of the build keeps
# only the report of a sign-off run.
# The release 1.1 top, judged by its own configuration. Its hand-off views
# are then those of release 1.1.
signoff-kaunas_bgs: signoff-bgs_slice views-bgs_slice $(BUILD)/kaunas_bgs$(GRADE_SUFFIX)/final.gds
	$(MAKE) --no-print-directory HANDOFF_FROM_kaunas_bgs=$(BUILD)/kaunas_bgs$(GRADE_SUFFIX) handoff-kaunas_bgs \
	    $(HANDOFF)/bgs_slice/bgs_slice_spares.csv
	$(MAKE) --no-print-directory check-port-skew-bgs_slice check-fault-inputs
	signoff run signoff/kaunas_bgs$(GRADE_SUFFIX).toml

# Release 1.2: the release 1.1 top, held to its checksums, changed in metal
# by the ECO stage and judged by the ECO's configuration. Its [frozen] table
# compares the patched top with the rebuilt start, so the release 1.1
# configuration need not run on the start again.
signoff-kaunas_bgs_eco: signoff-bgs_slice views-bgs_slice eco-start eco-frozen $(ECO_BUILD)/final.gds
	$(MAKE) --no-print-directory handoff-kaunas_bgs $(HANDOFF)/bgs_slice/bgs_slice_spares.csv
	$(MAKE) --no-print-directory check-port-skew-bgs_slice-eco check-fault-inputs
	signoff run signoff/kaunas_bgs_eco.toml

# Release 1.3: the release 1.1 slice, held to its checksums, changed by the
# slice's patch and judged by its own configuration, whose frozen table is
# the committed comparison. The comparison is also seen to stop on its two
# damaged inputs. The release 1.2 top, held to its checksums, is then judged
# with the changed slice, whose run its levels check reads.
signoff-bgs_slice_eco: eco-slice-start eco-slice-compare check-eco-slice-compare eco-slice-handoff $(CELL_MODELS)
	signoff run signoff/bgs_slice_eco.toml

signoff-kaunas_bgs_eco_slice: signoff-bgs_slice_eco eco-slice-top
	signoff run signoff/kaunas_bgs_eco_slice.toml

# Release 3.0: the six-slice derivative reads the release 1.3 slice's views,
# GDS and sign-off run. Once that slice is signed off, the two tops that read
# its run are judged side by side, and its configuration is not run again:
# the release 1.2 top with the changed slice, and the derivative, whose own
# make writes its output to a log of its own.
.PHONY: signoff-kaunas_bgs6 signoff-slice-eco-tops
signoff-kaunas_bgs6: signoff-bgs_slice_eco
	$(MAKE) --no-print-directory DERIVATIVE=6 derivative-signoff

signoff-slice-eco-tops: signoff-bgs_slice_eco eco-slice-top
	$(MAKE) --no-print-directory DERIVATIVE=6 derivative-signoff > $(BUILD)/signoff_kaunas_bgs6.log 2>&1 & derivative=$$!; \
	status=0; signoff run signoff/kaunas_bgs_eco_slice.toml || status=1; \
	wait $$derivative || { status=1; echo "kaunas_bgs6 failed: see $(BUILD)/signoff_kaunas_bgs6.log"; }; \
	tail -n 40 $(BUILD)/signoff_kaunas_bgs6.log; \
	exit $$status

# After the own checks of each release, its patched bench at gate level: it
# must fail on the release before and pass on the patched netlists.
signoff-releases: signoff-kaunas_bgs_eco
	$(MAKE) --no-print-directory check-own-eco
	$(MAKE) --no-print-directory eco-bench-rtl eco-bench-netlist
	$(MAKE) --no-print-directory signoff-slice-eco-tops
	$(MAKE) --no-print-directory check-own-eco-slice
	$(MAKE) --no-print-directory eco-slice-bench-rtl eco-slice-bench-netlist

# ----------------------------------------------------------------------------
# 1.1 GHz grade
# ----------------------------------------------------------------------------
# The targets above, made in the grade's folders from its own sources and
# constraints. Its slice's hand-off views are written ahead of the slice's
# run, whose rebuilt check compares them with the committed ones.
.PHONY: signoff-bgs_slice_1100 signoff-kaunas_bgs_1100 signoff-grade signoff-releases
signoff-bgs_slice_1100:
	$(MAKE) --no-print-directory GRADE=1100 signoff-bgs_slice

signoff-kaunas_bgs_1100:
	$(MAKE) --no-print-directory GRADE=1100 signoff-kaunas_bgs

signoff-grade:
	$(MAKE) --no-print-directory GRADE=1100 signoff-kaunas_bgs
	$(MAKE) --no-print-directory GRADE=1100 check-own

# Releases 1.1 to 1.3 with the derivative, and the grade, share no built file
# but the cell models of the own checks and the tops' bump sources, which are
# made first. The two lines run side by side, the releases' output going to a
# log of its own.
.PHONY: signoff
signoff: $(CELL_MODELS) signoff/kaunas_bgs.sources.toml signoff/kaunas_bgs6.sources.toml
	mkdir -p $(BUILD)
	$(MAKE) --no-print-directory signoff-releases > $(BUILD)/signoff_releases.log 2>&1 & releases=$$!; \
	status=0; $(MAKE) --no-print-directory signoff-grade || status=1; \
	wait $$releases || { status=1; echo "releases 1.1 to 1.3 or the derivative failed: see $(BUILD)/signoff_releases.log"; }; \
	tail -n 30 $(BUILD)/signoff_releases.log; \
	exit $$status
