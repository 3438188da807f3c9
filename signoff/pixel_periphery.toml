# ============================================================================
# pixel_periphery.toml
# Sign-off configuration of the pixel_periphery top level
# ============================================================================

include = ["signoff/pixel_periphery.limits.toml", "signoff/pixel_periphery_common.toml"]
design  = "design.json"

[files]
synth = "build/pixel_periphery/1_synth.v"
odb   = "build/pixel_periphery/6_final.odb"
gds   = "build/pixel_periphery/6_final.gds"
