# ============================================================================
# pixel_periphery_eco.toml
# Sign-off configuration of the group mask ECO on the top
# ============================================================================

include = ["signoff/pixel_periphery.limits.toml", "signoff/pixel_periphery_common.toml",
           "signoff/pixel_periphery_eco_frozen.toml"]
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
# gate's leaf. The exceptions are generated from the ECO's change list by
# scripts/eco_changes.py (make eco-frozen) into an included file.
[frozen]
start  = "build/pixel_periphery/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the group mask is an ECO on the released top's routed database; the exceptions, in signoff/pixel_periphery_eco_frozen.toml and grouped there by cause, are the release cells that the sweep and the repair rounds removed, those that the rounds resized or legalized beside new cells, and the new registers as new sinks of the clock tree"

# ----------------------------------------------------------------------------
# ECO size, from the statement made before the run
# ----------------------------------------------------------------------------

# Statement made before run eco-r5, from a dry run of the ECO script on build
# r14's repaired release top (run record eco-r5, section 2): the cone
# comparison adds 9 registers and 298 gates, the placed mask wires take 41
# repeaters, and the net repair of the new nets on estimated wires adds 244
# buffers (592 cells); the sweep removes 294 release cells. The repair rounds
# are expected to add antenna diodes on the rerouted nets (94 to 108 in the
# first rounds of eco-r1 and eco-r2) and a few buffers and hold cells (30 at
# most), and to remove diodes and buffers of the nets that they buffer again
# (30 at most). Moved cells are the legalized neighbours of new and resized
# cells.
[[goal]]
figure = "cells_added"
max    = 770

[[goal]]
figure = "cells_removed"
max    = 340

[[goal]]
figure = "cells_moved"
max    = 100

# No trial has reached a final database yet, so the rerouted nets are
# recorded without a bound (1,152 nets in the second trial's first round).
[[goal]]
figure = "nets_rerouted"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# As signed off on the layout of release 1.1, fed at the top's met5 pins
[power]
mode = "func"
