# ==============================================================================
# signoff.mk
# Whole rebuild and sign-off runs
# ==============================================================================

.PHONY: signoff signoff-column_group signoff-pixel_periphery

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The top's levels check reads the partition's run, so the partition goes first
signoff: signoff-column_group signoff-pixel_periphery checks

signoff-column_group: column_group-all
	signoff run signoff/column_group.toml -j $(NUM_THREADS) --out build/signoff/column_group

signoff-pixel_periphery: signoff-column_group pixel_periphery-all
	signoff run signoff/pixel_periphery.toml -j $(NUM_THREADS) --out build/signoff/pixel_periphery
