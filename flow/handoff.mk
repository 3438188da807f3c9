# ==============================================================================
# handoff.mk
# Hand-off views of every level, with a manifest
# ==============================================================================

.PHONY: handoff

HANDOFF_FROM    ?= build
HANDOFF_DIR     ?= build/handoff
handoff_levels  := column_group pixel_periphery
handoff_corners := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
handoff_modes   := func shift

# Sign-off report of each level, and the run of the run table that made its
# database (HANDOFF_RUN_<level>, empty for a build of this checkout)
HANDOFF_REPORT_column_group    ?= build/signoff/column_group/report.json
HANDOFF_REPORT_pixel_periphery ?= build/signoff/pixel_periphery/report.json

# HANDOFF_ECO=1 hands the top off from the group mask ECO's database, made on
# the layout of release 1.1, and its manifest names the stamps of both.
handoff_source  = $(HANDOFF_FROM)/$(1)
ifeq ($(HANDOFF_ECO),1)
HANDOFF_REPORT_pixel_periphery := build/signoff/pixel_periphery_eco/report.json
handoff_source_pixel_periphery = $(HANDOFF_FROM)/pixel_periphery_eco
handoff_eco_of_pixel_periphery = --eco-of $(HANDOFF_FROM)/pixel_periphery
endif
source_of       = $(or $(handoff_source_$(1)),$(call handoff_source,$(1)))

# From build/ the flow's own targets write the layout and views first, the
# top's views included. Any other folder must hold a finished copy of each
# level: 6_final.odb, .def, .gds, .v, _pg.v and _CORNER.spef, views/ and
# stamps/. It must not lie under build/, where the flow's rules would take it
# for a level.
ifeq ($(HANDOFF_FROM),build)
handoff_inputs = $(call source_of,$(1))/6_final.gds $(call source_of,$(1))/views/done
endif

# Views that a level reads from build/ (the partition's, at the top) come from
# the same folder as the level
handoff_files = $(patsubst build/%,$(HANDOFF_FROM)/%,$(1))

ifeq ($(strip $(HANDOFF_DIR)),)
$(error HANDOFF_DIR is empty)
endif

handoff: $(addprefix handoff-,$(handoff_levels))

# The top's manifest compares the partition views that it hands off
handoff-pixel_periphery: handoff-column_group

handoff-%: $(KIT)/setup.tcl $$(call handoff_inputs,$$*) FORCE
	@echo "[$*] hand-off from $(call source_of,$*)"
	@rm -rf $(HANDOFF_DIR)/$* && mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/logs

	@cp $(call source_of,$*)/6_final.gds $(HANDOFF_DIR)/$*/$*.gds
	@$(PYTHON) scripts/handoff_lef.py $(call source_of,$*)/views/$*.lef $(call source_of,$*)/6_final.def $(HANDOFF_DIR)/$*/$*.lef
	@cp $(call source_of,$*)/6_final.v $(HANDOFF_DIR)/$*/$*.v
	@cp $(call source_of,$*)/6_final_pg.v $(HANDOFF_DIR)/$*/$*_pg.v
	@for corner in $(handoff_corners); do \
	  cp $(call source_of,$*)/views/$*_$$corner.lib $(HANDOFF_DIR)/$*/$*_$$corner.lib || exit 1; \
	  cp $(call source_of,$*)/6_final_$$corner.spef $(HANDOFF_DIR)/$*/$*_$$corner.spef || exit 1; \
	done

	@for mode in $(handoff_modes); do \
	  LEVEL=$* BUILD=$(call source_of,$*) MODE=$$mode OUT=$(HANDOFF_DIR)/$*/$*_$$mode.sdc \
	  EXTRA_LIBS="$(call handoff_files,$(EXTRA_LIBS_$*))" EXTRA_LEFS="$(call handoff_files,$(EXTRA_LEFS_$*))" \
	    $(OPENROAD) -no_init -exit flow/lib/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/$*_$$mode.log 2>&1 & \
	done; wait
	@for mode in $(handoff_modes); do \
	  grep "^handoff_sdc: " $(HANDOFF_DIR)/logs/$*_$$mode.log \
	    || { tail -20 $(HANDOFF_DIR)/logs/$*_$$mode.log; rm -f $(HANDOFF_DIR)/$*/$*_$$mode.sdc; exit 1; }; \
	done

	@$(PYTHON) scripts/handoff_manifest.py $* --source $(call source_of,$*) $(handoff_eco_of_$*) --out $(HANDOFF_DIR)/$* --kit $(KIT) \
	  --corners "$(handoff_corners)" --modes "$(handoff_modes)" \
	  --run "$(HANDOFF_RUN_$*)" --report "$(HANDOFF_REPORT_$*)"

# ------------------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------------------

# The hand-off set timed again in sta from its own files, in func at ss and
# ff, as a chip team would read it. A set without the partition's extraction
# must fail.
.PHONY: handoff-readback handoff-readback-broken

handoff-readback:
	@for level in $(handoff_levels); do for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  LEVEL=$$level CORNER=$$corner MODE=func HANDOFF=$(HANDOFF_DIR) \
	    sta -threads 1 -no_init -exit scripts/handoff_readback.tcl 2>&1 | grep "^\(readback\|FAIL\)" || exit 1; \
	done; done

handoff-readback-broken:
	@rm -rf build/checks/readback_broken && mkdir -p build/checks/readback_broken/column_group
	@cp $(HANDOFF_DIR)/column_group/column_group.v build/checks/readback_broken/column_group/
	@if LEVEL=column_group CORNER=ss_100C_1v60 MODE=func HANDOFF=build/checks/readback_broken \
	    sta -threads 1 -no_init -exit scripts/handoff_readback.tcl > build/checks/readback_broken/log 2>&1; then \
	  echo "FAIL  handoff-readback-broken: the read-back passed a set without extraction"; exit 1; \
	fi
	$(call expect_fail,build/checks/readback_broken/log,^FAIL  readback column_group func ss_100C_1v60: .*column_group_ss_100C_1v60.spef is missing,a set without extraction)
