# ==============================================================================
# checks.mk
# Reset and scan shift simulations
# ==============================================================================

# Each section adds its targets to check_targets. Checks named in
# listed_misses run after the others in the sign-off run, which reports
# their failure and goes on; a failure stands in signoff/pending.
check_targets :=
listed_misses := column_group-rc-correlation-setup pixel_periphery-rc-correlation-setup
comma         := ,

# A broken case gives a check a bad input and passes when the check fails on
# it with the report line that names the fault. That line is printed after
# "expected:" below the case's PASS line, so that a case that passes prints
# no line that starts with FAIL.
# expect_fail: $(1) log, $(2) line the log must hold, $(3) the bad input
define expect_fail
@grep -q "$(2)" $(1) || { tail -5 $(1); echo "FAIL  $@: the check failed on $(3) without the line '$(2)'"; exit 1; }
@echo "PASS  $@: the check fails on $(3), as it must"
@grep "$(2)" $(1) | sed 's/^/        expected: /'
endef

.PHONY: checks reset-sim reset-sim-rtl reset-sim-elaborated reset-sim-netlist \
        reset-sim-broken scan-shift-column_group scan-shift-pixel_periphery scan-shift-broken \
        scan-shift-scan-en-late

check_targets += reset-sim reset-sim-broken scan-shift-column_group scan-shift-pixel_periphery scan-shift-broken \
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
	  cat build/reset_sim/broken.log; echo "FAIL  reset-sim-broken: the check passed a broken design"; exit 1; \
	fi
	$(call expect_fail,build/reset_sim/broken.log,^FAIL  axi_arready ,a register slave without one reset term)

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
	  cat build/scan_shift/broken.log; echo "FAIL  scan-shift-broken: the check passed a broken chain"; exit 1; \
	fi
	$(call expect_fail,build/scan_shift/broken.log,^FAIL  chain 1 ,chain 1 with one scan-data pin tied)

# scan_en changed 5 ns before a rising edge must fail the bench's protocol
# assertion, on which the top's multicycle path from scan_en rests
scan-shift-scan-en-late: build/column_group/6_final.odb
	@mkdir -p build/scan_shift
	@if $(PYTHON) scripts/scan_shift.py column_group --case tests/cases/scan_en_late.toml \
	    > build/scan_shift/scan_en_late.log 2>&1; then \
	  cat build/scan_shift/scan_en_late.log; echo "FAIL  scan-shift-scan-en-late: the check passed a late scan_en"; exit 1; \
	fi
	$(call expect_fail,build/scan_shift/scan_en_late.log,^FAIL  scan_en ,a scan_en changed 5 ns before a rising edge)

# ------------------------------------------------------------------------------
# Closing rules
# ------------------------------------------------------------------------------

# The top's rule for a signal net whose driver cannot grow, applied to the
# partition's placed database (a buffer at its largest size, a flop and a
# macro output). The broken case puts one moved load back after each split.
.PHONY: closing-split closing-split-broken

check_targets += closing-split closing-split-broken

closing_split_dir := build/checks/closing_split

closing-split: build/column_group/3_place.odb
	@mkdir -p $(closing_split_dir)
	@ODB=$< $(call stage_env,column_group) NUM_THREADS=1 \
	  $(OPENROAD) -no_init -exit tests/closing/split_signal_net.tcl > $(closing_split_dir)/test.log 2>&1; \
	  status=$$?; grep "^\(PASS\|FAIL\)  closing split" $(closing_split_dir)/test.log || tail -5 $(closing_split_dir)/test.log; \
	  test $$status -eq 0 && test $$(grep -c "^PASS  closing split" $(closing_split_dir)/test.log) -eq 5

closing-split-broken: build/column_group/3_place.odb
	@mkdir -p $(closing_split_dir)
	@if BROKEN=1 ODB=$< $(call stage_env,column_group) NUM_THREADS=1 \
	    $(OPENROAD) -no_init -exit tests/closing/split_signal_net.tcl > $(closing_split_dir)/broken.log 2>&1; then \
	  tail -5 $(closing_split_dir)/broken.log; echo "FAIL  closing-split-broken: the test passed a split that puts a load back"; exit 1; \
	fi
	$(call expect_fail,$(closing_split_dir)/broken.log,^FAIL  closing split: buffer: [0-9]* of [0-9]* loads moved,a split that puts one moved load back)

# ------------------------------------------------------------------------------
# Timing and floorplan targets
# ------------------------------------------------------------------------------

stage_margin_levels := column_group pixel_periphery

.PHONY: stage-margins $(stage_margin_levels:%=stage-margins-%) stage-margins-broken utilization utilization-broken \
        flat-timing flat-timing-broken

check_targets += stage-margins stage-margins-broken utilization utilization-broken \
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
	  cat build/checks/stage_margins/broken.log; echo "FAIL  stage-margins-broken: the check passed margins that are too small"; exit 1; \
	fi
	$(call expect_fail,build/checks/stage_margins/broken.log,^FAIL  grt ,margins under the measured differences)

# Utilization, at synthesis and after both levels' placement
utilization: build/pixel_periphery/3_place.odb build/column_group/3_place.odb
	$(PYTHON) scripts/utilization.py

# The first outline, 1,379.04 um high, must fail
utilization-broken: build/pixel_periphery/1_synth.v build/column_group/1_synth.v
	@mkdir -p build/checks
	@if $(PYTHON) scripts/utilization.py --outline tests/cases/utilization_outline_small.json \
	    > build/checks/utilization_broken.log 2>&1; then \
	  cat build/checks/utilization_broken.log; echo "FAIL  utilization-broken: the check passed a core that is too small"; exit 1; \
	fi
	$(call expect_fail,build/checks/utilization_broken.log,^FAIL  utilization [0-9.]* % at synthesis,the first core outline (1379.04 um high))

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
	  tail -5 $(flat_dir)/broken.log; echo "FAIL  flat-timing-broken: the check passed an unlinked partition"; exit 1; \
	fi
	$(call expect_fail,$(flat_dir)/broken.log,^FAIL  flat func ss_100C_1v60: u_group0$(comma) .* not linked,a partition netlist under another module name)

# ------------------------------------------------------------------------------
# RC correlation
# ------------------------------------------------------------------------------

.PHONY: rc-correlation rc-correlation-broken

check_targets += rc-correlation rc-correlation-broken

rc_correlation_dir := build/checks/rc_correlation

rc-correlation: column_group-rc-correlation pixel_periphery-rc-correlation

# An estimate with every layer's RC raised by 30% must fail at the slow corner
rc-correlation-broken: build/column_group/6_final.odb
	@mkdir -p $(rc_correlation_dir)
	@if CORNER=ss_100C_1v60 RC_SCALE=1.3 REPORT=$(rc_correlation_dir)/broken.txt $(call stage_env,column_group) \
	    $(OPENROAD) -no_init -exit scripts/rc_correlation.tcl > $(rc_correlation_dir)/broken.log 2>&1; then \
	  tail -3 $(rc_correlation_dir)/broken.log; echo "FAIL  rc-correlation-broken: the check passed an estimate 30% high"; exit 1; \
	fi
	$(call expect_fail,$(rc_correlation_dir)/broken.txt,^FAIL 200 paths at ss_100C_1v60,an estimate with every layer's RC 30% high)

# ------------------------------------------------------------------------------
# Supply feed points and static drop
# ------------------------------------------------------------------------------

.PHONY: power-sources power-sources-check power-sources-broken ir-share ir-share-broken \
        $(power_levels:%=power-sources-check-%)

check_targets += power-sources-check power-sources-broken

power_levels := column_group pixel_periphery

# Writes the committed [power] table of each level from its floorplan
power-sources: $(power_levels:%=%-power-sources)

%-power-sources: build/%/2_floorplan.odb
	ODB=$< OUT=signoff/$*_power.toml $(call stage_env,$*) NUM_THREADS=1 \
	  $(OPENROAD) -no_init -exit scripts/power_sources.tcl > build/$*/logs/power_sources.log 2>&1 \
	  || { tail -20 build/$*/logs/power_sources.log; exit 1; }
	@tail -2 build/$*/logs/power_sources.log

# The committed tables must be those of the present floorplans
power-sources-check: $(power_levels:%=power-sources-check-%)

power-sources-check-%: build/%/2_floorplan.odb
	@mkdir -p build/checks/power_sources
	@ODB=$< OUT=build/checks/power_sources/$*.toml $(call stage_env,$*) NUM_THREADS=1 \
	  $(OPENROAD) -no_init -exit scripts/power_sources.tcl > build/checks/power_sources/$*.log 2>&1 \
	  || { tail -20 build/checks/power_sources/$*.log; exit 1; }
	@if diff -q signoff/$*_power.toml build/checks/power_sources/$*.toml > /dev/null; then \
	  echo "PASS  power sources $*: signoff/$*_power.toml matches the floorplan"; \
	else \
	  echo "FAIL  power sources $*: signoff/$*_power.toml differs from the floorplan"; exit 1; \
	fi

# A table with one feed point moved must fail
power-sources-broken: power-sources-check-column_group
	@sed '0,/\["met5", 1.00,/s//["met5", 2.00,/' signoff/column_group_power.toml > build/checks/power_sources/moved.toml
	@if diff -q build/checks/power_sources/moved.toml build/checks/power_sources/column_group.toml > /dev/null; then \
	  echo "FAIL  power-sources-broken: a moved feed point matched the floorplan"; exit 1; \
	fi
	@echo "PASS  $@: a table with one feed point moved differs from the floorplan, as it must"

# ------------------------------------------------------------------------------
# Routed timing and the core reset clear
# ------------------------------------------------------------------------------

.PHONY: routed-check-broken core-reset-clear core-reset-clear-broken

check_targets += routed-check-broken core-reset-clear core-reset-clear-broken

# The final stage stops on a flow-mode miss. A scan_en that arrives 24 ns
# after the edge must fail it on the top's final database.
routed-check-broken: build/pixel_periphery/6_final.odb
	@mkdir -p build/checks/routed_check
	@if ODB=$< OUT=build/checks/routed_check EXTRA_SDC=tests/cases/scan_en_setup_late.sdc \
	    $(call stage_env,pixel_periphery) NUM_THREADS=$(CHECK_THREADS) \
	    $(OPENROAD) -no_init -exit flow/lib/routed_check.tcl > build/checks/routed_check/broken.log 2>&1; then \
	  tail -5 build/checks/routed_check/broken.log; echo "FAIL  routed-check-broken: the check passed a late scan_en"; exit 1; \
	fi
	$(call expect_fail,build/checks/routed_check/broken.log,^FAIL  routed check: .*scan_en setup -,a scan_en that arrives 24 ns after the edge)

# Setup at ss and hold at ff, with clear arcs
core-reset-clear: build/pixel_periphery/6_final.odb
	@mkdir -p build/checks/core_reset_clear
	@status=0; for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  CORNER=$$corner OUT=build/checks/core_reset_clear $(call stage_env,pixel_periphery) NUM_THREADS=$(CHECK_THREADS) \
	    $(OPENROAD) -no_init -exit flow/pixel_periphery/core_reset_clear.tcl \
	    > build/checks/core_reset_clear/$$corner.log 2>&1 || status=1; \
	  grep "^\(PASS\|FAIL\)  core reset clear" build/checks/core_reset_clear/$$corner.log || { tail -5 build/checks/core_reset_clear/$$corner.log; status=1; }; \
	done; exit $$status

# Without clear arcs no such path exists, and the check must say so
core-reset-clear-broken: build/pixel_periphery/6_final.odb
	@mkdir -p build/checks/core_reset_clear
	@if CORNER=ss_100C_1v60 CLEAR_ARCS=0 OUT=build/checks/core_reset_clear/broken $(call stage_env,pixel_periphery) \
	    NUM_THREADS=$(CHECK_THREADS) $(OPENROAD) -no_init -exit flow/pixel_periphery/core_reset_clear.tcl \
	    > build/checks/core_reset_clear/broken.log 2>&1; then \
	  tail -3 build/checks/core_reset_clear/broken.log; echo "FAIL  core-reset-clear-broken: the check passed without clear arcs"; exit 1; \
	fi
	$(call expect_fail,build/checks/core_reset_clear/broken.log,^FAIL  core reset clear ss_100C_1v60: no path,timing without clear arcs)

# Each level's correlation with the set-up's RC alone, without the level's
# own factors (design(rc_factors)), on its final database. The requirement
# puts the 5% on the set-up's RC; each level's stages estimate with its own
# factors on top of it, which rc-correlation judges. These run last in the
# sign-off run (listed_misses): a failure is reported, does not stop the
# run, and stands in signoff/pending (row rc_setup).
.PHONY: rc-correlation-setup
rc-correlation-setup: column_group-rc-correlation-setup pixel_periphery-rc-correlation-setup

%-rc-correlation-setup: build/%/6_final.odb
	@mkdir -p $(rc_correlation_dir)
	@for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  CORNER=$$corner SETUP_RC=1 REPORT=$(rc_correlation_dir)/$*_setup_rc_$$corner.txt $(call stage_env,$*) \
	    $(OPENROAD) -no_init -exit scripts/rc_correlation.tcl > $(rc_correlation_dir)/$*_setup_rc_$$corner.log 2>&1 & \
	done; wait
	@cat $(rc_correlation_dir)/$*_setup_rc_*.txt | grep "paths at" | tee $(rc_correlation_dir)/$*_setup_rc.txt
	@test $$(grep -c "paths at" $(rc_correlation_dir)/$*_setup_rc.txt) -eq 2 && ! grep -q FAIL $(rc_correlation_dir)/$*_setup_rc.txt

# Both levels' drops against the block's share of 1.5%, from their sign-off
# runs (called by the sign-off run once both have run)
ir-share:
	$(PYTHON) scripts/ir_share.py

# A share of 0.1% must fail
ir-share-broken:
	@mkdir -p build/checks
	@if $(PYTHON) scripts/ir_share.py --share 0.1 > build/checks/ir_share_broken.log 2>&1; then \
	  cat build/checks/ir_share_broken.log; echo "FAIL  ir-share-broken: the check passed a share of 0.1%"; exit 1; \
	fi
	$(call expect_fail,build/checks/ir_share_broken.log,^FAIL  ir share: partition .* against 0.10%,a share of 0.1%)

# The north band's drop, which sign-off's analysis at the top does not see.
# It reads the partition's sign-off run, so the sign-off run calls it.
.PHONY: band-drop band-drop-broken
band-drop: build/pixel_periphery/6_final.odb
	$(PYTHON) scripts/band_drop.py

# The straps of release 1.1, 31.48 um of met5 per net, must fail
band-drop-broken: build/pixel_periphery/6_final.odb
	@mkdir -p build/checks
	@if $(PYTHON) scripts/band_drop.py --width 31.48 > build/checks/band_drop_broken.log 2>&1; then \
	  cat build/checks/band_drop_broken.log; echo "FAIL  band-drop-broken: the check passed release 1.1's straps"; exit 1; \
	fi
	$(call expect_fail,build/checks/band_drop_broken.log,^FAIL  band drop: 1\.5,release 1.1's straps (31.48 um of met5 per net))

# Drop estimate on the top's placement, for sizing the grid before routing.
# The top's own logic is taken at 40.8 mW and each partition at 13.45 mW
# (runs pp-r14 and cg-r19). Not a check: the figure only guides the grid.
.PHONY: ir-estimate
IR_STD_MW   ?= 40.8
IR_GROUP_MW ?= 13.45
ir-estimate: build/pixel_periphery/3_place.odb
	@mkdir -p build/checks/ir_estimate
	@for net in vccd1 vssd1; do \
	  NET=$$net ODB=$< OUT=build/checks/ir_estimate/$$net.csv STD_MW=$(IR_STD_MW) GROUP_MW=$(IR_GROUP_MW) PYTHON=$(PYTHON) \
	    $(call stage_env,pixel_periphery) NUM_THREADS=$(CHECK_THREADS) \
	    $(OPENROAD) -no_init -exit scripts/ir_estimate.tcl > build/checks/ir_estimate/$$net.log 2>&1 \
	    || { tail -5 build/checks/ir_estimate/$$net.log; exit 1; }; \
	  echo "$$net: $$(grep 'Worstcase IR drop' build/checks/ir_estimate/$$net.log), $$(grep 'Percentage drop' build/checks/ir_estimate/$$net.log)"; \
	done

# ------------------------------------------------------------------------------
# All checks
# ------------------------------------------------------------------------------

.PHONY: checks checks-unlisted listed-misses
checks: $(check_targets)

# Every check but the listed misses, whose aggregate targets are expanded
checks-unlisted: $(filter-out stage-margins rc-correlation $(listed_misses),$(check_targets)) \
                 $(filter-out $(listed_misses),$(stage_margin_levels:%=stage-margins-%) \
                   column_group-rc-correlation pixel_periphery-rc-correlation)

# The listed misses, each run to its end; fails if any of them fails
listed-misses:
	@status=0; for target in $(listed_misses); do \
	  $(MAKE) --no-print-directory $$target || { echo "listed miss: $$target failed (signoff/pending)"; status=1; }; \
	done; exit $$status
