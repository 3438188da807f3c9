# ==============================================================================
# checks.mk
# Reset and scan shift simulations
# ==============================================================================

.PHONY: checks reset-sim reset-sim-rtl reset-sim-elaborated reset-sim-netlist \
        reset-sim-broken scan-shift-column_group scan-shift-pixel_periphery scan-shift-broken \
        scan-shift-scan-en-late

checks: reset-sim reset-sim-broken scan-shift-column_group scan-shift-pixel_periphery scan-shift-broken \
        scan-shift-scan-en-late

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

scan-shift-column_group: build/column_group/6_final.odb
	$(PYTHON) scripts/scan_shift.py column_group

scan-shift-pixel_periphery: build/pixel_periphery/6_final.odb build/column_group/6_final.odb
	$(PYTHON) scripts/scan_shift.py pixel_periphery

# Chain 1 with one scan-data pin tied must fail by name
scan-shift-broken: build/column_group/6_final.odb
	@mkdir -p build/scan_shift
	@if $(PYTHON) scripts/scan_shift.py column_group --case tests/cases/scan_chain1_tied.toml \
	    > build/scan_shift/broken.log 2>&1; then \
	  cat build/scan_shift/broken.log; echo "scan-shift-broken: the check passed a broken chain"; exit 1; \
	fi
	@grep "^FAIL  chain 1 " build/scan_shift/broken.log

# scan_en changed 5 ns before a rising edge must fail the bench's protocol
# assertion, on which the top's multicycle path from scan_en rests
scan-shift-scan-en-late: build/column_group/6_final.odb
	@mkdir -p build/scan_shift
	@if $(PYTHON) scripts/scan_shift.py column_group --case tests/cases/scan_en_late.toml \
	    > build/scan_shift/scan_en_late.log 2>&1; then \
	  cat build/scan_shift/scan_en_late.log; echo "scan-shift-scan-en-late: the check passed a late scan_en"; exit 1; \
	fi
	@grep "^FAIL  scan_en " build/scan_shift/scan_en_late.log

# ------------------------------------------------------------------------------
# Timing and floorplan targets
# ------------------------------------------------------------------------------

stage_margin_levels := column_group pixel_periphery

.PHONY: stage-margins $(stage_margin_levels:%=stage-margins-%) stage-margins-broken utilization utilization-broken \
        flat-timing flat-timing-broken

checks: stage-margins stage-margins-broken utilization utilization-broken \
        flat-timing flat-timing-broken

CHECK_THREADS ?= 2
STA           ?= sta
flat_dir      := build/checks/flat_timing
flat_corners  := ss_100C_1v60 ff_n40C_1v95
flat_modes    := func shift

# Stage margins, on the final routed database of each level
stage-margins: $(stage_margin_levels:%=stage-margins-%)

$(stage_margin_levels:%=stage-margins-%): stage-margins-%: build/%/6_final.odb
	$(call stage_env,$*) $(PYTHON) scripts/stage_margins.py $* --threads $(CHECK_THREADS)

# Margins under the measured differences must fail at every stage
stage-margins-broken: build/column_group/6_final.odb
	@mkdir -p build/checks/stage_margins
	@if $(PYTHON) scripts/stage_margins.py column_group --threads $(CHECK_THREADS) \
	    --margins tests/cases/margins_too_small.list > build/checks/stage_margins/broken.log 2>&1; then \
	  cat build/checks/stage_margins/broken.log; echo "stage-margins-broken: the check passed margins that are too small"; exit 1; \
	fi
	@grep "^FAIL  grt " build/checks/stage_margins/broken.log

# Utilization, at synthesis and after both levels' placement
utilization: build/pixel_periphery/3_place.odb build/column_group/3_place.odb
	$(PYTHON) scripts/utilization.py

# The first outline, 1,379.04 um high, must fail
utilization-broken: build/pixel_periphery/1_synth.v build/column_group/1_synth.v
	@mkdir -p build/checks
	@if $(PYTHON) scripts/utilization.py --outline tests/cases/utilization_outline_small.json \
	    > build/checks/utilization_broken.log 2>&1; then \
	  cat build/checks/utilization_broken.log; echo "utilization-broken: the check passed a core that is too small"; exit 1; \
	fi
	@grep "^FAIL  utilization [0-9.]* % at synthesis" build/checks/utilization_broken.log

# Flat timing
# The checks read both levels' final netlists and extraction. The early
# target times the top's newest database on placement-estimate parasitics
# before it has a final netlist. Its inputs are looked up when make starts,
# so it is never a prerequisite of the sign-off run.
flat_top_database = $(firstword $(shell ls -t build/pixel_periphery/5_route.odb build/pixel_periphery/4_cts.odb \
                      build/pixel_periphery/3_place.odb 2>/dev/null))
flat_final        = build/column_group/6_final.odb build/pixel_periphery/6_final.odb

.PHONY: flat-timing-early flat-timing-run

flat-timing-early: $(flat_dir)/source.txt
	@test -n "$(flat_top_database)" || { echo "flat-timing-early: the top has no placed database"; exit 1; }
	@test ! -e build/pixel_periphery/6_final.v || { echo "flat-timing-early: the top has a final netlist, run flat-timing"; exit 1; }
	@$(MAKE) --no-print-directory flat-timing-run

$(flat_dir)/source.txt: $(flat_top_database)
	@test -n "$<" || { echo "flat timing: the top has no placed database"; exit 1; }
	@mkdir -p $(@D)
	@for corner in $(flat_corners); do \
	  CORNER=$$corner ODB=$< OUT=$(@D) $(call stage_env,pixel_periphery) NUM_THREADS=$(CHECK_THREADS) \
	    $(OPENROAD) -no_init -exit scripts/flat_timing_export.tcl > $(@D)/export_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/export_$$corner.log; exit 1; }; \
	done

flat-timing: $(flat_final)
	@$(MAKE) --no-print-directory flat-timing-run

# Two sessions at a time, one per mode
flat-timing-run:
	@mkdir -p $(flat_dir)
	@for mode in $(flat_modes); do \
	  for corner in $(flat_corners); do \
	    CORNER=$$corner MODE=$$mode $(STA) -threads 1 -no_init -exit scripts/flat_timing.tcl \
	      > $(flat_dir)/$${mode}_$$corner.log 2>&1; \
	  done & \
	done; wait
	@status=0; \
	for mode in $(flat_modes); do for corner in $(flat_corners); do \
	  log=$(flat_dir)/$${mode}_$$corner.log; \
	  if grep -q "^\(PASS\|FAIL\)  flat" $$log; then sed -n '/^flat \|^\(PASS\|FAIL\)  flat/,$$p' $$log; else tail -5 $$log; fi; \
	  grep -q "^PASS  flat $$mode $$corner" $$log || status=1; \
	done; done; exit $$status

# A partition netlist under another module name leaves every u_group unlinked
flat-timing-broken: $(flat_final)
	@mkdir -p $(flat_dir)
	@sed 's/^module column_group /module column_group_renamed /' build/column_group/6_final.v > $(flat_dir)/column_group_unlinked.v
	@if CORNER=ss_100C_1v60 MODE=func PARTITION_NETLIST=$(flat_dir)/column_group_unlinked.v \
	    $(STA) -threads 1 -no_init -exit scripts/flat_timing.tcl > $(flat_dir)/broken.log 2>&1; then \
	  tail -5 $(flat_dir)/broken.log; echo "flat-timing-broken: the check passed an unlinked partition"; exit 1; \
	fi
	@grep "^FAIL  flat func ss_100C_1v60: u_group0, .* not linked" $(flat_dir)/broken.log

# ------------------------------------------------------------------------------
# RC correlation
# ------------------------------------------------------------------------------

.PHONY: rc-correlation rc-correlation-broken

checks: rc-correlation rc-correlation-broken

rc_correlation_dir := build/checks/rc_correlation

rc-correlation: column_group-rc-correlation pixel_periphery-rc-correlation

# An estimate with every layer's RC raised by 30% must fail at the slow corner
rc-correlation-broken: build/column_group/6_final.odb
	@mkdir -p $(rc_correlation_dir)
	@if CORNER=ss_100C_1v60 RC_SCALE=1.3 REPORT=$(rc_correlation_dir)/broken.txt $(call stage_env,column_group) \
	    $(OPENROAD) -no_init -exit scripts/rc_correlation.tcl > $(rc_correlation_dir)/broken.log 2>&1; then \
	  tail -3 $(rc_correlation_dir)/broken.log; echo "rc-correlation-broken: the check passed an estimate 30% high"; exit 1; \
	fi
	@grep "^FAIL 200 paths at ss_100C_1v60" $(rc_correlation_dir)/broken.txt
