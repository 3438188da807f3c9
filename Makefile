# ==============================================================================
# Makefile
# Implementation flow of the pixel periphery
# ==============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

NUM_THREADS  ?= 4
PYTHON       ?= python3
OPENROAD     ?= openroad
YOSYS        ?= yosys
KLAYOUT      ?= klayout
KIT          := build/kit
STAGE        ?= place

export NUM_THREADS KIT

# ------------------------------------------------------------------------------
# Level inputs
# ------------------------------------------------------------------------------

# The flow SDC of a level, or a provisional one in build/ while the
# constraints are written.
sdc_file     = $(firstword $(wildcard constraints/$(1)/flow.sdc) build/$(1)/provisional.sdc)
sdc_inputs   = $(call sdc_file,$(1)) $(wildcard constraints/$(1)/*.sdc constraints/$(1)/*.tcl)
rtl_files    = $$($(PYTHON) flow/lib/design_files.py $(1))

# Level files that each stage sources, so that a change reruns only the
# stages that read it
level_files  = $(wildcard $(foreach name,$(2),flow/$(1)/$(name).tcl))

# Per-level extras: EXTRA_LIBS_<level>, EXTRA_LEFS_<level>, and prerequisites
# added in flow/<level>/rules.mk.
-include flow/*/rules.mk

# The detailed router's result depends on its thread count, so each level's
# stages run on a fixed count: six for the partition, twelve for the top. On
# the same count the two starts of build r16 gave the same partition (run
# cg-r20) and the same top through its route stage (run pp-r17).
NUM_THREADS_column_group    ?= 6
NUM_THREADS_pixel_periphery ?= 12

define stage_env
LEVEL=$(1) BUILD=build/$(1) SDC=$(call sdc_file,$(1)) NUM_THREADS=$(or $(NUM_THREADS_$(1)),$(NUM_THREADS)) \
EXTRA_LIBS="$(EXTRA_LIBS_$(1))" EXTRA_LEFS="$(EXTRA_LEFS_$(1))"
endef

# openroad stage: $(1) script, $(2) log name
define openroad_stage
@mkdir -p build/$*/logs build/$*/reports
@echo "[$*] $(2)"
@mv -f $< $<.running; start=$$(date +%s); \
$(call stage_env,$*) $(OPENROAD) -no_init -exit flow/lib/$(1).tcl > build/$*/logs/$(2).log 2>&1 \
  || { tail -40 build/$*/logs/$(2).log; exit 1; }; \
mv -f $<.running $<; \
echo "[$*] $(2) done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: all ci setup clean-kit FORCE
all: ci
ci:
	bash scripts/ci.sh

FORCE:

# ------------------------------------------------------------------------------
# Kit set-up
# ------------------------------------------------------------------------------

setup: $(KIT)/setup.tcl

$(KIT)/stamp: FORCE
	@$(PYTHON) flow/lib/stamp.py $@ PDK_ROOT=$(PDK_ROOT) -- flow/setup/setup.py flow/setup/*.list flow/setup/cells/*.list

$(KIT)/setup.tcl $(KIT)/synth.tcl &: $(KIT)/stamp
	$(PYTHON) flow/setup/setup.py $(KIT)

# ------------------------------------------------------------------------------
# Stage stamps
# ------------------------------------------------------------------------------

# A stage rewrites its database in place (the repair rounds after each round),
# so it sets its stamp aside while it runs and puts it back only when it has
# ended: a stopped stage leaves no stamp, and the next make writes a new one
# and runs it again.

build/%/stamps/synth: $(KIT)/setup.tcl FORCE
	@$(PYTHON) flow/lib/stamp.py $@ EXTRA="$(EXTRA_LIBS_$*)" -- $(KIT)/synth.tcl flow/lib/synth.tcl flow/$*/config.tcl $(call rtl_files,$*) $(EXTRA_LIBS_$*)

build/%/stamps/floorplan: build/%/1_synth.v FORCE
	@$(PYTHON) flow/lib/stamp.py $@ -- $< $(KIT)/setup.tcl flow/lib/common.tcl flow/lib/floorplan.tcl flow/lib/scan_replace.tcl $(call level_files,$*,config floorplan pins pdn) $(call sdc_inputs,$*)

build/%/stamps/place: build/%/2_floorplan.odb FORCE
	@$(PYTHON) flow/lib/stamp.py $@ -- $< $(KIT)/setup.tcl flow/lib/common.tcl flow/lib/place.tcl flow/lib/scan_stitch.tcl flow/lib/fanout.tcl $(call level_files,$*,config pins) $(call sdc_inputs,$*)

build/%/stamps/cts: build/%/3_place.odb FORCE
	@$(PYTHON) flow/lib/stamp.py $@ -- $< $(KIT)/setup.tcl flow/lib/common.tcl flow/lib/cts.tcl $(call level_files,$*,config clock) $(call sdc_inputs,$*)

build/%/stamps/route: build/%/4_cts.odb FORCE
	@$(PYTHON) flow/lib/stamp.py $@ -- $< $(KIT)/setup.tcl flow/lib/common.tcl flow/lib/route.tcl $(call level_files,$*,config route) $(call sdc_inputs,$*)

build/%/stamps/repair: build/%/5_route.odb FORCE
	@$(PYTHON) flow/lib/stamp.py $@ -- $< $(KIT)/setup.tcl flow/lib/common.tcl flow/lib/repair.tcl flow/lib/repair_round.tcl flow/lib/extract.tcl $(call level_files,$*,config route eco clock_slew partition_hold) $(call sdc_inputs,$*)

build/%/stamps/closing: build/%/5_repair.odb FORCE
	@$(PYTHON) flow/lib/stamp.py $@ -- $< $(KIT)/setup.tcl flow/lib/common.tcl flow/lib/closing.tcl flow/lib/closing_round.tcl flow/lib/extract.tcl $(call level_files,$*,config route closing clock_slew) $(call sdc_inputs,$*)

build/%/stamps/final: build/%/5_closing.odb FORCE
	@$(PYTHON) flow/lib/stamp.py $@ -- $< $(KIT)/setup.tcl flow/lib/common.tcl flow/lib/final.tcl flow/lib/routed_check.tcl $(call level_files,$*,config)

build/%/stamps/gds: build/%/6_final.odb FORCE
	@$(PYTHON) flow/lib/stamp.py $@ -- build/$*/6_final.def flow/lib/layout.py $(KIT)/setup.tcl $(EXTRA_LEFS_$*) $(EXTRA_GDS_$*)

build/%/stamps/views: build/%/6_final.odb FORCE
	@$(PYTHON) flow/lib/stamp.py $@ -- $< $(KIT)/setup.tcl flow/lib/common.tcl flow/lib/views.tcl $(call sdc_inputs,$*)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

build/%/1_synth.v: build/%/stamps/synth
	@mkdir -p build/$*/logs build/$*/reports/synth
	@echo "[$*] synth"
	@mv -f $< $<.running; \
	$(call stage_env,$*) RTL_FILES="$(call rtl_files,$*)" $(YOSYS) -c flow/lib/synth.tcl > build/$*/logs/1_synth.log 2>&1 \
	  || { tail -40 build/$*/logs/1_synth.log; exit 1; }; \
	mv -f $<.running $<
	@grep -A3 "Chip area" build/$*/reports/synth/stat.txt | head -2

build/%/2_floorplan.odb: build/%/stamps/floorplan
	$(call openroad_stage,floorplan,2_floorplan)

build/%/3_place.odb: build/%/stamps/place
	$(call openroad_stage,place,3_place)

build/%/4_cts.odb: build/%/stamps/cts
	$(call openroad_stage,cts,4_cts)

build/%/5_route.odb: build/%/stamps/route
	$(call openroad_stage,route,5_route)

build/%/5_repair.odb: build/%/stamps/repair
	$(call openroad_stage,repair,5_repair)

build/%/5_closing.odb: build/%/stamps/closing
	$(call openroad_stage,closing,5_closing)

build/%/6_final.odb: build/%/stamps/final
	$(call openroad_stage,final,6_final)

# Hardened blocks of a level come in by their LEF and GDS
layout_blocks = -rd lefs="$(EXTRA_LEFS_$(1))" -rd gds="$(EXTRA_GDS_$(1))"

build/%/6_final.gds: build/%/stamps/gds
	@echo "[$*] gds"
	@mv -f $< $<.running; \
	$(KLAYOUT) -zz -r flow/lib/layout.py -rd kit=$(KIT) $(call layout_blocks,$*) -rd def=build/$*/6_final.def -rd out=$@ > build/$*/logs/6_gds.log 2>&1 \
	  || { tail -40 build/$*/logs/6_gds.log; exit 1; }; \
	mv -f $<.running $<

build/%/views/done: build/%/stamps/views
	$(call openroad_stage,views,7_views)
	@for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  CORNER=$$corner $(call stage_env,$*) $(OPENROAD) -no_init -exit flow/lib/views.tcl \
	    > build/$*/logs/7_views_$$corner.log 2>&1 & \
	done; wait
	@for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  test -s build/$*/views/$*_$$corner.lib || { tail -20 build/$*/logs/7_views_$$corner.log; exit 1; }; \
	done
	@touch $@

# Layout pictures of the placed and the routed level
build/%/reports/place/layout.png: build/%/3_place.odb
	@$(KLAYOUT) -zz -r flow/lib/layout.py -rd kit=$(KIT) $(call layout_blocks,$*) -rd def=build/$*/3_place.def -rd out=$@ > build/$*/logs/picture_place.log 2>&1

build/%/reports/route/layout.png: build/%/5_route.odb
	@$(KLAYOUT) -zz -r flow/lib/layout.py -rd kit=$(KIT) $(call layout_blocks,$*) -rd def=build/$*/5_route.def -rd out=$@ > build/$*/logs/picture_route.log 2>&1

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# One openroad session for each corner and mode, as sign-off reads them
timing_modes = $(if $(wildcard constraints/$(1)/func.sdc),func shift,flow)

build/%/reports/$(STAGE)/timing.txt: build/%/$$(STAGE_ODB_$$(STAGE)) FORCE
	@mkdir -p $(@D) build/$*/logs
	@rm -f $(@D)/summary_*.txt
	@for mode in $(call timing_modes,$*); do for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  MODE=$$mode CORNER=$$corner STAGE=$(STAGE) ODB=$< $(call stage_env,$*) \
	    $(OPENROAD) -no_init -exit flow/lib/timing.tcl > build/$*/logs/timing_$(STAGE)_$${mode}_$$corner.log 2>&1 & \
	done; done; wait
	@{ printf "%-8s %-14s %9s %10s %9s %10s\n" mode corner "setup" "setup tns" "hold" "hold tns"; \
	   cat $(@D)/summary_*.txt; } > $@ && cat $@
	@test $$(ls $(@D)/summary_*.txt | wc -l) -eq $$(( 3 * $(words $(call timing_modes,$*)) ))

# Global-route delays against OpenRCX on the worst paths of the final database
build/%/reports/final/rc_correlation.txt: build/%/6_final.odb FORCE
	@mkdir -p build/$*/logs build/$*/reports/final
	@rm -f build/$*/reports/final/rc_correlation_*.txt
	@for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  CORNER=$$corner $(call stage_env,$*) $(OPENROAD) -no_init -exit scripts/rc_correlation.tcl \
	    > build/$*/logs/rc_correlation_$$corner.log 2>&1 & \
	done; wait
	@cat build/$*/reports/final/rc_correlation_*.txt | grep "paths at" | tee $@
	@test $$(grep -c "paths at" $@) -eq 2 && ! grep -q FAIL $@

STAGE_ODB_place = 3_place.odb
STAGE_ODB_cts   = 4_cts.odb
STAGE_ODB_grt   = 5_route_global.odb
STAGE_ODB_route = 5_route.odb
STAGE_ODB_repair = 5_repair.odb
STAGE_ODB_closing = 5_closing.odb
STAGE_ODB_final = 6_final.odb

# ------------------------------------------------------------------------------
# Level targets
# ------------------------------------------------------------------------------

%-synth:     build/%/1_synth.v ;
%-floorplan: build/%/2_floorplan.odb ;
%-place:     build/%/3_place.odb ;
%-cts:       build/%/4_cts.odb ;
%-route:     build/%/5_route.odb ;
%-repair:    build/%/5_repair.odb ;
%-closing:   build/%/5_closing.odb ;
%-final:     build/%/6_final.odb ;
%-gds:       build/%/6_final.gds ;
%-views:     build/%/views/done ;
%-timing:    build/%/reports/$(STAGE)/timing.txt ;
%-pictures: build/%/reports/place/layout.png build/%/reports/route/layout.png ;
%-rc-correlation: build/%/reports/final/rc_correlation.txt ;
%-all:       %-gds %-views %-pictures ;

clean-kit:
	rm -rf $(KIT)

# ------------------------------------------------------------------------------
# Checks, sign-off and hand-off
# ------------------------------------------------------------------------------

include flow/checks.mk flow/signoff.mk
-include flow/handoff.mk flow/pictures.mk flow/eco.mk flow/eco_checks.mk
