# ==============================================================================
# rules.mk
# Partition views taken in by the pixel_periphery top
# ==============================================================================

COLUMN_GROUP_VIEWS ?= build/column_group/views

COLUMN_GROUP_GDS   ?= build/column_group/6_final.gds

EXTRA_LEFS_pixel_periphery := $(COLUMN_GROUP_VIEWS)/column_group.lef
EXTRA_LIBS_pixel_periphery := $(COLUMN_GROUP_VIEWS)/column_group_CORNER.lib
EXTRA_GDS_pixel_periphery  := $(COLUMN_GROUP_GDS)

# Synthesis keeps the partition as a black box from its RTL ports, so the top
# can be synthesized before the partition is hardened. The views come in at
# the floorplan, one per corner.
build/pixel_periphery/stamps/synth build/pixel_periphery/1_synth.v: EXTRA_LIBS_pixel_periphery :=

column_group_view_files := $(COLUMN_GROUP_VIEWS)/column_group.lef \
  $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(COLUMN_GROUP_VIEWS)/column_group_$(corner).lib)

# A partition view whose content changed reruns the top from the floorplan;
# views written again with equal content leave the top's stages as they are,
# as every stage is redone only when its inputs' content changes.
build/pixel_periphery/stamps/views_in: $(column_group_view_files) FORCE
	@$(PYTHON) flow/lib/stamp.py $@ -- $(column_group_view_files)

build/pixel_periphery/2_floorplan.odb: build/pixel_periphery/stamps/views_in

ifeq ($(COLUMN_GROUP_VIEWS),build/column_group/views)
$(column_group_view_files): build/column_group/views/done ;
endif
