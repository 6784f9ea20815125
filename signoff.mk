# ============================================================================
# signoff.mk : whole sign-off of both levels and the own checks
# ============================================================================

# Each level is rebuilt from the committed files up to its GDS, then judged.
# The runs write to the sign-off command's default folder, where the top's
# levels check finds the slice's verdict.
.PHONY: signoff signoff-bgs_slice signoff-kaunas_bgs
signoff-bgs_slice: $(BUILD)/bgs_slice/final.gds
	signoff run signoff/bgs_slice.toml

signoff-kaunas_bgs: signoff-bgs_slice $(BUILD)/kaunas_bgs/final.gds
	signoff run signoff/kaunas_bgs.toml

signoff: signoff-kaunas_bgs
	$(MAKE) --no-print-directory check-own
