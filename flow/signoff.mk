# ==============================================================================
# signoff.mk
# Whole rebuild and sign-off runs
# ==============================================================================

.PHONY: signoff signoff-column_group signoff-pixel_periphery signoff-pixel_periphery_eco

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The top's levels check reads the partition's run, so the partition goes first.
# RECORD=1 writes each level's figures into runs/signoff.csv, for a release run
# whose figures are then committed. Without it the record check compares the
# run with the figures committed there.
signoff_record := $(if $(filter 1,$(RECORD)),--record)

# The ECO's own checks read its final database and find no rule to make it,
# so they run once the ECO is signed off.
signoff: signoff-column_group signoff-pixel_periphery signoff-pixel_periphery_eco checks
	$(MAKE) --no-print-directory eco-checks eco-reset-clear eco-reset-clear-broken

signoff-column_group: column_group-all
	signoff run signoff/column_group.toml -j $(NUM_THREADS) $(signoff_record) --out build/signoff/column_group

signoff-pixel_periphery: signoff-column_group pixel_periphery-all
	signoff run signoff/pixel_periphery.toml -j $(NUM_THREADS) $(signoff_record) --out build/signoff/pixel_periphery

# The group mask ECO on the release top. Its frozen check compares the ECO's
# final database with the top's, so the top is signed off first.
signoff-pixel_periphery_eco: signoff-pixel_periphery eco-all
	signoff run signoff/pixel_periphery_eco.toml -j $(NUM_THREADS) $(signoff_record) --out build/signoff/pixel_periphery_eco
