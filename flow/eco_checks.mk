# ==============================================================================
# eco_checks.mk
# Project checks on the group mask ECO
# ==============================================================================

.PHONY: eco-checks eco-reset-sim eco-reset-sim-rtl eco-reset-sim-elaborated eco-reset-sim-netlist \
        eco-reset-sim-final eco-reset-sim-broken eco-reset-sim-mask-held eco-scan-shift eco-scan-shift-broken \
        eco-flat-timing eco-flat-timing-broken eco-rc-correlation eco-rc-correlation-broken \
        eco-stage-margins eco-stage-margins-broken

ECO_CHECKS   := $(ECO_BUILD)/checks

eco-checks: eco-reset-sim eco-reset-sim-broken eco-reset-sim-mask-held eco-scan-shift eco-scan-shift-broken \
            eco-flat-timing eco-flat-timing-broken eco-rc-correlation eco-rc-correlation-broken \
            eco-stage-margins eco-stage-margins-broken

# The checks read the ECO's files as they stand and never remake them, so
# that they can run beside an ECO run. A missing file fails the check.
eco_need = @for file in $(1); do test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done

# must_fail: $(1) command, $(2) log, $(3) line the log must hold, $(4) the bad
# input (expect_fail, flow/checks.mk)
define must_fail
@mkdir -p $(dir $(2))
@if $(1) > $(2) 2>&1; then \
  tail -5 $(2); echo "FAIL  $@: the check passed $(4)"; exit 1; \
fi
$(call expect_fail,$(2),$(3),$(4))
endef

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

# Both resets are applied at power-up, as in the release. The ECO's runs also
# read GROUP_MASK, which only the register reset clears, and watch all 35
# scan_out bits.
eco_reset_dir := $(ECO_CHECKS)/reset_sim
eco_reset_sim  = $(PYTHON) scripts/reset_sim.py --group-mask --chains 35

eco-reset-sim: eco-reset-sim-rtl eco-reset-sim-elaborated eco-reset-sim-netlist eco-reset-sim-final

eco-reset-sim-rtl eco-reset-sim-elaborated:
	$(call eco_need,$(ECO_SRC)/stamp)
	$(eco_reset_sim) $(@:eco-reset-sim-%=%) --design eco/design.json --out $(eco_reset_dir)

eco-reset-sim-netlist:
	$(call eco_need,$(ECO_BUILD)/1_synth.v build/column_group/1_synth.v)
	$(eco_reset_sim) netlist --netlist $(ECO_BUILD)/1_synth.v build/column_group/1_synth.v --out $(eco_reset_dir)

# The stitched netlist drives scan_out from the last flop of each chain
eco-reset-sim-final:
	$(call eco_need,$(ECO_BUILD)/6_final.v build/column_group/6_final.v)
	$(eco_reset_sim) netlist --netlist $(ECO_BUILD)/6_final.v build/column_group/6_final.v \
	  --no-scan-out --out $(eco_reset_dir)/final

# The register slave without one reset term must fail on its readies
eco-reset-sim-broken:
	$(call eco_need,$(ECO_SRC)/stamp)
	$(call must_fail,$(eco_reset_sim) elaborated --design eco/design.json --out $(eco_reset_dir) \
	  --case tests/cases/reset_read_address_held.toml,$(eco_reset_dir)/broken.log,^FAIL  axi_arready ,a broken design)

# GROUP_MASK without its clear must fail the read after reset
eco-reset-sim-mask-held:
	$(call eco_need,$(ECO_SRC)/stamp)
	$(call must_fail,$(eco_reset_sim) rtl --design eco/design.json --out $(eco_reset_dir) \
	  --case tests/cases/reset_group_mask_held.toml,$(eco_reset_dir)/mask_held.log,^FAIL  GROUP_MASK ,a group mask left unknown)

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# The release netlist is the reference, so every chain must keep its flops in
# order and take only the ECO's new ones. The bench holds rst_reg_n high,
# which the GROUP_MASK clear pins follow in shift.
eco_scan_shift = $(PYTHON) scripts/scan_shift.py pixel_periphery --netlist $(ECO_BUILD)/6_final.v \
                   --out $(ECO_CHECKS)/scan_shift

eco-scan-shift:
	$(call eco_need,$(ECO_BUILD)/6_final.v build/column_group/6_final.v build/pixel_periphery/6_final.v)
	$(eco_scan_shift) --reference build/pixel_periphery/6_final.v

# One group mask flop with its scan-data pin tied must fail its chain
eco-scan-shift-broken:
	$(call eco_need,$(ECO_BUILD)/6_final.v build/column_group/6_final.v)
	$(call must_fail,$(eco_scan_shift) --case tests/cases/scan_group_mask_tied.toml,$(ECO_CHECKS)/scan_shift/broken.log,^FAIL  chain ,a broken chain)

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

eco_flat_dir   := $(ECO_CHECKS)/flat_timing
eco_flat_files := $(ECO_BUILD)/6_final.v build/column_group/6_final.v \
                  $(foreach corner,$(flat_corners),$(ECO_BUILD)/6_final_$(corner).spef build/column_group/6_final_$(corner).spef)

eco-flat-timing:
	$(call eco_need,$(eco_flat_files))
	@OUT=$(eco_flat_dir) TOP_BUILD=$(ECO_BUILD) $(MAKE) --no-print-directory flat-timing-run flat_dir=$(eco_flat_dir)

# A partition netlist under another module name leaves every u_group unlinked
eco-flat-timing-broken:
	$(call eco_need,$(eco_flat_files))
	@mkdir -p $(eco_flat_dir)
	@sed 's/^module column_group /module column_group_renamed /' build/column_group/6_final.v > $(eco_flat_dir)/column_group_unlinked.v
	$(call must_fail,CORNER=ss_100C_1v60 MODE=func OUT=$(eco_flat_dir) TOP_BUILD=$(ECO_BUILD) \
	  PARTITION_NETLIST=$(eco_flat_dir)/column_group_unlinked.v $(STA) -threads 1 -no_init -exit scripts/flat_timing.tcl,$(eco_flat_dir)/broken.log,^FAIL  flat func ss_100C_1v60: u_group0$(comma) .* not linked,an unlinked partition)

# ------------------------------------------------------------------------------
# RC correlation
# ------------------------------------------------------------------------------

# The ECO level's settings source the top's, and its constraints are the
# top's flow constraints
eco_rc_dir := $(ECO_CHECKS)/rc_correlation
eco_rc_env  = LEVEL=pixel_periphery_eco BUILD=$(ECO_BUILD) SDC=constraints/pixel_periphery/flow.sdc \
              NUM_THREADS=$(CHECK_THREADS) EXTRA_LIBS="$(EXTRA_LIBS_pixel_periphery)" \
              EXTRA_LEFS="$(EXTRA_LEFS_pixel_periphery)"
eco_rc_files = $(ECO_BUILD)/6_final.odb $(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(ECO_BUILD)/6_final_$(corner).spef)

eco-rc-correlation:
	$(call eco_need,$(eco_rc_files))
	@mkdir -p $(eco_rc_dir)
	@rm -f $(eco_rc_dir)/rc_correlation_*.txt
	@for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  CORNER=$$corner REPORT=$(eco_rc_dir)/rc_correlation_$$corner.txt $(eco_rc_env) \
	    $(OPENROAD) -no_init -exit scripts/rc_correlation.tcl > $(eco_rc_dir)/rc_correlation_$$corner.log 2>&1 & \
	done; wait
	@cat $(eco_rc_dir)/rc_correlation_*.txt | grep "paths at" | tee $(eco_rc_dir)/rc_correlation.txt
	@test $$(grep -c "paths at" $(eco_rc_dir)/rc_correlation.txt) -eq 2 && ! grep -q FAIL $(eco_rc_dir)/rc_correlation.txt

# An estimate with every layer's RC raised by 30% must fail at the slow corner
eco-rc-correlation-broken:
	$(call eco_need,$(eco_rc_files))
	$(call must_fail,CORNER=ss_100C_1v60 RC_SCALE=1.3 REPORT=$(eco_rc_dir)/broken.txt $(eco_rc_env) \
	  $(OPENROAD) -no_init -exit scripts/rc_correlation.tcl,$(eco_rc_dir)/broken.log,^rc_correlation: FAIL 200 paths at ss_100C_1v60,an estimate 30% high)

# ------------------------------------------------------------------------------
# Stage margins
# ------------------------------------------------------------------------------

# The release's stages against the ECO's routed database, on the top's own
# margins. Endpoints that no release stage times are the ECO's new registers
# and are listed and left out.
eco_margins = $(call stage_env,pixel_periphery) $(PYTHON) scripts/stage_margins.py pixel_periphery \
                --threads $(CHECK_THREADS) --final-build $(ECO_BUILD) --out $(ECO_CHECKS)/stage_margins

eco-stage-margins:
	$(call eco_need,$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final_ss_100C_1v60.spef)
	$(eco_margins)

# Margins under the measured differences must fail at every stage
eco-stage-margins-broken:
	$(call eco_need,$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final_ss_100C_1v60.spef)
	$(call must_fail,$(eco_margins) --margins tests/cases/margins_too_small.list,$(ECO_CHECKS)/stage_margins/broken.log,^FAIL  grt ,margins that are too small)
