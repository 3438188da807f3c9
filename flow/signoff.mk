# ==============================================================================
# signoff.mk
# Whole rebuild, sign-off runs and hand-off views
# ==============================================================================

.PHONY: signoff signoff-column_group signoff-pixel_periphery handoff

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The top's levels check reads the partition's run, so the partition goes first
signoff: signoff-column_group signoff-pixel_periphery checks

signoff-column_group: column_group-all
	signoff run signoff/column_group.toml -j $(NUM_THREADS) --out build/signoff/column_group

signoff-pixel_periphery: signoff-column_group pixel_periphery-all
	signoff run signoff/pixel_periphery.toml -j $(NUM_THREADS) --out build/signoff/pixel_periphery

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC of each level
handoff_levels := column_group pixel_periphery

handoff: $(foreach level,$(handoff_levels),$(level)-all)
	@for level in $(handoff_levels); do \
	  mkdir -p build/handoff/$$level; \
	  cp build/$$level/6_final.gds build/$$level/6_final.v build/$$level/6_final_*.spef build/handoff/$$level/; \
	  cp build/$$level/views/$$level.lef build/$$level/views/$${level}_*.lib build/handoff/$$level/; \
	  cp constraints/$$level/*.sdc build/handoff/$$level/; \
	done
	@ls build/handoff/*
