# ==============================================================================
# pictures.mk
# Unit picture of the pixel_periphery top
# ==============================================================================

.PHONY: pixel_periphery-unit-picture

# Another run's DEF can be drawn by setting UNIT_PICTURE_DEF. The final
# stage writes its DEF with the database, so the default waits on the latter.
UNIT_PICTURE_DEF ?=
unit_picture_def  = $(or $(UNIT_PICTURE_DEF),build/pixel_periphery/6_final.def)
unit_picture_from = $(or $(UNIT_PICTURE_DEF),build/pixel_periphery/6_final.odb)

pixel_periphery-unit-picture: build/pixel_periphery/reports/final/units.png ;

# Redrawn on every request, so that a picture of another DEF is never kept
build/pixel_periphery/reports/final/units.png: $(unit_picture_from) FORCE
	@mkdir -p $(@D) build/pixel_periphery/logs
	@echo "[pixel_periphery] unit picture from $(unit_picture_def)"
	@$(KLAYOUT) -zz -r flow/lib/unit_picture.py -rd kit=$(KIT) -rd lefs="$(EXTRA_LEFS_pixel_periphery)" \
	  -rd def=$(unit_picture_def) -rd out=$@ > build/pixel_periphery/logs/unit_picture.log 2>&1 \
	  || { tail -20 build/pixel_periphery/logs/unit_picture.log; exit 1; }
	@grep -A7 "cells drawn" build/pixel_periphery/logs/unit_picture.log
	@test -s $@
