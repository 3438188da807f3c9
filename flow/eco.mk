# ==============================================================================
# eco.mk
# Group mask ECO on the released top
# ==============================================================================

.PHONY: eco-sources eco-synth

ECO_SRC      := build/eco/src
ECO_BUILD    := build/pixel_periphery_eco
eco_patches  := $(sort $(wildcard eco/*.patch))
eco_rtl      = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The released rtl/ and tb/ stay as they are, so make still rebuilds the
# release databases. The patch is applied to a copy.
eco-sources: $(ECO_SRC)/stamp

$(ECO_SRC)/stamp: $(eco_patches) $(wildcard rtl/*.sv tb/*.sv tb/models/*.v)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(eco_patches); do \
	  patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

eco-synth: $(ECO_BUILD)/1_synth.v

# Synthesis reads only the RTL patch, so a testbench change leaves the ECO's
# stages as they are.
$(ECO_BUILD)/stamps/synth: $(KIT)/setup.tcl $(ECO_SRC)/stamp FORCE
	@$(PYTHON) flow/lib/stamp.py $@ -- $(KIT)/synth.tcl flow/lib/synth.tcl flow/pixel_periphery/config.tcl eco/design.json $(wildcard eco/*_rtl.patch) $(wildcard rtl/*.sv)

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/stamps/synth
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports/synth
	@echo "[pixel_periphery_eco] synth"
	@mv -f $< $<.running; \
	LEVEL=pixel_periphery BUILD=$(ECO_BUILD) EXTRA_LIBS= RTL_FILES="$(eco_rtl)" \
	  $(YOSYS) -c flow/lib/synth.tcl > $(ECO_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -40 $(ECO_BUILD)/logs/1_synth.log; exit 1; }; \
	mv -f $<.running $<
	@grep -A3 "Chip area" $(ECO_BUILD)/reports/synth/stat.txt | head -2

# ------------------------------------------------------------------------------
# Changed cones
# ------------------------------------------------------------------------------

.PHONY: eco-cones eco-start eco-repair eco-final eco-gds eco-views eco-all

ECO_LIBERTY  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
ECO_RELEASE  := build/pixel_periphery
eco_env      = LEVEL=pixel_periphery_eco BUILD=$(ECO_BUILD) SDC=constraints/pixel_periphery/flow.sdc REPAIR_CONTINUE=1 \
               NUM_THREADS=$(NUM_THREADS_pixel_periphery) RELEASE=$(ECO_RELEASE) \
               EXTRA_LIBS="$(EXTRA_LIBS_pixel_periphery)" EXTRA_LEFS="$(EXTRA_LEFS_pixel_periphery)"

$(ECO_BUILD)/release.json: eco_netlist := $(ECO_RELEASE)/1_synth.v
$(ECO_BUILD)/patched.json: eco_netlist := $(ECO_BUILD)/1_synth.v
$(ECO_BUILD)/release.json: $(ECO_RELEASE)/1_synth.v
$(ECO_BUILD)/patched.json: $(ECO_BUILD)/1_synth.v
$(ECO_BUILD)/release.json $(ECO_BUILD)/patched.json: flow/pixel_periphery_eco/netlist_json.tcl $(COLUMN_GROUP_VIEWS)/column_group_ss_100C_1v60.lib
	@mkdir -p $(ECO_BUILD)/logs
	@PARTITION_LIB=$(COLUMN_GROUP_VIEWS)/column_group_ss_100C_1v60.lib NETLIST=$(eco_netlist) JSON=$@ \
	  $(YOSYS) -q -c flow/pixel_periphery_eco/netlist_json.tcl > $(ECO_BUILD)/logs/$(basename $(@F)).log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/$(basename $(@F)).log; exit 1; }

eco-cones: $(ECO_BUILD)/cones.tcl

$(ECO_BUILD)/cones.tcl: $(ECO_BUILD)/release.json $(ECO_BUILD)/patched.json flow/pixel_periphery_eco/cones.py
	@mkdir -p $(ECO_BUILD)/reports
	$(PYTHON) flow/pixel_periphery_eco/cones.py $(ECO_BUILD)/release.json $(ECO_BUILD)/patched.json \
	  $(ECO_LIBERTY) $@ $(ECO_BUILD)/reports/cones.txt

# ------------------------------------------------------------------------------
# ECO stages on the release database
# ------------------------------------------------------------------------------

# eco_stage: $(1) script, $(2) log name
define eco_stage
@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
@echo "[pixel_periphery_eco] $(2)"
@case "$<" in */stamps/*) test -f $<.running || mv -f $< $<.running;; esac; \
start=$$(date +%s); \
$(eco_env) $(OPENROAD) -no_init -exit $(1) > $(ECO_BUILD)/logs/$(2).log 2>&1 \
  || { tail -40 $(ECO_BUILD)/logs/$(2).log; exit 1; }; \
case "$<" in */stamps/*) mv -f $<.running $<;; esac; \
echo "[pixel_periphery_eco] $(2) done in $$(( $$(date +%s) - start )) s"
endef

$(ECO_BUILD)/stamps/start: $(ECO_RELEASE)/6_final.odb FORCE
	@$(PYTHON) flow/lib/stamp.py $@ -- $< $(KIT)/setup.tcl flow/lib/common.tcl flow/pixel_periphery_eco/prepare.tcl

$(ECO_BUILD)/5_eco_start.odb: $(ECO_BUILD)/stamps/start
	$(call eco_stage,flow/pixel_periphery_eco/prepare.tcl,5_eco_start)

eco-start: $(ECO_BUILD)/5_eco_start.odb

eco_level_files = $(wildcard flow/pixel_periphery_eco/*.tcl flow/pixel_periphery/config.tcl flow/pixel_periphery/route.tcl \
                    flow/pixel_periphery/clock_slew.tcl flow/pixel_periphery/partition_hold.tcl)

$(ECO_BUILD)/stamps/repair: $(ECO_BUILD)/5_eco_start.odb $(ECO_BUILD)/cones.tcl FORCE
	@$(PYTHON) flow/lib/stamp.py $@ -- $(ECO_BUILD)/5_eco_start.odb $(ECO_BUILD)/cones.tcl $(KIT)/setup.tcl \
	  flow/lib/common.tcl flow/lib/repair_round.tcl flow/lib/extract.tcl \
	  $(eco_level_files) constraints/pixel_periphery/flow.sdc

# The ECO is the first repair round's own change. The rounds start from the
# release extraction and continue until one changes nothing.
$(ECO_BUILD)/5_repair.odb: $(ECO_BUILD)/stamps/repair
	@mkdir -p $(ECO_BUILD)/reports/repair
	@mv -f $< $<.running
	@cp $(ECO_BUILD)/5_eco_start.odb $@
	@cp $(ECO_BUILD)/5_eco_start.def $(ECO_BUILD)/5_repair.def
	@for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  cp $(ECO_RELEASE)/6_final_$$corner.spef $(ECO_BUILD)/5_repair_$$corner.spef; done
	@echo 0 > $(ECO_BUILD)/reports/repair/violations.txt
	$(call eco_stage,flow/pixel_periphery_eco/repair.tcl,5_repair)

eco-repair: $(ECO_BUILD)/5_repair.odb

$(ECO_BUILD)/stamps/final: $(ECO_BUILD)/5_repair.odb FORCE
	@$(PYTHON) flow/lib/stamp.py $@ -- $< $(KIT)/setup.tcl flow/lib/common.tcl flow/lib/final.tcl $(eco_level_files)

# The final stage reads the closing stage's database, which the ECO takes
# from its repair as it is
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/stamps/final
	@cp $(ECO_BUILD)/5_repair.odb $(ECO_BUILD)/5_closing.odb
	$(call eco_stage,flow/lib/final.tcl,6_final)

eco-final: $(ECO_BUILD)/6_final.odb

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb
	@echo "[pixel_periphery_eco] gds"
	@$(KLAYOUT) -zz -r flow/lib/layout.py -rd kit=$(KIT) $(call layout_blocks,pixel_periphery) -rd def=$(ECO_BUILD)/6_final.def -rd out=$@ \
	  > $(ECO_BUILD)/logs/6_gds.log 2>&1 || { tail -40 $(ECO_BUILD)/logs/6_gds.log; exit 1; }

eco-gds: $(ECO_BUILD)/6_final.gds
eco-all: eco-gds eco-views

# Views of the patched top, one session for each corner
$(ECO_BUILD)/views/done: $(ECO_BUILD)/6_final.odb
	$(call eco_stage,flow/lib/views.tcl,7_views)
	@for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  CORNER=$$corner $(eco_env) $(OPENROAD) -no_init -exit flow/lib/views.tcl \
	    > $(ECO_BUILD)/logs/7_views_$$corner.log 2>&1 & \
	done; wait
	@for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  test -s $(ECO_BUILD)/views/pixel_periphery_$$corner.lib || { tail -20 $(ECO_BUILD)/logs/7_views_$$corner.log; exit 1; }; \
	done
	@touch $@

eco-views: $(ECO_BUILD)/views/done

# Change list against the release top, and from it the exceptions of the
# ECO's frozen table. eco-frozen writes the committed table again after a run
# that changed the ECO.
.PHONY: eco-changes eco-frozen
$(ECO_BUILD)/reports/start.tsv: $(ECO_RELEASE)/6_final.odb scripts/eco_inventory.tcl
$(ECO_BUILD)/reports/final.tsv: $(ECO_BUILD)/6_final.odb scripts/eco_inventory.tcl
$(ECO_BUILD)/reports/start.tsv $(ECO_BUILD)/reports/final.tsv:
	@mkdir -p $(@D)
	@ODB=$< OUT=$@ $(eco_env) NUM_THREADS=2 $(OPENROAD) -no_init -exit scripts/eco_inventory.tcl \
	  > $(ECO_BUILD)/logs/$(basename $(@F))_inventory.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/$(basename $(@F))_inventory.log; exit 1; }

eco_change_inputs = $(ECO_BUILD)/reports/start.tsv $(ECO_BUILD)/reports/final.tsv $(ECO_BUILD)/reports/repair/eco.txt

$(ECO_BUILD)/reports/changes.txt: $(eco_change_inputs) scripts/eco_changes.py
	$(PYTHON) scripts/eco_changes.py $(eco_change_inputs) $@
	@head -8 $@

eco-changes: $(ECO_BUILD)/reports/changes.txt

eco-frozen: $(eco_change_inputs)
	$(PYTHON) scripts/eco_changes.py $(eco_change_inputs) $(ECO_BUILD)/reports/changes.txt \
	  --frozen signoff/pixel_periphery_eco_frozen.toml

# Register-reset clear of the mask, timed with clear arcs at ss and ff
.PHONY: eco-reset-clear
eco-reset-clear: $(ECO_BUILD)/6_final.odb
	@for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  CORNER=$$corner $(eco_env) NUM_THREADS=2 $(OPENROAD) -no_init -exit flow/pixel_periphery_eco/reset_clear.tcl \
	    > $(ECO_BUILD)/logs/reset_clear_$$corner.log 2>&1; \
	  grep "^\(PASS\|FAIL\)  reset clear" $(ECO_BUILD)/logs/reset_clear_$$corner.log || { tail -5 $(ECO_BUILD)/logs/reset_clear_$$corner.log; exit 1; }; \
	done
	@! grep -q "^FAIL  reset clear" $(ECO_BUILD)/logs/reset_clear_*.log

# Worst setup paths at ss and hold paths at ff through the ECO's cells, a
# report for the run record (sign-off judges the slack)
.PHONY: eco-paths
eco-paths: $(ECO_BUILD)/6_final.odb
	@for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  CORNER=$$corner $(eco_env) NUM_THREADS=2 $(OPENROAD) -no_init -exit scripts/eco_paths.tcl \
	    > $(ECO_BUILD)/logs/eco_paths_$$corner.log 2>&1; \
	  grep "^eco paths .*worst" $(ECO_BUILD)/logs/eco_paths_$$corner.log || { tail -5 $(ECO_BUILD)/logs/eco_paths_$$corner.log; exit 1; }; \
	done

# Without clear arcs the path is not seen, which must fail
.PHONY: eco-reset-clear-broken
eco-reset-clear-broken: $(ECO_BUILD)/6_final.odb
	@if CORNER=ss_100C_1v60 CLEAR_ARCS=0 $(eco_env) NUM_THREADS=2 $(OPENROAD) -no_init -exit \
	    flow/pixel_periphery_eco/reset_clear.tcl > $(ECO_BUILD)/logs/reset_clear_broken.log 2>&1; then \
	  echo "eco-reset-clear-broken: the check passed without clear arcs"; exit 1; \
	fi
	@grep "^FAIL  reset clear ss_100C_1v60: no path" $(ECO_BUILD)/logs/reset_clear_broken.log

# Picture of the top with the ECO's cells marked: added red, removed blue
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/reports/eco_cells.png
$(ECO_BUILD)/reports/eco_cells.png: $(ECO_RELEASE)/6_final.def $(ECO_BUILD)/6_final.def flow/pixel_periphery_eco/eco_picture.py
	@mkdir -p $(@D)
	$(PYTHON) flow/pixel_periphery_eco/eco_picture.py $(ECO_RELEASE)/6_final.def $(ECO_BUILD)/6_final.def $@ \
	  $(EXTRA_LEFS_pixel_periphery) $(wildcard $(KIT)/lef/sky130_sram_*.lef)
