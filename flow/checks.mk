# ==============================================================================
# checks.mk
# Reset and scan shift simulations
# ==============================================================================

.PHONY: checks reset-sim reset-sim-rtl reset-sim-elaborated reset-sim-netlist \
        reset-sim-broken scan-shift-column_group scan-shift-pixel_periphery scan-shift-broken

checks: reset-sim reset-sim-broken scan-shift-column_group scan-shift-pixel_periphery scan-shift-broken

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

reset-sim: reset-sim-rtl reset-sim-elaborated reset-sim-netlist

reset-sim-rtl reset-sim-elaborated:
	$(PYTHON) scripts/reset_sim.py $(@:reset-sim-%=%)

reset-sim-netlist: build/pixel_periphery/1_synth.v build/column_group/1_synth.v
	$(PYTHON) scripts/reset_sim.py netlist

# The register slave without one reset term must fail on its readies
reset-sim-broken:
	@mkdir -p build/reset_sim
	@if $(PYTHON) scripts/reset_sim.py elaborated --case tests/cases/reset_read_address_held.toml \
	    > build/reset_sim/broken.log 2>&1; then \
	  cat build/reset_sim/broken.log; echo "reset-sim-broken: the check passed a broken design"; exit 1; \
	fi
	@grep "^FAIL  axi_arready " build/reset_sim/broken.log

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

scan-shift-column_group: build/column_group/3_place.odb
	$(PYTHON) scripts/scan_shift.py column_group

scan-shift-pixel_periphery: build/pixel_periphery/3_place.odb build/column_group/3_place.odb
	$(PYTHON) scripts/scan_shift.py pixel_periphery

# Chain 1 with one scan-data pin tied must fail by name
scan-shift-broken: build/column_group/3_place.odb
	@mkdir -p build/scan_shift
	@if $(PYTHON) scripts/scan_shift.py column_group --case tests/cases/scan_chain1_tied.toml \
	    > build/scan_shift/broken.log 2>&1; then \
	  cat build/scan_shift/broken.log; echo "scan-shift-broken: the check passed a broken chain"; exit 1; \
	fi
	@grep "^FAIL  chain 1 " build/scan_shift/broken.log
