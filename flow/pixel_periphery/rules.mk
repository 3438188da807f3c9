# ==============================================================================
# rules.mk
# Partition views taken in by the pixel_periphery top
# ==============================================================================

COLUMN_GROUP_VIEWS ?= build/column_group/views

EXTRA_LEFS_pixel_periphery := $(COLUMN_GROUP_VIEWS)/column_group.lef
EXTRA_LIBS_pixel_periphery := $(COLUMN_GROUP_VIEWS)/column_group_CORNER.lib

# Yosys takes one Liberty file for the black box, so synthesis reads the
# typical view and OpenROAD reads one view per corner.
build/pixel_periphery/stamps/synth build/pixel_periphery/1_synth.v: \
  EXTRA_LIBS_pixel_periphery := $(COLUMN_GROUP_VIEWS)/column_group_tt_025C_1v80.lib

# A new partition view reruns the top from the stage that first reads it
build/pixel_periphery/1_synth.v: $(COLUMN_GROUP_VIEWS)/column_group_tt_025C_1v80.lib
build/pixel_periphery/2_floorplan.odb: $(COLUMN_GROUP_VIEWS)/column_group.lef \
  $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(COLUMN_GROUP_VIEWS)/column_group_$(corner).lib)

ifeq ($(COLUMN_GROUP_VIEWS),build/column_group/views)
$(COLUMN_GROUP_VIEWS)/column_group.lef $(COLUMN_GROUP_VIEWS)/column_group_%.lib: build/column_group/views/done ;
endif
