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

# The north band's drop and the drop share read both levels' results, so
# they run once both are signed off. The checks named in listed_misses
# (flow/checks.mk) run last: their failure is reported, stands in
# signoff/pending, and the run goes on.
signoff: signoff-column_group signoff-pixel_periphery checks-unlisted
	$(MAKE) --no-print-directory band-drop band-drop-broken ir-share ir-share-broken
	-$(MAKE) --no-print-directory listed-misses

signoff-column_group: column_group-all
	signoff run signoff/column_group.toml -j $(NUM_THREADS) $(signoff_record) --out build/signoff/column_group

signoff-pixel_periphery: signoff-column_group pixel_periphery-all
	signoff run signoff/pixel_periphery.toml -j $(NUM_THREADS) $(signoff_record) --out build/signoff/pixel_periphery

# The group mask ECO on the layout of release 1.1. It is not part of the
# sign-off run, since its frozen table and goals hold only for that layout.
signoff-pixel_periphery_eco: signoff-pixel_periphery eco-all
	signoff run signoff/pixel_periphery_eco.toml -j $(NUM_THREADS) $(signoff_record) --out build/signoff/pixel_periphery_eco
