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

# ----------------------------------------------------------------------------
# ECO size, from the statement made before the run
# ----------------------------------------------------------------------------

# The cone comparison adds 9 registers and 298 gates and removes the 391
# release cells of the cones they replace (gates, their repair and hold
# buffers and antenna diodes). The placed mask wires take 41 repeaters.
# Repair of the new long nets was estimated from the first trial's first
# round (27 buffers, 3 hold cells, 6 resized drivers), taken twice over.
# Moved cells are the legalized neighbours of resized drivers.
[[goal]]
figure = "cells_added"
max    = 410

[[goal]]
figure = "cells_removed"
max    = 420

[[goal]]
figure = "cells_moved"
max    = 100

# No trial has reached a final database yet, so the rerouted nets are
# recorded without a bound (1,152 nets in the second trial's first round).
[[goal]]
figure = "nets_rerouted"
