# ============================================================================
# signoff.mk : whole sign-off of the release and the own checks
# ============================================================================

# Each level is rebuilt from the committed files up to its GDS, then judged.
# The runs write to the sign-off command's default folder, where the top's
# levels check finds the slice's verdict. The slice's abstract is built
# ahead of its run, whose planted faults check it.
.PHONY: signoff signoff-bgs_slice signoff-kaunas_bgs signoff-kaunas_bgs_eco signoff-bgs_slice_eco \
        signoff-kaunas_bgs_eco_slice
signoff-bgs_slice: $(BUILD)/bgs_slice/final.gds $(SLICE_LEF)
	signoff run signoff/bgs_slice.toml

# The top's run reads the slice views of every corner, while its flow
# builds only the slow one. The top's hand-off views and both spare
# inventories are written from the databases just built, ahead of its run,
# whose rebuilt check compares them with the committed ones. Its planted
# faults also read the slice's clock arrival figures and a copy of the slice
# run's netlist and parasitics, since the faults' copy of the build keeps
# only the report of a sign-off run.
# The release 1.1 top, judged by its own configuration. Its hand-off views
# are then those of release 1.1.
signoff-kaunas_bgs: signoff-bgs_slice views-bgs_slice $(BUILD)/kaunas_bgs/final.gds
	$(MAKE) --no-print-directory HANDOFF_FROM_kaunas_bgs=$(BUILD)/kaunas_bgs handoff-kaunas_bgs \
	    $(HANDOFF)/bgs_slice/bgs_slice_spares.csv
	$(MAKE) --no-print-directory check-port-skew-bgs_slice check-fault-inputs
	signoff run signoff/kaunas_bgs.toml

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

# After the own checks of each release, its patched bench at gate level: it
# must fail on the release before and pass on the patched netlists.
signoff: signoff-kaunas_bgs_eco
	$(MAKE) --no-print-directory check-own-eco
	$(MAKE) --no-print-directory eco-bench-rtl eco-bench-netlist
	$(MAKE) --no-print-directory signoff-kaunas_bgs_eco_slice
	$(MAKE) --no-print-directory check-own-eco-slice
	$(MAKE) --no-print-directory eco-slice-bench-rtl eco-slice-bench-netlist
