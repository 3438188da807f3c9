# ============================================================================
# pixel_periphery_eco.toml
# Sign-off configuration of the group mask ECO on the top
# ============================================================================

include = ["signoff/pixel_periphery.limits.toml", "signoff/pixel_periphery_common.toml"]
design  = "eco/design.json"

[files]
synth = "build/pixel_periphery_eco/1_synth.v"
odb   = "build/pixel_periphery_eco/6_final.odb"
gds   = "build/pixel_periphery_eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen against the release database
# ----------------------------------------------------------------------------

# The release top is the start. Its ports, pins, outline and the place of
# every cell that the change leaves stand, and the clock tree keeps its cells
# and places; the new mask and read registers are new sinks of the request
# gate's leaf.
[frozen]
start  = "build/pixel_periphery/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the group mask is an ECO on the released top's routed database"
