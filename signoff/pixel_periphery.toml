# ============================================================================
# pixel_periphery.toml
# Sign-off configuration of the pixel_periphery top level
# ============================================================================

# The [power] table, with the feed points where the chip meets the straps, is
# generated from the floorplan (make pixel_periphery-power-sources).
include = ["signoff/pixel_periphery.limits.toml", "signoff/pixel_periphery_common.toml",
           "signoff/pixel_periphery_power.toml"]
design  = "design.json"

[files]
synth = "build/pixel_periphery/1_synth.v"
odb   = "build/pixel_periphery/6_final.odb"
gds   = "build/pixel_periphery/6_final.gds"
